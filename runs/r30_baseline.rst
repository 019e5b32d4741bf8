.. ---------------------------------------------------------------------------
.. r30_baseline.rst  Power of release 2.1 before the 3.0 clock gating
.. ---------------------------------------------------------------------------

B1: baseline power of release 2.1
=================================

1. Method
---------

Release 3.0 recovers shelf and idle power with clock gating. B1 measures the
final layout of release 2.1 (run R2) before any RTL change, in the five states
that 3.0 is judged in, so that 3.0 can later be measured by the same method
and shown beside it.

The four states of the shelf power method are simulated on the final netlist
and their instance power is reported on the hand-off SPEF of each corner, as
the record Shelf and idle power of releases 1.0 and 1.1 (sections 1 and 3)
describes. The polling rate (STATUS read every 16 hclk cycles), the window of
20 us, the seeds and the random start of the powered state are those of that
record and of R2, and nothing in the method was changed for this run. The
fifth state is the peak window of the workload, as the sign-off command
reports it for run R2.

scripts/power_breakdown.py then sums the instance power of each state by unit
and by clock branch. A unit is the first two levels of an instance's
hierarchical name, with generate indices merged (u_sw.g_bank[*]). A cell that
synthesis or the layout left without a hierarchical name takes the unit that
receives most of its fanout, traced through other such cells to named cells,
or, with no fanout inside the block, the unit that drives most of its inputs.
The clock trees are lines of their own in the unit view, one for each clock
port, and hold every buffer, delay cell and clock gate on the clock network.
Fill, decap, tap and antenna cells form one line. Each clock network is traced
from its port through buffers, inverters, delay cells and clock gates to the
clock pins of flip-flops and SRAMs. A branch is named by the nearest clock
gate above a sink (u_sw.u_xform_gate) or is the port's ungated branch, and its
power is that of its clock cells and of the flip-flops and SRAMs it clocks.
Cells off the clock networks form one more line, so both views add up to the
state's total. With VDD_SW off, every VDD_SW cell counts as zero, as in the
shelf power method.

The script fails on a report row that does not parse, on an instance that the
layout does not hold, on a layout instance missing from the report, and when
either view does not add up to the state's total (shelf_power.csv, or the
sign-off figure power_mw for the peak). An unreadable value, a renamed
instance and a total raised by 0.01 mW were each seen to fail once on a copy
of the reports, and a layout instance missing from a report was not tried.
The run's commands, from the project's root with
the 2.1 sources made by ``make r21-src R20_HOME=$WORK/home``, RC6 the build
folder of R2 and WORK a folder outside the checkout, were::

    make shelf-power SHELF_RESULTS=$RC6/results/ihp-sg13g2/sorata_fft/r21 \
                     SHELF_SPEF=$RC6/handoff/spef SHELF_OUT=$WORK/r21_shelf \
                     ID_SOURCE=$WORK/home/r21/src/rtl/sfft_ahb_regs.sv
    make peak-breakdown PEAK_RESULTS=$RC6/results/ihp-sg13g2/sorata_fft/r21 \
                        PEAK_SIGNOFF=$RC6/signoff/sorata_fft_r21 PEAK_OUT=$WORK/r21_peak

The first took 3 minutes 21 seconds, with four sessions side by side and other
runs on the machine, and ends with the breakdown of every corner and state.
The second took 10 seconds.

2. Results
----------

The power of each state is given in the table, in mW. The typical corner is
1.20 V and 25 C, the slow one 1.08 V and 125 C. The shelf figures equal those
of R2 to the last digit. The peak window's figure is the sign-off command's
power_mw of R2, and its instance rows add up to it.

=================================  ========  ========  ========  ========  ========  ========
State                              AON typ   SW typ    Total     AON slow  SW slow   Total
                                                       typ                           slow
=================================  ========  ========  ========  ========  ========  ========
VDD_SW off, bus idle (off)         1.825     0         1.825     1.485     0         1.485
VDD_SW off, STATUS polled          1.828     0         1.828     1.488     0         1.488
VDD_SW off, dsp_clk stopped        1.116     0         1.116     0.897     0         0.897
SW powered, transform disabled     1.852     16.201    18.053    1.508     13.030    14.538
Peak window                        2.213     178.605   180.818   n/a       n/a       n/a
=================================  ========  ========  ========  ========  ========  ========

3. Power by unit
----------------

The power of each unit at the typical corner is given in the table, in mW.
Figures are rounded, so a column can differ from its total by 0.001. The
clamps are the u_aon.u_clamp_* units together. The last row holds u_sw.u_xbar,
u_sw.u_reset_sync, the cells with no unit (six cells that drive only ports)
and the fill, decap, tap and antenna cells.

=====================  ========  ========  ===========  ========  ========
Unit                   off       polled    no dsp_clk   idle      peak
=====================  ========  ========  ===========  ========  ========
u_aon.u_ahb_regs       0.527     0.530     0.527        0.553     0.616
u_aon.u_power_seq      0.052     0.052     0.052        0.052     0.052
u_aon.u_stream_gate    0.027     0.027     0            0.028     0.028
u_aon.g_spare[*]       0.175     0.175     0.056        0.175     0.175
clamps                 0         0         0            0.001     0.347
clock tree, hclk       0.481     0.481     0.481        0.481     0.475
clock tree, dsp_clk    0.562     0.562     0            7.677     14.373
u_sw.g_bank[*]         0         0         0            4.132     106.316
u_sw.g_twiddle[*]      0         0         0            1.036     11.401
u_sw.u_datapath        0         0         0            0.005     29.209
u_sw.u_addr_gen        0         0         0            1.739     2.675
u_sw.u_rx_tone         0         0         0            0.001     7.076
u_sw.u_rx_samp         0         0         0            0.001     4.571
u_sw.u_tx_samp         0         0         0            0.002     0.476
u_sw.u_tx_tone         0         0         0            0.001     0.036
u_sw.u_cmd_rx          0         0         0            0.846     0.854
u_sw.g_spare[*]        0         0         0            0.740     0.759
u_sw.u_mbist           0         0         0            0.273     0.273
u_sw.u_slot_ctrl       0         0         0            0.246     0.250
u_sw (own registers)   0         0         0            0.018     0.809
other                  0         0         0            0.046     0.046
total                  1.825     1.828     1.116        18.053    180.818
=====================  ========  ========  ===========  ========  ========

At the peak, the SRAMs take 91.59 mW of u_sw.g_bank[*] and 10.22 mW of
u_sw.g_twiddle[*]. In the idle state they draw 0.009 mW in all. The dsp_clk
tree has 42 of its 2,230 cells in the AON strip on VDD_AON, which draw
0.562 mW in every state in which dsp_clk runs.

The same at the slow corner is given in the table, in mW.

=====================  ========  ========  ===========  ========
Unit                   off       polled    no dsp_clk   idle
=====================  ========  ========  ===========  ========
u_aon.u_ahb_regs       0.421     0.423     0.421        0.443
u_aon.u_power_seq      0.041     0.041     0.041        0.041
u_aon.u_stream_gate    0.022     0.022     0            0.022
u_aon.g_spare[*]       0.141     0.141     0.045        0.141
clamps                 0         0         0            0.001
clock tree, hclk       0.390     0.390     0.390        0.390
clock tree, dsp_clk    0.471     0.471     0            6.184
u_sw.g_bank[*]         0         0         0            3.326
u_sw.g_twiddle[*]      0         0         0            0.830
u_sw.u_datapath        0         0         0            0.021
u_sw.u_addr_gen        0         0         0            1.388
u_sw.u_rx_tone         0         0         0            0.006
u_sw.u_rx_samp         0         0         0            0.003
u_sw.u_tx_samp         0         0         0            0.006
u_sw.u_tx_tone         0         0         0            0.003
u_sw.u_cmd_rx          0         0         0            0.676
u_sw.g_spare[*]        0         0         0            0.592
u_sw.u_mbist           0         0         0            0.218
u_sw.u_slot_ctrl       0         0         0            0.197
u_sw (own registers)   0         0         0            0.015
other                  0         0         0            0.037
total                  1.485     1.488     0.897        14.538
=====================  ========  ========  ===========  ========

4. Power by clock branch
------------------------

The layout has five clock gates, all on dsp_clk, in front of the stream
converters and the datapath. The power of each branch at the typical corner
is given in the table, in mW, with the branch's clock cells and sinks. A sink
is a flip-flop or an SRAM, and each SRAM counts once.

========================  ======  =====  ========  ========  ===========  ========  ========
Branch                    Clock   Sinks  off       polled    no dsp_clk   idle      peak
                          cells
========================  ======  =====  ========  ========  ===========  ========  ========
hclk ungated              118     295    1.116     1.116     1.116        1.121     1.116
dsp_clk ungated           1,046   2,041  0.709     0.709     0            16.880    121.749
u_sw.u_xform_gate         738     2,644  0         0         0            0.004     24.841
u_sw.u_rx_tone_gate       147     725    0         0         0            0.002     5.422
u_sw.u_rx_samp_gate       81      329    0         0         0            0.002     3.167
u_sw.u_tx_tone_gate       84      329    0         0         0            0.002     0.036
u_sw.u_tx_samp_gate       134     725    0         0         0            0.003     0.012
off the clock network     n/a     n/a    0.000     0.003     0.000        0.041     24.475
total                                    1.825     1.828     1.116        18.053    180.818
========================  ======  =====  ========  ========  ===========  ========  ========

The sinks of the ungated dsp_clk branch are the 12 banks and 3 tables with
the 1,140 flip-flops beside them, the address generator (381), the command
receiver (183), the SW spares (162), the memory BIST (60), the slot controller
(54), the crossbar and reset synchronizer (10), four registers of u_sw, and in
AON the 26 dsp_clk spare flops and the 6 stream stop flops. The hclk branch
clocks the AHB registers (245), the sequencer (24) and the 26 hclk spare
flops.

The split of the two ungated branches between their clock cells and their
sinks is given in the table, in mW at typ. Each clock gate counts in its own
branch.

========================  ===========  ===========  ===========  ===========  ===========
Branch, part              off          polled       no dsp_clk   idle         peak
========================  ===========  ===========  ===========  ===========  ===========
hclk, clock cells         0.481        0.481        0.481        0.481        0.475
hclk, sinks               0.635        0.635        0.635        0.639        0.640
dsp_clk, clock cells      0.562        0.562        0            7.668        7.576
dsp_clk, sinks            0.147        0.147        0            9.211        114.173
========================  ===========  ===========  ===========  ===========  ===========

At slow, the hclk branch draws 0.896 mW with SW off (0.390 mW in its clock
cells) and the dsp_clk branch 0.588 mW (0.471 mW in its clock cells). In the
idle state the dsp_clk branch draws 13.556 mW at slow, of which 6.176 mW is in
its clock cells.

5. Findings
-----------

With VDD_SW off and the bus idle (1.825 mW at typ), the power is four clock
loads in the AON strip: the hclk tree (0.481 mW) and the 295 flip-flops it
clocks on every edge (0.635 mW), and the 42 dsp_clk tree cells in the strip
(0.562 mW) with the 32 AON flops on dsp_clk (0.147 mW). Polling STATUS adds
0.003 mW. The hclk tree alone draws 0.481 mW of the 0.50 mW that 3.0 allows,
so the tree below the new hclk gates and the AON part of the dsp_clk tree must
shrink too, not only the flops be gated.

Powered with the transform disabled (18.05 mW at typ), 16.88 mW is on the
ungated dsp_clk branch: 7.67 mW in its tree and 9.21 mW in its sinks, which
are mostly the flip-flops beside the banks and tables (5.17 mW with their
feeding logic), the address generator (1.74 mW), the command receiver
(0.85 mW) and the SW spares (0.74 mW). The five gated branches together draw
0.012 mW. The 3.0 target of 6.0 mW needs the bank, table, address generator
and spare branches gated and most of the tree below their gates.

At the peak, 121.7 mW is on the ungated dsp_clk branch, most of it in the
SRAM macros (101.8 mW), and 24.5 mW is logic off the clock networks. The
transmit converters are idle in the peak window (0.05 mW on their two
branches), so gating them gains nothing there. The margin to the 179.0 mW
target is 1.8 mW. The clock cells of the ungated dsp_clk branch draw 7.58 mW
at the peak and 7.67 mW in the idle state, so that tree switches fully
whether the engine works or not.

6. Setup slack of release 2.0
-----------------------------

Setup slack fell from +0.942 ns (release 1.1, run E2) to +0.452 ns (release
2.0, run R1). The slack check was run again on both layouts, whose DEF files
are byte-identical to those of the runs (sha256 57a908a8... for R1 and
4d76971b... for E2), with::

    signoff run signoff/sorata_fft_r20.toml --only slack --out $WORK/r20_slack
    signoff run signoff/sorata_fft_eco.toml --only slack --out $WORK/e2_slack

from the clean clones of R2 and of E3. Both passed, with 0.45236 ns and
0.94219 ns. The worst setup path of R1, in mode func at the slow corner, ends
as follows (tree levels left out)::

    Startpoint: u_sw.u_slot_ctrl.role_xform[0]$_DFFE_PP0P_
    Endpoint: u_sw.g_bank[4].u_bank.write_data_q[20]$_DFFE_PP_
                        0.0591    0.0005    2.4280 ^ u_sw.u_slot_ctrl.role_xform[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         1   84.1826    1.1776    1.0385    6.5989 ^ _059476_/Y (sg13g2_a22oi_1)
         1  244.4919    1.3956    1.6837    8.2826 v rebuffer2816/Y (sg13g2_inv_1)
         1  222.0585    0.9338    1.3327    9.6153 ^ rebuffer2817/Y (sg13g2_inv_2)
         1   24.4675    0.3807    0.6712   10.2864 v _073576_/Y (sg13g2_o21ai_1)
                                           10.2884   data arrival time
         5   22.2626    0.0600    0.1543   11.4355 ^ clkbuf_leaf_314_dsp_clk/X (sg13g2_buf_4)
                        0.0600    0.0009   11.4364 ^ u_sw.g_bank[4].u_bank.write_data_q[20]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                           10.7408   data required time
                                            0.4524   slack (MET)

The worst path of E2 runs from slot_transmit to write_data_q[30] of the same
bank, and its capture clock passes one of the tree step's delay cells::

         2    7.6680    0.0415    0.1572   11.5858 ^ clkbuf_leaf_132_dsp_clk/X (sg13g2_buf_4)
         4   16.4433    0.1354    0.6057   12.1914 ^ sram_lag11253/X (sg13g2_dlygate4sd3_1)
                        0.1354    0.0008   12.1922 ^ u_sw.g_bank[4].u_bank.write_data_q[30]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                            0.9422   slack (MET)

The two paths are compared in the table, with latencies from the clock port
at the slow corner.

===============================  ====================  ====================
Figure                           E2 (1.1)              R1 (2.0)
===============================  ====================  ====================
Start                            slot_transmit         role_xform[0]
End, in bank 4                   write_data_q[30]      write_data_q[20]
Stages, longest nets             13, 258/241/193 fF    13, 244/222/129 fF
Launch latency                   2.436 ns              2.428 ns
Capture latency                  2.757 ns              2.001 ns
Skew, capture less launch        +0.321 ns             -0.427 ns
Data path                        8.193 ns              7.860 ns
Setup time                       0.385 ns              0.449 ns
Slack                            +0.942 ns             +0.452 ns
===============================  ====================  ====================

The cause is the capture clock. The tree step moves each register beside an
SRAM whose clock comes less than the target after the SRAM's clock behind a
delay cell, to make the SRAM clock advance. On E2 all 32 write data registers
of bank 4 sit behind such a cell (0.606 ns on the worst path). On R1 the tree
itself gave 11 of the 32 a clock late enough against the bank's own, so they
stayed on their leaf, and the capture register of R1's worst path is clocked
0.756 ns earlier than that of E2's, while the launching registers in the spine
are clocked at the same time as before (0.008 ns earlier). The data path of R1
is 0.333 ns shorter, its setup time 0.065 ns longer and its clock
reconvergence credit 0.010 ns smaller, which leaves the fall of 0.490 ns. The
same registers decide the slot_transmit path, which is +0.602 ns on R1 against +0.942 ns on E2. The
delay cells number 370 on E2 and 372 on R1, so the fall comes from which
registers got them, not from their count. The tree step chooses by the
advance alone, so a register left on its leaf loses the 0.6 ns that its lagged
neighbours gain on paths from the spine. 3.0 should lag every register of a
bank together, or weigh the setup of those paths when it chooses.

7. Extra rules of the kit's DRC on release 2.1
----------------------------------------------

The DRC deck with the kit's extra rules had never run on the 2.1 layout. It
was run on a copy of signoff/sorata_fft_r21.toml with ``extra_rules = true``
in the clean clone of R2, with::

    signoff run drc_extra_r21.toml --only drc --out $WORK/r21_drc_extra

It passed with no violation in 1,714 s (28 minutes 38 seconds in all), running
862 rules against the 590 of R2's sign-off. The command's lines were::

    PASS  drc          3 of 3 items passed, 1714 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

As on release 2.0, the SRAMs were checked as black boxes and the density
rules were not run.

8. Not measured
---------------

The peak window was not measured at the slow corner, because the sign-off
command reports power at the typical corner only, and its figure rests on the
command's own extraction rather than the hand-off SPEF. The
unit of a cell without a hierarchical name is a vote over its fanout, so logic
shared by several units is charged wholly to one (the crossbar's logic, for
example, is mostly charged to the bank registers it feeds). Everything else
that the earlier record lists as not measured holds here too.
