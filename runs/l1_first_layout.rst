.. ---------------------------------------------------------------------------
.. l1_first_layout.rst  First layout of the integrated RTL
.. ---------------------------------------------------------------------------

L1: first layout to GDS
=======================

1. Run
------

The integrated RTL of commit 7c0327c (PRODUCT_W 14) was synthesized and laid
out with the flow of commit 4f12df6 through every stage to GDS, at 8 threads.
The sign-off command then ran the groups slack, clocks, electrical, placement,
macros, grid, routing, antenna, sdc, constrained and exceptions on the final
database. Bench, gate-level simulation, coverage, mutants, equivalence,
crossings, power, IR drop, DRC and LVS were not part of this run.

2. Results
----------

The figures of each stage are given in the table.

=====================  ==============================================================
Stage                  Figures
=====================  ==============================================================
Synthesis              52,896 instances (49,785 without buffers and ties), 6,781 flops
Floorplan              core 3,741.6 x 2,339.8 um, 8,170 tie cells inserted
Placement              utilization 51.6%, WNS -0.095 ns (estimate), 16 scan chains
Clock tree             SRAM advance at least 0.751 ns slow and 0.330 ns fast, but 8 port registers at 0.039 ns
Global route           overflow 5,528 edges, worst in the pin band of the AON strip
Detailed route         0 violations, 0 antenna violations, 5 diodes
Final                  65,713 cells and 15 macros, cell area 0.964 mm2
=====================  ==============================================================

The sign-off command's report ends as follows::

    PASS  electrical   28 of 28 items passed, 155 s
    PASS  slack        60 of 60 items passed, 155 s
    PASS  clocks       24 of 24 items passed, 322 s
    figures: period_ns=9.4354 setup_slack_ns=0.50221 hold_slack_ns=0.072024
    PASS  routing      6 of 6 items passed, 375 s
    figures: die_area_um2=8.8872e+06 core_area_um2=8.7547e+06 cell_area_um2=9.6422e+05

The layout netlist was proved equal to the RTL by the equivalence run of the
flow on the placed and the final database.

3. Worst paths
--------------

The worst paths of the sign-off timing reports (scripts/worst_paths.py on the
timing folder of the run) are given below::

    setup  +0.502 ns  func, slow_1p08V_125C
           u_sw.u_datapath.op_s4[13] -> u_sw.u_datapath.g_mult[1].u_cmult.re_cos[30]/D
    hold   +0.072 ns  func, fast_1p32V_m40C
           u_sw.u_datapath.wr_addr[4] -> u_sw.g_bank[8].u_bank.write_addr_q[4]/D

The setup path is limited by logic depth: the operation register selects the
operand, and the 15 by 16 bit product is formed in the same cycle, 46 stages
deep, 14 of them buffers that repair added for the operand's fanout. The hold path is limited by the clock lag of the write registers
beside the SRAM, which the capture flop sees later than the launch. What would
be tried next is the pin band (done in L2), since timing was met.

4. Diagnosis
------------

Global routing overflowed at the south edge, where 648 signal pins stand
0.96 um apart under the spine, and the router still finished without a
violation. Detailed routing is to start only once that overflow is gone, so the
pin band is to be spread under and around the spine.

The layout added 12,800 cells to synthesis. One tie cell was placed for every
reset pin of a flop without reset (every flop of the kit has one), and the
scan_en tree took 1,610 buffers over 20 levels.

Eight registers beside SRAMs are also on port paths. Delaying their clock, as
for the other registers beside the macros, broke the port-skew limit, so their
macros are advanced by only 0.039 ns at slow against the 0.7 ns that finding R12
asks for, and hold repair pads those paths instead.

5. Not checked
--------------

The TopMetal2 spacing rule was not measured on this GDS, and no power or IR
drop figure exists yet. The flow's own IR estimate (0.32% on VDD_SW) is not a
sign-off figure.
