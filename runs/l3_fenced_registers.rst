.. ---------------------------------------------------------------------------
.. l3_fenced_registers.rst  Memory registers fenced at their macros
.. ---------------------------------------------------------------------------

L3: memory registers at their macros
====================================

1. Cause and fix
----------------

The overflow of L2 came from the 64 write and capture bits of each bank running
along the ribs from the spine. For L3 each memory wrapper's registers were
fenced in rows in front of their macro's pin edge. The congestion map then
showed 1,424 tracks in the 20 um gap between the west wing's macro columns,
which crossbar nets between buffers 0 and 2 cross, so the gap became a 60 um
channel without cells. Pins now stand six tracks apart, and the rail via stacks
are two cuts wide, because at strap width they blocked a third of the vertical
tracks. The search for registers beside a macro now follows only data paths,
which stopped 550 unrelated flops from being delayed, and every delay cell of
the clock advance drives at most four clock pins. Scan chains are stitched in
compact patches in nearest-neighbour order. Flow commit e163913, RTL frozen at
5338f16.

2. Results
----------

The figures before and after are given in the table.

=========================  ==============  ==============
Figure                     L2              L3
=========================  ==============  ==============
Instances after layout     64,310          62,466
Global-route overflow      2,974           1 track
Setup slack, func          +0.478 ns       +0.519 ns
Hold slack                 +0.029 ns       +0.072 ns
Worst clock-pin slew       155.8 ps        111.5 ps
SRAM clock advance, least  0.039 ns slow   0.755 ns slow, 0.347 ns fast
Router violations          0               0
Cell area                  0.965 mm2       0.947 mm2
=========================  ==============  ==============

The sign-off groups clocks and electrical pass. Slack fails one item::

    fail recovery/shift/slow_1p08V_125C: -0.21168 ns (at least 0), dsp_rst_n to
         u_sw.g_bank[9].u_bank.u_compare.fail$_DFFE_PP0P_/RESET_B; 2 of 1145
         endpoints miss

In test mode the SW reset comes straight from dsp_rst_n through about 45
buffers that repair chained one after another, and it must reach the fenced
registers at the far end of rib B within the 9.4 ns bound on asynchronous
inputs. One overflow track remains at a rib mouth, so the check after global
routing reports it without stopping the flow.

3. Worst paths
--------------

The worst paths of the sign-off timing reports (scripts/worst_paths.py on the
timing folder of the run) are given below::

    recovery  -0.212 ns  shift, slow_1p08V_125C
              dsp_rst_n -> u_sw.g_bank[9].u_bank.u_compare.fail/RESET_B
    hold      +0.072 ns  func, fast_1p32V_m40C
              u_sw.g_bank[1].u_bank.write_data_q[31] -> u_sw.g_bank[1].u_bank.rd_data[31]/SCD

The recovery path is limited by the chain of buffers described above. The hold
path is the scan hop between two registers of one wrapper, where the capture
flop's clock lags behind the SRAM's. What would be tried next is a balanced
reset tree by location (done in L4).
