.. ---------------------------------------------------------------------------
.. l4_signoff.rst  Reset trees and the first whole sign-off run
.. ---------------------------------------------------------------------------

L4: reset trees and the whole sign-off run
==========================================

1. Cause and fix
----------------

Run L3 failed recovery in shift mode by 0.212 ns, because in test mode the SW
reset comes straight from dsp_rst_n through a chain of about 45 buffers that
repair had strung out to the registers fenced at the far end of rib B. For L4
the SW reset net and hresetn are balanced trees built by location before global
placement, like scan_en.

The layout was then built from a clean clone of commit c194bf9 (RTL frozen at
5338f16) with ``make gds``, and the sign-off command ran every check on it,
followed by the project's own checks (``make own-checks``).

2. Results
----------

The figures before and after are given in the table.

===========================  ==================  ==================
Figure                       L3                  L4
===========================  ==================  ==================
Setup slack, worst mode      -0.212 ns (shift)   +0.206 ns (func)
Hold slack                   +0.072 ns           +0.113 ns
Instances after layout       62,466              61,809
Global-route overflow        1 track             4 tracks
Router violations            0                   0
Cell area                    0.947 mm2           0.941 mm2
Power, peak window           not run             176.7 mW
Static IR drop, worst net    not run             1.07% (VSS)
===========================  ==================  ==================

The sign-off command's verdict on L4 was::

    PASS  slack        60 of 60 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
          fail all: 73.333 % (at least 85), 22 of 30 caught
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    ERROR record       runs/signoff.csv has no row for sorata_fft
    SIGNOFF FAIL sorata_fft (not signed off): 28 passed; failed: record;
           open: mutants

The IR items read 0.877% on VDD_SW, 0.084% on VDD_AON and 1.068% on VSS
against the specification's 1.6% at the power of the peak window (388.8 to
398.4 us of the workload, at the typical corner). The record check failed only
because no figures had been recorded; a second run with ``--record`` wrote
runs/signoff.csv.

The project's own checks on the same layout gave::

    SCAN SHIFT PASS           16 chains, 6,784 scan flops
    RESET X PASS              412 hclk and 874 dsp_clk checks
    POWER OFF PASS            60,680 nets forced unknown, then 1,024 beats
                              each way bit-exact
    PASS clock report         SRAM advance at least 0.764 ns slow (table 0)
                              and 0.336 ns fast
    PASS TopMetal2 spacing    166 shapes, none wider than 5 um

3. Worst paths
--------------

The worst paths of the sign-off timing reports (scripts/worst_paths.py on the
timing folder of the run) are given below::

    setup  +0.206 ns  func and swoff, slow_1p08V_125C
           u_sw.u_slot_ctrl.role_xform[1] -> u_sw.g_bank[4].u_bank.write_addr_q[9]/D
    hold   +0.113 ns  func, swoff and shift, fast_1p32V_m40C
           u_sw.u_cmd_rx.tw_wr_data[11] -> u_sw.g_twiddle[0].u_twiddle.write_data_q[11]/D

The setup path crosses the die from the slot controller to the write address
register of bank 4, at the far end of a rib. Its arrival is 11.02 ns, of which
a hold delay cell at the start takes 0.66 ns and a chain of single-strength
inverters and an a22oi_1 driving 106 to 199 fF each take 1.3 to 1.7 ns.
Repair stopped as soon as slack was positive, so these drivers were never
upsized. The hold path ends at a register beside twiddle table 0, whose clock
lags the launch by the SRAM clock advance, and is held by the hold margin.
What would be tried next is a setup repair on the extracted routing, which
sizes up those drivers, and the removal of the hold cell on the shared branch.

4. Open and unchecked
---------------------

Mutants stand at 22 of 30 in this run (24 after the tests added later that
day) against the bar of 26, and are listed in signoff/pending. The kit's
extra DRC rules and the density rules were not run (the configuration turns the
extra rules off above 10,000 cells). Detailed routing started with 4 tracks of
global-route overflow on 4 edges, which the router cleared. The clock report
reads a dsp_clk skew of 1.29 ns at slow, most of it the intended lag of the
registers beside the SRAMs. crossings lists pwr_good's fault capture and
hresetn as scheme other, which the command prints as not verified.
