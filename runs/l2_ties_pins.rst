.. ---------------------------------------------------------------------------
.. l2_ties_pins.rst  Shared ties, scan_en tree and the south pin band
.. ---------------------------------------------------------------------------

L2: ties, scan_en tree and pin band
===================================

1. Cause and fix
----------------

Run L1 overflowed global routing by 5,528 edges, worst in the south pin band,
and added 12,800 cells to synthesis, 8,170 of them tie cells (one per reset pin
of a flop without reset) and 1,610 of them a scan_en chain of 20 levels. For
L2 the ties were grouped by location up to eight loads each, scan_en became a
balanced tree of four levels built by location before global placement, the
south pins were set on Metal2 and Metal4 in turn at 1.92 um, and the AON strip
grew to 24 rows to give the pins room to escape. The flow of commit 2d96f65
was run to GDS on the RTL of that afternoon.

2. Results
----------

The figures before and after are given in the table.

=========================  ==============  ==============
Figure                     L1              L2
=========================  ==============  ==============
Instances after layout     65,713          64,310
Tie cells at the end       3,468           1,052
Global-route overflow      5,528           2,974
Setup slack (sign-off)     +0.502 ns       +0.478 ns
Hold slack (sign-off)      +0.072 ns       +0.029 ns
Router violations          0               0
=========================  ==============  ==============

The sign-off command failed two groups on L2::

    fail clocks: clock-pin slew at typical 155.76 ps (at most 150) on 7 pins
                 behind the SRAM-lag delay cell sram_lag12497
    fail electrical: rebuffer9874/X 334 fF (at most 300), on a long scan hop

The remaining overflow lay at the rib mouths, where the banks' write and capture
registers sat in the spine, up to 1.5 mm from their macros.

3. Worst paths
--------------

The worst paths of the sign-off timing reports (scripts/worst_paths.py on the
timing folder of the run) are given below::

    setup  +0.478 ns  func, slow_1p08V_125C
           u_sw.u_slot_ctrl.role_xform[0] -> u_sw.g_bank[4].u_bank.u_macro/A_ADDR[8]
    hold   +0.029 ns  func, fast_1p32V_m40C
           u_sw.g_bank[4].u_bank.write_data_q[20] -> u_sw.g_bank[4].u_bank.u_macro/B_DIN[20]

The setup path is limited by distance. The slot controller's role register
selects the read address of every bank, and bank 4 lies at the far end of a
rib. The hold path is limited by the SRAM's hold time on B_DIN behind write
registers that still stood in the spine. What would be tried next is to place
each wrapper's registers in front of its macro (done in L3).
