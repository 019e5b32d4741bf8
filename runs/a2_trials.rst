.. ---------------------------------------------------------------------------
.. a2_trials.rst  Trials of the release 3.1 test points
.. ---------------------------------------------------------------------------

Run A2: trials of the 3.1 test points
=====================================

1. Method
---------

Release 3.1 changes only the test logic of release 3.0. Each of its test
points was tried on a synthesized netlist before any layout, with its
coverage gain and its cell cost, and the gains were then checked on the placed
netlists of release 3.0 (run R3) and of the current 3.1 layout. The variants
are given in the following table, with the change numbers of Release 3.1,
section 1.

=======  ==============================================================  =======
Variant  Design                                                          Changes
=======  ==============================================================  =======
V0       release 3.0 with the 3.1 ID                                     1
V1       V0 with every MEN and BIST_MEN held at 0 under test_mode        1, 2
V2       V1 with the clamp test bits and their clock gates               1, 2, 4
V3       V2 with the observation trees and flops, which is release 3.1   1 to 5
=======  ==============================================================  =======

``scripts/r31_trials.py variants`` cuts the variants from the trees that
``r30-src`` and ``r31-src`` write. V3 is the 3.1 tree as patched. V2 drops the
observation section of both macro wrappers, the keeps on the nets that serve
only the taps, and the AON tree with its flop. V1 takes the AON strip and the
sequencer of release 3.0 into V2, and V0 is the 3.0 tree with the 3.1 ID. The
script stops when an edit changes nothing, and it failed when it was given the
3.0 tree in place of the 3.1 one.

Each variant was synthesized with the project's synthesis script and the
constraints of release 3.0, as ``r31-synth`` does, in 6 to 10 s. V3's netlist
is byte-identical to the 3.1 netlist that the layout took (sha256
445161fe5d0f9e0b...), and V0's count equals that of the ID step in Release
3.1, section 6.

Every netlist was graded by ``make dft-report`` with 4 threads, seed 1 and a
backtrack limit of 100, from one build of the fault simulation program
(dft/faultsim.cpp with sha256 6982e8698d84be1f...). The synthesized netlists
have plain flops and no chains, so they ran in the ideal scan mode
(``DFT_IDEAL_SCAN=1``), in which every flop is loaded and unloaded directly and
there is no chain test. The placed netlists ran in the normal mode with their
16 chains. ``scripts/r31_trials.py cells`` counts the cells of each change by
instance name, and ``scripts/r31_trials.py units`` sums each fault list into
the groups of units given in the following table.

======  ====================================================================
Group   Units
======  ====================================================================
banks   ``u_sw.g_bank``
tables  ``u_sw.g_twiddle``
clamps  ``u_aon.u_clamp_*`` (every clamp group, without the clamp test bit)
AON     the rest of ``u_aon`` without its spares, so the sequencer, root gate
        and synchronizer, the registers, the test bits and test gates, and
        the AON observation tree
block   every fault
======  ====================================================================

Test coverage is DT divided by all faults less TI, UU and BL, and the
excluded column of the tables below is that sum. The trials are rebuilt with
the following commands, with each variant synthesized between the second and
third lines by the recipe of ``r31-synth`` on its ``files.txt``::

    make r30-src R30_HOME=$HOME_DIR && make r31-src R31_HOME=$HOME_DIR
    python3 scripts/r31_trials.py variants $HOME_DIR/r30/src $HOME_DIR/r31/src $HOME_DIR/trials
    make dft-report DFT_NETLIST=$NETLIST DFT_OUT=$OUT DFT_BUILD=$BUILD DFT_THREADS=4 DFT_IDEAL_SCAN=1
    python3 scripts/r31_trials.py units V0=$OUT_V0 V1=$OUT_V1 V2=$OUT_V2 V3=$OUT_V3

2. Cell cost
------------

The cells of each variant are given in the following table. The counts are
those of ``r31-synth``.

=======  =========  ================  =====  =================================================
Variant  Instances  Without buffers   Flops  Cells of the change
                    and ties
=======  =========  ================  =====  =================================================
V0       55,462     51,843            7,098  none
V1       55,373     51,828            7,098  54 nor2b_1 enable gates, 15 or2_1 hold cells
V2       55,424     51,797            7,100  2 test flops, 2 clock gates and the enable terms
V3       57,343     53,556            7,317  1,452 xor2_1, 216 flops and 15 clock gates in the
                                             wrappers, 2 xor2_1 and 1 flop in AON
=======  =========  ================  =====  =================================================

Synthesis restructures about 100 cells around each change, so the small
changes do not show in the totals (V1 is 89 instances smaller than V0 and
adds 69 cells). The observation costs 1,919 instances over V2, or 1,759
without buffers and ties, and release 3.1 is 1,881 instances (3.4%) above V0.

3. Coverage of each variant
---------------------------

3.1 V0
~~~~~~

V0 kept 1,160 patterns, with test coverage 97.55% and fault coverage 94.06%.
Its units are given in the following table.

=======  =======  =======  =====  ========  ======
Group    Faults   DT       AU+UD  Excluded  Test %
=======  =======  =======  =====  ========  ======
banks     31,554   26,486  4,180       888   86.37
tables     6,000    4,471  1,307       222   77.38
clamps     2,306    1,798    444        64   80.20
AON        7,584    7,364    187        33   97.52
block    389,274  366,134  9,195    13,945   97.55
=======  =======  =======  =====  ========  ======

The untestable faults of the banks and tables lie in front of the macros
(3,512 of cause macro_input), at the read capture registers (960,
macro_output) and at their clock gates (996). The 444 in the clamps are of
cause test_mode, because test_mode holds every clamp open.

3.2 V1
~~~~~~

V1 kept 1,109 patterns, with test coverage 97.44% and fault coverage 93.95%.
Its units are given in the following table.

=======  =======  =======  =====  ========  ======
Group    Faults   DT       AU+UD  Excluded  Test %
=======  =======  =======  =====  ========  ======
banks     31,866   26,413  4,565       888   85.26
tables     6,072    4,467  1,383       222   76.36
clamps     2,310    1,802    444        64   80.23
AON        7,632    7,406    193        33   97.46
block    389,088  365,556  9,595    13,937   97.44
=======  =======  =======  =====  ========  ======

The 69 enable and hold cells drive macro pins only, so their faults add to the
macro_input cause (3,000 in the banks against 2,620 in V0, 968 in the tables
against 892).

3.3 V2
~~~~~~

V2 kept 1,190 patterns, with test coverage 97.59% and fault coverage 94.11%.
Its units are given in the following table.

=======  =======  =======  =====  ========  ======
Group    Faults   DT       AU+UD  Excluded  Test %
=======  =======  =======  =====  ========  ======
banks     31,744   26,480  4,376       888   85.82
tables     6,088    4,479  1,387       222   76.36
clamps     2,326    2,258      4        64   99.82
AON        7,596    7,353    210        33   97.22
block    389,694  366,725  9,044    13,945   97.59
=======  =======  =======  =====  ========  ======

The clamp test bits let a capture close the clamps, so the untestable
faults of the clamps fall from 444 to 4. The two test gates are opened by
test_mode alone, and their 16 faults are untestable (cause clock_gate).

3.4 V3
~~~~~~

V3 kept 1,276 patterns, with test coverage 98.39% and fault coverage 94.56%.
Its units are given in the following table.

=======  =======  =======  =====  ========  ======
Group    Faults   DT       AU+UD  Excluded  Test %
=======  =======  =======  =====  ========  ======
banks     41,140   36,602  2,210     2,328   94.31
tables     7,888    6,832    546       510   92.60
clamps     2,298    2,234      0        64  100.00
AON        7,604    7,378    185        41   97.55
block    401,660  379,797  6,222    15,641   98.39
=======  =======  =======  =====  ========  ======

No fault of cause macro_input is left in the banks and tables. What remains
there is the read capture registers (960), the clock gates (1,041), the
enable gates that test_mode holds low (370, cause test_mode) and 385 of cause
other. Of these, 360 (24 in each bank and table) are stuck-at-1 faults of data
tree nodes whose two leaves are BIST data pins, which carry a bit of
bist_data_invert and its complement. Such a node is always 1, so its
stuck-at-1 fault is redundant by construction. In the sequencer, the AON tree
takes the untestable and undetected faults from 47 to 23.

4. Gains
--------

The gains in test coverage are given in the following table, in points
against the variant before and against V0.

=======  ===============  ===============  ===============  ===============  ===============
Variant  banks            tables           clamps           AON              block
=======  ===============  ===============  ===============  ===============  ===============
V1       -1.11 / -1.11    -1.02 / -1.02    +0.04 / +0.04    -0.06 / -0.06    -0.11 / -0.11
V2       +0.55 / -0.55    0.00 / -1.02     +19.59 / +19.63  -0.24 / -0.30    +0.15 / +0.04
V3       +8.49 / +7.94    +16.24 / +15.22  +0.18 / +19.80   +0.33 / +0.03    +0.79 / +0.84
=======  ===============  ===============  ===============  ===============  ===============

The enable gates (change 2) cost about a point in the banks and the tables,
because they guard the macros in shift and capture and add cells that only
macro pins read. The clamp test bits (change 4) take the clamps to 99.8%, and
the observation (changes 3 and 5) takes the banks and tables to 94.3% and
92.6%. Release 3.1 gains 0.84 points on the block for 1,881 instances.

Synthesis alone moves these figures. Release 3.0's own netlist (ID
0x5F0F3001, 55,261 instances) gave 97.57% on the block, 86.26% on the banks
and 77.02% on the tables, against V0's 97.55%, 86.37% and 77.38%, and V2 moved
the banks by 0.55 points without a change there. A unit difference under
about half a point is therefore not a gain of the change.

5. Confirmation on the placed netlists
---------------------------------------

The placed netlists are those of R3 (3_place.def, sha256 515513a4b47aa5f9...)
and of the current 3.1 layout, which places V3's netlist (3_place.def, sha256
aaa8501b4609514b...). The router wrote each netlist from its placed database,
with the scan chains stitched (14 chains of 483 flops, one of 302 and one of
34 in R3, 14 of 498 or 499, one of 304 and one of 35 in 3.1). The final
netlists of both layouts (6_final.v, sha256 fb267d1905660343... and
fc6a94f105fdc030...) were graded by the same program build, and their figures
are given beside the placed ones. The counts and block figures of the two
stages are given in the following table.

================  ==========  ==========  ==========  ==========
Figure            R3 placed   3.1 placed  R3 final    3.1 final
================  ==========  ==========  ==========  ==========
Instances         61,936      65,120      65,072      68,622
Flops             7,098       7,317       7,098       7,317
Faults            440,822     459,466     453,620     473,538
Patterns          1,138       1,283       1,212       1,285
Tester time       22.09 ms    25.72 ms    23.52 ms    25.76 ms
Test coverage     96.50%      97.61%      96.74%      98.22%
Fault coverage    93.48%      94.67%      93.80%      95.24%
================  ==========  ==========  ==========  ==========

The test coverage of each group, from release 3.0 to release 3.1, is given in
the following table for the trial, the placed and the final netlists.

=======  ========================  ========================  ========================  =====
Group    Trial V0 to V3            Placed R3 to 3.1          Final R3 to 3.1           Holds
=======  ========================  ========================  ========================  =====
banks    86.37 to 94.31 (+7.94)    80.48 to 90.72 (+10.24)   82.54 to 94.67 (+12.13)   yes
tables   77.38 to 92.60 (+15.22)   73.33 to 89.74 (+16.41)   75.68 to 93.84 (+18.17)   yes
clamps   80.20 to 100.00 (+19.80)  79.49 to 99.92 (+20.44)   79.00 to 99.77 (+20.77)   yes
AON      97.52 to 97.55 (+0.03)    97.64 to 97.56 (-0.08)    97.58 to 97.38 (-0.20)    no
block    97.55 to 98.39 (+0.84)    96.50 to 97.61 (+1.11)    96.74 to 98.22 (+1.48)    yes
=======  ========================  ========================  ========================  =====

The gains of the banks, tables and clamps hold and grow on the layout. Layout
adds cells in front of the macros, which release 3.0 cannot observe and
release 3.1 observes once its taps are moved. The placed netlist comes before
that move, which the flow makes at the clock tree, global route and ECO
stages. Placement's repair put 693 rebuffer cells between tapped nets and
macro pins, so 2,772 faults of cause macro_input remain in the placed banks
and tables (2,332 and 440). On the final netlist only 375 remain there, on
312 and 27 faults of ties that drive macro pins and 36 of buffers.

The AON gain does not hold as a group figure. The sequencer's gain from the
AON tree holds (untestable and undetected faults 50 to 39 placed and 54 to 45
final), but the two test gates add 15 placed and 21 final faults that no
pattern reaches. The root synchronizer's untestable faults also rise from 35
to 41 placed and 49 final, because the 3.1 layout puts more repair buffers on
a net that test_mode masks (faults on load_slew cells 14 against 4 placed and
22 against 6 final). Both are costs of change 4 and of the layout, not a
loss of change 5.

Changes 2 and 3 act on the same groups, and no layout of V1 or V2 was made,
so the layout confirms their sum in the banks and tables, change 4 in the
clamps, and change 5 in the sequencer only.

6. Report lines
---------------

V3's run ended with the program's own check failing, although its fault list
and summary were written::

    faultsim: 401660 faults (248308 collapsed), DT 379797 AU 6027 UD 195 (possibly detected 0) TI 7860 UU 7717 BL 64, test coverage 98.39%, fault coverage 94.56%, 1276 patterns, 1688.6 s
    faultsim: FAIL 434 faults classed blocked were detected

The 217 observation flops of V3 have no load on Q before the chains are
stitched, so the static analysis classes all their pins as unused, while their
D faults are equivalent to the detected tree outputs. These 434 D faults are
the conflict. Counting them as detected moves the banks to 94.36%, the tables
to 92.67% and the block by less than 0.01 points, so the tables above keep the
program's classes. V3's report was written from its fault list by the
program's report step. The placed 3.1 report gives::

    test coverage    97.61 %   DT / (all - TI - UU - BL)
    fault coverage   94.67 %   DT / all
    possibly detected through an unknown value: 488 faults, counted as UD
    Tester time at 25 MHz: 643005 cycles, 25.72 ms, counted as 1002 chain test cycles, 1284 loads or unloads of 499 cycles, one cycle per capture and three per reset pattern.

7. Not run and weaknesses
-------------------------

* Layouts of V1 and V2 were not made, so changes 2 and 3 are confirmed on the
  layout only together.
* The pattern sets of these runs were not applied in a netlist simulation, and
  no fault verdict was checked by forcing faults in the netlist. The trial
  figures rest on the fault simulation alone.
* The ideal scan mode has no chain test and no scan pins, so its levels are
  not those of a netlist with chains. Only the gains are compared.
* The clamps of the synthesized netlists hold 50 blocked faults, because the
  scan outputs are tied low until the chains are stitched.
* Unit assignment of unnamed cells is the program's heuristic, so a few
  hundred faults near the boundary of a group can move between groups.
* Two runs shared a machine that other jobs kept at a load of 25 to 40 on 15
  cores. The runs took 11 to 29 minutes, which says little of the program's
  own speed.
* The 360 redundant stuck-at-1 faults of the data trees (section 3.4) are
  present in the placed and final netlists too. Pairing every BIST data leaf
  with a write data leaf at the first level of its tree would make them
  testable, which was not tried.
