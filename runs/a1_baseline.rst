.. ---------------------------------------------------------------------------
.. a1_baseline.rst  Stuck-at baseline of release 3.0's final netlist
.. ---------------------------------------------------------------------------

Run A1: stuck-at baseline of release 3.0
========================================

1. Method
---------

A1 grades release 3.0 as it was signed off, before any test logic of release
3.1, so that each test point can be weighed against the faults it must
recover. The project's fault simulation (``dft/``) read the final netlist of
run R3 (``6_final.v``, sha256 ``fb267d19056603437766f5d0ad74d9ad584a686ca85893a09b6eeb390295ddd2``)
with the typical Liberty of the cells and of the two SRAM types, generated
the patterns and classed every fault under the protocol and capture rules of
the specification (section Test). The chain test and the patterns are those
of the pattern set file that the run wrote, and no figure is taken from any
other tool. The run was made from the project's root with RC8 the build
folder of R3 and WORK a folder outside the checkout::

    make dft DFT_BUILD=$WORK/build DFT_OUT=$WORK/a1 \
             DFT_NETLIST=$RC8/results/ihp-sg13g2/sorata_fft/r30/6_final.v

It ran with 4 threads and seed 1 on a machine that other jobs shared, and
took 6 minutes 10 seconds. The pattern set file it wrote has sha256
``bef04e85...``.

2. Coverage
-----------

The faults of each class are given in the following table, uncollapsed and
after equivalence collapsing.

=====  ============  ===========  =========
Class  Faults        Share        Collapsed
=====  ============  ===========  =========
DT          425,512      93.80 %    262,518
AU           13,761       3.03 %      8,782
UD              577       0.13 %        508
TI            9,131       2.01 %      8,780
UU            4,623       1.02 %      2,889
BL               16       0.00 %         16
DB                0       0.00 %          0
All         453,620     100.00 %    283,493
=====  ============  ===========  =========

Test coverage is 425,512 / 439,850 = 96.74 %, and fault coverage is
93.80 %. Release 3.1's target of 98 % test coverage needs 431,053 detected
faults, 5,541 more than the baseline. 72,920 faults are first detected by the chain
test. Of the 577 UD faults, 480 are possibly detected only, all of them an
SCE stuck-at 0 of a read capture register, whose D is a macro output in
shift, and 97 are aborted by the search. No fault that the tie analysis
calls blocked is detected by a pattern.

The coverage of each unit is given in the following table. The 15 clamp
units of the AON strip, the clock gate wrappers and the three spare groups
are summed on one line each.

===================================  ========  ========  ======  ====  =====  =====  ====  ========
Unit                                 Faults    DT        AU      UD    TI     UU     BL    Test
===================================  ========  ========  ======  ====  =====  =====  ====  ========
u_sw.u_datapath                      183,508   180,057   796     97    2,558  0      0     99.51 %
u_sw.u_rx_tone                       52,812    51,399    712     0     701    0      0     98.63 %
u_sw.u_tx_samp                       52,554    51,146    706     0     702    0      0     98.64 %
u_sw.g_bank                          43,990    35,223    7,069   384   1,314  0      0     82.54 %
u_sw.u_tx_tone                       25,482    24,709    434     0     339    0      0     98.27 %
u_sw.u_rx_samp                       24,940    24,160    433     0     347    0      0     98.24 %
u_sw.u_addr_gen                      14,750    14,487    50      0     213    0      0     99.66 %
spare cells (u_sw, u_aon, dsp)       10,542    2,930     589     0     2,408  4,615  0     83.26 %
clock_tree                           9,920     9,812     108     0     0      0      0     98.91 %
u_sw.g_twiddle                       8,870     6,503     1,994   96    277    0      0     75.68 %
u_aon.u_ahb_regs                     8,276     8,125     127     0     16     8      0     98.46 %
u_sw.u_cmd_rx                        5,256     5,133     3       0     120    0      0     99.94 %
top                                  3,092     3,056     10      0     14     0      12    99.67 %
u_aon.u_clamp_*                      2,524     1,994     530     0     0      0      0     79.00 %
u_sw.u_mbist                         1,988     1,976     9       0     3      0      0     99.55 %
u_sw.u_slot_ctrl                     1,824     1,823     1       0     0      0      0     99.95 %
u_sw                                 1,560     1,411     35      0     114    0      0     97.58 %
clock gate wrappers                  416       347       61      0     4      0      4     85.05 %
other units (4)                      1,316     1,221     94      0     1      0      0     92.85 %
===================================  ========  ========  ======  ====  =====  =====  ====  ========

The other units are u_aon.u_power_seq, u_sw.u_xbar, u_aon.u_root_sync and
u_sw.u_reset_sync. A cell without a hierarchical name is placed in the unit
that most of its fanout reaches, and the clock buffers form clock_tree.

3. Patterns and tester time
---------------------------

The pattern set holds 1,212 patterns after the chain test, as the following
table gives by event. 291 of 2,368 random patterns were kept, the
deterministic phase added 919, and reverse-order compaction cut 2,078
patterns to 1,212.

=========  ========
Event      Patterns
=========  ========
dsp_clk    1,094
hclk       116
dsp_rst_n  1
hresetn    1
All        1,212
=========  ========

The tester time at 25 MHz is 588,065 cycles, or 23.52 ms. It counts the
chain test of 970 cycles (twice the longest chain of 483, and four more),
1,213 loads or unloads of 483 cycles, one capture cycle for each of the
1,210 capture patterns and three cycles for each reset pattern. The patterns
mask 517,376 unload bits and no output strobe. Every masked bit is one of the
480 read capture registers in a pattern where it captures a macro output.
Where a register's clock gate holds it, its loaded value is compared.

4. Run times
------------

The run time of each phase is given in the following table, from the
program's own clocks.

=================================  ========
Phase                              Seconds
=================================  ========
model build                        13.5
model read                         0.3
static classes (TI, UU, BL)        0.1
chain test                         0.7
reset patterns                     0.6
random patterns                    2.8
deterministic patterns             168.0
compaction                         4.5
causes of AU and UD                181.9
Total of the engine                359.3
=================================  ========

PODEM found 5,160 tests and proved 4,166 collapsed faults untestable at 100
backtracks, and ten times that on a second try. The satisfiability check of
the faults that PODEM aborted found 16 tests and proved 1,699 untestable, and
28 collapsed faults stay aborted. Review finding Q8 feared a run of hours on
this netlist, and the whole baseline takes about 6 minutes.

5. Faults that cannot be tested
-------------------------------

The AU and UD faults of each unit are given by cause in the following table.
Units with fewer than 30 of them are summed on the last line but one. The
rules that decide a cause are given in ``dft/README.rst`` (section 5), and
the full list, one line per fault, is ``faults.txt`` in the run's folder.

===========================  ======  ======  ======  =====  =====  =====  =====  =======  =====
Unit                         AU+UD   Macro   Macro   test   scan   Reset  Clock  Aborted  Other
                                     input   output  mode   en            gate
===========================  ======  ======  ======  =====  =====  =====  =====  =======  =====
u_sw.g_bank                  7,453   5,786   1,632   0      1      0      28     0        6
u_sw.g_twiddle               2,090   1,667   384     0      0      0      16     0        23
u_sw.u_datapath              893     0       0       0      534    3      0      97       259
u_sw.u_rx_tone               712     0       0       0      2      0      0      0        710
u_sw.u_tx_samp               706     0       0       0      4      0      0      0        702
spare cells                  589     0       0       61     4      0      524    0        0
u_aon.u_clamp_*              530     0       0       530    0      0      0      0        0
u_sw.u_tx_tone               434     0       0       0      1      0      0      0        433
u_sw.u_rx_samp               433     0       0       0      2      0      0      0        431
u_aon.u_ahb_regs             127     0       0       0      2      0      96     0        29
clock_tree                   108     108     0       0      0      0      0      0        0
clock gate wrappers          61      0       0       7      3      0      9      0        42
u_aon.u_power_seq            54      0       0       20     5      9      3      0        17
u_sw.u_addr_gen              50      0       0       0      26     0      0      0        24
u_aon.u_root_sync            35      0       0       28     4      2      0      0        1
u_sw                         35      0       0       0      30     0      0      0        5
six other units              28      0       0       10     11     1      0      0        6
All                          14,338  7,561   2,016   656    629    15     676    97       2,688
===========================  ======  ======  ======  =====  =====  =====  =====  =======  =====

The six other units are top, u_sw.u_mbist, u_sw.u_reset_sync, u_sw.u_cmd_rx,
u_sw.u_xbar and u_sw.u_slot_ctrl. The causes group as follows.

* Macro input (7,561): logic whose only load is a macro input pin, which
  observes nothing. 7,453 of them are in front of the banks and twiddle
  tables, and 108 are clock buffers that drive only macro clock pins.
* Macro output (2,016): the D pins of the 480 read capture registers and
  their SCE and SCD faults, 24 buffers between a macro output and its
  register in banks 10 and 11, and the 480 possibly detected SCE stuck-at 0
  faults. The specification excludes scan tests of these paths.
* test_mode (656): the data, valid and ready clamps and the scan_out clamps
  (530), which test_mode holds open, the AON terms that test_mode masks in
  the power sequencer and the root reset synchronizer (48), the spare cells
  (61) and 17 in other units.
* Clock gate (676): the spare flops, whose gates stay closed in capture
  (524), 96 in the register file, 44 in the banks and twiddle tables and 12
  in other units.
* scan_en (629): 621 SCE stuck-at 0 faults and 8 others. For 159 of them D
  and SCD are one net, so no pattern of any kind can detect them. In the
  other 462, D equals SCD in all four phases of the chain test. For 255 of
  these, D is the Q of a flop whose chain position differs from that of the
  SCD's source by a multiple of four, in the same chain or another. The
  stream repeats every four flops and enters every chain in the same phase,
  so both hold the same bit in every cycle. The loads of the capture
  patterns may detect these faults, but the program grades no load.
* Other (2,688): faults that PODEM or the satisfiability check proves
  untestable and that no structural rule explains. 2,032 collapsed faults
  among them stay untestable when every flop captures, so they lie in logic
  that no input combination sensitizes. They sit mostly in the four stream
  converters (2,276) and the datapath (259). A seeded sample of 30 of them,
  and one of 15 test_mode faults, were each proved untestable again by an
  independent SMT solver on the same model, for both capture clocks.

6. Trial on the synthesized netlist
-----------------------------------

Test points are first tried on synthesized netlists, which have plain flops
and no chains. The ideal scan mode of the program loads and unloads every
flop directly and has no chain test, and was run on release 3.0's
synthesized netlist (sha256 ``81b63c37...``) with ``DFT_IDEAL_SCAN=1`` in 9
minutes 8 seconds. The two runs are compared in the following table.

=================================  ==================  ==================
Figure                             Synthesized, ideal  Final, chains (A1)
=================================  ==================  ==================
Faults                             388,300             453,620
DT                                 365,287             425,512
AU + UD                            9,086               14,338
of these macro input               3,582               7,561
of these test_mode                 496                 656
of these other                     2,487               2,688
Test coverage                      97.57 %             96.74 %
=================================  ==================  ==================

The trial figure is 0.83 points above the final one, and the macro input
faults more than double in the layout, which adds hold buffers and repeaters
in front of the macros. This confirms review finding Q6.
A test point tried on a synthesized netlist shows its relative gain only,
and every figure that counts is taken on the final netlist.

7. Where test points are needed
-------------------------------

The figures place the missing 5,541 faults as follows.

* The banks and twiddle tables hold 7,453 macro input faults. 339 of them
  are on tie cells that drive macro pins alone, and stay untestable because
  a tied pin feeds no observation tree. The other 7,114 are enough on their
  own for 98 %, and if every one were detected, test coverage would be
  98.36 %. Observation taken at the macro pins, after hold repair, also
  catches the hold buffers, which the synthesized netlist does not show.
* The clamps and masked AON terms hold 656 test_mode faults. A clamp test bit
  that lets a capture close the clamps recovers most of the 530 in the clamp
  units, which would bring the projection to 98.48 %.
* The 2,688 faults of cause other, the 621 SCE stuck-at 0 faults and the
  read capture registers cannot be reached by a test point, and together
  they cost about 1.2 points, so the margin above 98 % stays small.
* The spare cells hold 589 AU faults, because their gates never open in
  capture. A test point there would add logic to cells that exist only for
  metal ECOs.

8. Checks against the netlist simulation
----------------------------------------

Both checks that the specification requires before a figure is taken were
run on this pattern set with the netlist testbench (tests/scan/), whose
SRAM stubs drive unknown read data.

The good machine was checked on every pattern by ``make pattern-bench`` with
MACRO_CHECK=report, since release 3.0 does not hold the macro enables in
test. Every one of the 1,212 patterns was loaded through the scan inputs in
parallel, and the chain test of 970 cycles and a seeded sample of 32
patterns were shifted serially. The bench reported::

    parallel: 356950 output bits, 19360 scan_out bits in capture, 8085400 unload bits;
              0 mismatches, 0 load errors
    serial:   9440 output bits, 222598 scan_out bits; 0 mismatches

Both macro enable assertions fire on release 3.0, as expected (38,749
enables at 1 while scan_en is 1 in the parallel run). ``make
pattern-bench-bad``, with one expected bit flipped in a copy of the view,
failed on that bit alone.

The verdict check (``make fault-check``) drew 100 faults of each kind with
seed 1, injected each in a rewritten copy of the netlist (a branch fault on
its pin's connection alone, shown on a net with two loads) and graded the
chain test serially from a random start. Its chain-test stage gave::

    chain test kind:   100 of 100 detected, as the fault list says
    capture kind:      none detected by the chain test (graded by its captures)
    undetected kind:   92 not detected, 5 possibly detected, 3 detected

The three detected faults of the undetected kind are stuck-at-0 faults of a
scan flop's SCE pin that the fault simulation classes AU: with SCE stuck,
the flop takes its D in shift, and from a random start its chain carries
values that the four steady shift cycles of the credit rule do not model. All
three are detected from the seeds 1, 2 and 3 as well. The fault list is
therefore pessimistic on such faults, and the check fails on these three
disagreements; it stays a listed miss until the program grades the loads.
The capture stage of the check had not finished when this record was
written, so the verdicts of the capture kind are not recorded here.
``make fault-check-bad`` (one verdict flipped in a copy of the list) fails
as it must. The program now grades the loads, and the check was run again
on its new list (run A3, runs/a3_shift.rst).

9. Not run
----------

The faults that the loads and unloads of the capture patterns may detect
(section 5) were not graded, and the chain test is credited from its four
steady shift cycles only. No memory BIST run with a fault forced was made,
so no fault is classed DB. The causes are decided by heuristic rules and
are a guide to the test points, not a proof. The reset patterns are
modelled as one evaluation with the clocks stopped, which gives the same
result as the two low cycles of the protocol. Transition faults were not
modelled.
