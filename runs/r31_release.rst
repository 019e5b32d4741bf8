.. ---------------------------------------------------------------------------
.. r31_release.rst  Release 3.1 scan patterns and sign-off
.. ---------------------------------------------------------------------------

R5: release 3.1
===============

1. Change
---------

Release 3.0 has full scan in 16 chains but no patterns, and its final
netlist reaches 96.74% stuck-at test coverage by the project's fault
simulation (run A1, runs/a1_baseline.rst). The faults that no pattern can
test lie in front of the macros, which no flop observes (7,561), at the read
capture registers (1,536), behind test_mode in the power-off clamps (656) and
in logic that no input sensitizes. Release 3.1 is a new base with 3.0's
function, ports, pins, pin order and outline, and adds test logic alone
(Sorata-FFT Specification, section 13, and the 3.1 RTL notes):

* MEN and BIST_MEN of every macro port held at 0 while test_mode or scan_en
  is 1, by a gate at the pin;
* every untied macro input pin observed through 216 XOR trees into
  observation flops behind clock gates that only test_mode opens, with the
  taps moved onto each macro pin's own net after hold repair;
* two clamp test bits that let a capture close the power-off clamps;
* the AON terms that test_mode masks observed on one flop.

The ID reads 0x5F0F3101. Equivalence of the 3.1 netlist with the 3.0 RTL at
test_mode and scan_en 0 is proved (``make r31-equivalence-30``), and the
locked bench and the 3.0 bench patch pass on the 3.1 RTL.

2. Runs
-------

The runs of release 3.1 are given in the table. F1 to F4 are development
layouts, each a full make of the flow as it stood. D1 is a whole sign-off of
F3 that was stopped after its routing group, to leave the machine to the
release runs.

=====  ===============================================  ===================================================
Run    Layout or check                                  Result, and what followed
=====  ===============================================  ===================================================
A0     pattern generator and BENCH converter on R3      the generator does not build here; the converter
                                                        takes a netlist cut to its logic only (a0_tools.rst)
A1     fault simulation of R3's final netlist           96.74% test coverage, 1,212 patterns
                                                        (a1_baseline.rst)
A2     trials of each test point, synthesized, placed   each gain holds on the placed and final netlists
       and final netlists                               (a2_trials.rst)
F1     first 3.1 netlist, tap move                      setup +0.576 ns, hold +0.090 ns in sign-off's timing
                                                        groups; spare check failed on 13 AON taps that read
                                                        a synthesis copy of a clamp enable, so the enables
                                                        became kept nets
F2     F1 with the flag tree's nodes at buf_8           setup +0.393 ns, hold +0.062 ns, all groups pass
F3     final RTL (enables held under test_mode)         setup +0.611 ns, hold +0.099 ns; 98.22% test
                                                        coverage; 131 repair inverters left without a load
                                                        after the tap move, so the tap move removes them
D1     whole sign-off of F3                             every group through routing passes (stopped there)
F4     F3 with the dangling inverters removed           final DEF 0bd978f7..., the DEF of R5
R5     clean clone, release 3.1                         see section 3
R6     clean clone, release 3.0 again                   its DEF rebuilt equal to R3's; the sign-off runs
                                                        of 3.0 did not fit in the time (section 3)
A3     shift grading, fault verdicts on R3's netlist    96.85% test coverage; verdict check 300 of 300
                                                        agree (a3_shift.rst)
R7     clean clone of ab888f2, releases 3.1 and 3.0     stopped with its machine during 3.0's sign-off;
                                                        its logs were lost, so no figure is taken from it
R8     clean clone of 0db03f4, 3.1 patterns, hand-off   stopped and lost with R7
R9     clean clone of 0db03f4, every release's layout,  every DEF equal to its release run's; 3.1 signed
       3.1 signed off, patterns, hand-off               off with record and release (section 8)
R10    release 3.0 signed off again in R9's clone       section 8
=====  ===============================================  ===================================================

The own checks of release 3.1 (scan shift through all 16 chains, reset X,
power-off simulation at test_mode 0, clock report with SRAM advance,
TopMetal2 spacing) passed on F2's layout before the release runs.

3. Sign-off of R5
-----------------

R5 was made from a clean clone of commit f6b12ff, one whole sign-off at a
time, with the commands below. The layouts of releases 3.0, 2.0 and 2.1 were
built beside that of 3.1, and the final DEF files of releases 1.0, 1.1, 2.0,
2.1 and 3.0 came out byte-identical to those of their release runs (sha256
ec790156..., 4d76971b..., 57a908a8..., d01a2993... and 98172377...). R5's
final DEF has the sha256
0bd978f74d9c4801b1384850c4343660a34c795fea87b098218bc95aa5dbf27d, the same
as that of run F4::

    make gds
    make eco-build
    make r31-build            # beside make r30-build, r20-build, r21-synth r21-build
    signoff run signoff/sorata_fft_r31.toml --record
    make r31-own-checks
    make r31-release

The sign-off command's last lines were::

    PASS  ir           3 of 3 items passed, 3453 s
    PASS  mutants      2 of 2 items passed, 3594 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS sorata_fft_r31: 30 passed; not applicable: rebuilt, levels, faults, record

``make r31-own-checks`` then failed on one check. Scan shift through all 16
chains, the reset X check and the power-off simulation at test_mode 0
passed. The clock report found the SRAM clock advance of banks 8 and 9 under
the specification's least advance in every mode::

    MISS slow/func: u_sw.g_bank[8].u_bank.u_macro advance 0.681 ns under 0.7 ns
    MISS slow/func: u_sw.g_bank[9].u_bank.u_macro advance 0.691 ns under 0.7 ns
    MISS fast/func: u_sw.g_bank[8].u_bank.u_macro advance 0.293 ns under 0.3 ns
    MISS fast/func: u_sw.g_bank[9].u_bank.u_macro advance 0.298 ns under 0.3 ns
    FAIL clock report, 12 misses

The cause lay in the check. Its session extracted the layout but never
handed the extraction to the timer, which takes parasitics only from a SPEF
file, so every clock report up to R5 timed the tree with no wires (70,151
of 70,154 drivers without parasitics). Wire delay weighs more on the long
leaf nets of the registers than on the macro clock pins, so the wireless
advance came out low, and on banks 8 and 9 under the target. Commit ab888f2
writes the extraction to SPEF and reads it back, and the check now fails
when more than 5% of the nets lack parasitics. It was seen to fail on a SPEF
that holds one net (70,150 of 70,154 without parasitics). On R9's rebuild of
R5's final DEF (section 8) the corrected report passes, with the least advance 0.941 ns slow and 0.400
ns fast, both on bank 8. The TopMetal2 spacing check, which make skipped after the failure, was
run on R5's GDS by hand (``make tm2-spacing`` with R5's results) and passed
with no TM2.bR violation.

With the figures recorded, ``make r31-release`` (``signoff run --release``)
ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sorata_fft_r31: 31 passed; not applicable: rebuilt, levels, faults

The figures of R5 are given beside those of R3 (release 3.0) in the table.

=================================  ==============  ==============
Figure                             R3 (3.0)        R5 (3.1)
=================================  ==============  ==============
Setup slack, func slow             +0.830 ns       +0.613 ns
Hold slack, worst corner           +0.118 ns       +0.105 ns
Setup slack, shift slow            +2.074 ns       +1.368 ns
Port registers from mean           0.205 ns        0.218 ns
Clock slew at typical              112.2 ps        103.7 ps
Cells after synthesis              55,246          57,328
Cells after layout                 65,115          69,005
Cell area                          0.985 mm2       1.035 mm2
Utilization                        52.3%           52.8%
Peak window power                  173.89 mW       172.83 mW
Clock power in the window          11.69 mW        11.43 mW
Static IR drop, VDD_SW             0.90%           0.90%
Static IR drop, VDD_AON            0.05%           0.05%
Static IR drop, VSS                1.05%           1.06%
DRC, LVS, router violations        0, pass, 0      0, pass, 0
Mutants, all and control           86.7%, 80%      86.7%, 80%
=================================  ==============  ==============

Setup slack falls from +0.830 ns to +0.613 ns. The same flow run on the 3.0
netlist (the flow's run r0) gave R3's DEF again, so the loss comes with the
3.1 logic (the observation taps add a load to every macro input net) and the
spread between runs. The worst path lies in the crossbar ahead of a bank's
write address register. The peak window power falls by 1.06 mW although the
1,452 XOR cells read functional nets. Its clock part falls by 0.26 mW, and
the rest was not broken down by unit for this record.

4. Patterns and coverage
------------------------

``make r31-test`` ran the fault simulation on R5's final netlist, held its
test coverage to 98.0% and ran the netlist pattern bench. In R5's clone it
stopped after the fault simulation, because the STIL writer of commit
f6b12ff did not yet take the scan_out strobes of the capture patterns, and
``make handoff`` stopped at the same view. Both were run again in a clean
clone of commit 8b7dbb4, which holds the final writer and bench; that clone
rebuilt the same final DEF (0bd978f7...). The fault simulation's report::

    test coverage    98.23 %   DT / (all - TI - UU - BL)
    fault coverage   95.37 %   DT / all
    Tester time at 25 MHz: 629505 cycles, 25.18 ms, counted as 1002 chain test cycles,
    1257 loads or unloads of 499 cycles, one cycle per capture and three per reset pattern.

The classes and the patterns are given in the following table, beside run
A1 on release 3.0.

============================  ====================  ====================
Figure                        A1 (3.0)              R5 (3.1)
============================  ====================  ====================
Faults (collapsed)            453,620 (283,493)     474,910 (294,536)
DT                            425,512               452,908
AU                            13,761                7,492
UD (possibly detected)        577 (480)             674 (488)
TI, UU, BL                    9,131, 4,623, 16      9,131, 4,691, 14
Test coverage                 96.74%                98.23%
Fault coverage                93.80%                95.37%
Patterns (dsp_clk, hclk,      1,212                 1,256 (1,128, 126,
reset)                                              2)
Tester time at 25 MHz         23.52 ms              25.18 ms
Masked unload bits            517,376               533,088
============================  ====================  ====================

The banks rise from 82.5% to 94.7%, the tables from 75.7% to 93.8% and the
power-off clamps from about 79% to 99.6 to 100%. The margin over the target
is 0.23 points, about 1,000 faults. What stays untestable is logic that no
input sensitizes in the stream converters and the datapath (about 2,700
faults, the same as in A1), the read capture registers' D pins and the
buffers ahead of them (section 6), the enable gates that test_mode holds,
360 tree nodes that join complementary BIST data pins (run A2), the clock
buffers of the macro clock pins, and the spare cells.

The netlist pattern bench on R5's final netlist with these patterns
(``make pattern-bench`` with MACRO_CHECK=check) passed::

    parallel, every pattern (1256): 369930 output bits, 20064 scan_out bits in capture,
              8657064 unload bits; 0 mismatches, 0 load errors
    serial, chain test of 1002 cycles and 32 patterns: 231019 scan_out bits; 0 mismatches
    macro enables at 1 while scan_en is 1: 0; while test_mode is 1: 0

That run was made from the working tree with the pattern set of R5's clone
(the same sha256 as that of the clean clone of 8b7dbb4). ``make
pattern-bench-bad`` on R5's view failed on the one flipped bit, as it must.
The coverage gate of ``make r31-test`` was seen to fail on the same report
with a bar of 99.0% and on an empty report.

``make r31-test`` in the clean clone of 8b7dbb4 then ended with exit 0: the
coverage gate (``test coverage 98.23 %, at least 98.0 % needed``), the STIL
view and the netlist pattern bench passed with the same figures, 0
mismatches on every pattern loaded in parallel and on the serial sample,
and no macro enable at 1 while scan_en or test_mode was 1.

5. Power
--------

Shelf power was measured on R5's layout with its hand-off parasitics by
``make shelf-power`` in R5's clone. The figures, in mW, are given in the
following table.

=============================================  ===========  ===========  ==========
State                                          3.0 (R3)     3.1 (R5)     Target
=============================================  ===========  ===========  ==========
VDD_SW off, bus idle, dsp_clk running (typ)    0.337        0.349        0.50
VDD_SW off, STATUS read every 16 hclk (typ)    0.344        0.355        0.55
VDD_SW off, dsp_clk stopped (typ)              0.244        0.250        reported
SW powered, transform disabled (typ)           4.069        4.065        6.0
Peak window (sign-off)                         173.89       172.83       179.0
=============================================  ===========  ===========  ==========

Scan test power was measured on R5's layout with its hand-off parasitics by
``make test-power`` (TEST_POWER_LIMIT=172.833, R5's peak window power), from
the working tree with R5's pattern set: eight patterns of seed 1 (130, 242,
276, 523, 921, 968, 1015 and 1166) simulated serially, 5,502 cycles, one
window for each load and each capture. The report, in mW::

    corner           kind     cycles  AON      SW       total   windows        peak cycle
    typ_1p20V_25C    shift      5493  1.127   30.339   31.467   30.909-31.788   41.329
    typ_1p20V_25C    capture       8  0.897   29.273   30.169   11.111-34.557   34.557
    slow_1p08V_125C  shift      5493  0.945   25.774   26.719   26.233-26.997   34.399
    slow_1p08V_125C  capture       8  0.718   24.074   24.792    8.679-28.467   28.467
    Limit: peak window sign-off power 172.833 mW, held by the averages at every corner.
    PASS test power

Shift and capture power stay far below the peak window, so sign-off's IR
drop covers the test. On release 3.0 the same method gave 43.9 mW in shift
and 45.9 mW in capture, 15.5 mW of it in macros that random scan data
selected; in 3.1 no macro is selected in test. ``make test-power-bad``, with
the limit just under the measured figure, fails as it must. The peak cycle is
the highest of the measured single cycles, not a proven maximum.
6. Layout weaknesses of release 3.0
-----------------------------------

The weaknesses that run R3 left in the layout of release 3.0 were measured
again on the final layout of release 3.1 (final DEF sha256 0bd978f7...), by
the sessions that gave the R3 figures. The first session reads the final DEF
with the slow-corner libraries and the mode func constraints, with propagated
clocks, on-chip variation and sign-off's slow-corner parasitics, and its worst
slacks equal sign-off's (setup +0.6132 ns and hold +0.2960 ns). It walks each
tree from its root through buffers, inverters and delay cells to the first
other pin, traces every scan chain from its scan-in port, and follows each
macro output to the flops that it reaches through buffers alone. The second
session reads the routed database in the place-and-route tool and counts the
levels of each tree and the repeaters that serve a single clock gate. The
second session and the read data, gate and chain part of the first were run
on R3's final layout as well, where they give R3's figures again (24
buffered read data pins, 16 gates with 20 private repeaters, 9 levels of
scan_en, 116 clock gates and chains of 483, 302 and 34 flops).
Global routing is judged from the router's log and the route guides of each
build. The sessions printed these lines on the 3.1 layout::

    TREE slot_transmit
      repeaters 68 ends 453 deepest 4 by_depth 3 229 4 224
      stage flag_1_0_7 sg13g2_buf_4 3 256.1 0.412 9
    TREE scan_en
      repeaters 1145 ends 7467 deepest 5 by_depth 3 367 5 7100
    PATHS slot_transmit 702
      path 1.6785 u_sw.g_bank[4].u_bank.write_addr_q[3]$_DFFE_PP_/D
    worst slack max 0.6132
    worst slack min 0.2960
    clock gates with private repeaters (free gates aside): 0 gates, 0 repeaters
    scan_en: 6 levels below the port, fanout at most 8
    DOUT_SUMMARY pins 864 connected 864 capture_direct 443 capture_behind_repeater 37 no_capture_flop 384 nets_with_repeater_load 37

The figures of both layouts are given in the table.

=============================================  ========================  ========================
Figure                                         R3 (3.0)                  3.1
=============================================  ========================  ========================
Setup slack, func, slow                        +0.830 ns                 +0.613 ns
slot_transmit, repeaters to a bank pin         2 to 9 (84 cells)         3 to 4 (68 cells)
slot_transmit, worst stage                     inv_1 on 177 fF,          buf_4 on 256 fF,
                                               1.11 ns slew              0.41 ns slew
slot_transmit, worst path to a bank            +1.304 ns                 +1.679 ns
Clock gates with private repeaters             16 gates, 20 repeaters    none
scan_en, repeaters to a scan enable pin        4 to 8                    3 to 5
scan_en, tree levels with the spare taps       9                         6
hresetn, buffers to a reset pin                3 on every path           3 on every path
Scan chain 14, longest hop                     462 um                    611 um
Free branch from the mean, slow and fast       -0.106 and -0.061 ns      +0.063 and +0.041 ns
dsp_clk port registers from the mean, slow     0.205 ns                  0.157 ns
dsp_clk port registers from the mean, fast     0.161 ns                  0.066 ns
Tightest global-routing area                   107%, rib A               111%, west corridor
Gcell edges over capacity after repair         0                         0
West corridor, guide tracks (mean, most)       15.0 and 25               19.2 and 28
West corridor, gcells with 22 tracks or more   27                        444
Clock gates                                    116                       133
Scan flops                                     7,098                     7,317
Scan chains 0 to 13                            483 each                  498 (8), 499 (6)
Scan chains 14 and 15                          302 and 34                304 and 35
Read data pins buffered before their register  24                        37
=============================================  ========================  ========================

In R3 the slot_transmit flag reached its 451 pins through repair cells of
minimum size, up to nine deep, because placement's repair built its fanout
tree. The flow now rebuilds it after global placement as a located tree of
buf_4 and buf_8 cells, one half from the flag (229 pins) and one from its
inverse (224 pins). The worst path from the flag still passes four inv_1
repair stages in the crossbar ahead of bank 4's write address register, with
slews up to 1.22 ns on 195 fF, and meets with +1.679 ns.

In R3 the clock tree builder gave 16 clock gates that stood apart from other
sinks a leaf repeater or two of their own, which toggled while the gate was
closed. The flow now moves such repeaters below their gate after the tree is
built (13 repeaters above 10 gates on this layout), and none is left.

In R3 the timing-driven placement and the hold repair buffered the port net
of scan_en ahead of the tree's top buffers. The tree's top level is now driven
by one frozen buf_8 trunk, and the port net is frozen with the tree. The sixth
level of the tree holds only the 54 scan enable taps of the SW spare clusters,
which drive no pin, as the 28 taps at the ninth level did in R3.

In R3 the routed balance of the free branch started at +0.186 ns, near the
flow's limit of 0.20 ns, and the one change of size that it could make moved
it to -0.106 ns. Both balances now weigh pairs of size changes as well as
single ones, and on this layout the routed balance needed no change. The
dsp_clk port register furthest from the mean in sign-off's clocks check is no
longer a flop of the free branch (u_aon.u_stream_gate.data_open in R3) but
u_sw.u_rx_samp.beat_q[97].

Global routing of both layouts ends with no gcell edge over capacity. The
tightest area moved from rib A under the east end of bank 1 (x 1324.8 um, y
748.8 um) into the spine's west corridor beside bank 1 (x 1497.6 um, y 1152.0
um). The corridor's route guides hold 947 nets against 699 in R3, 341 of them
repair nets against 177, and the rise was not traced further. The router's
extra iterations still marked edges of 24 vertical tracks at the corridor's
south end (y 828.0 um), so the corridor stays the first place to overflow.

The 3.1 layout holds 133 clock gates and 7,317 scan flops. Chains 0 to 13
hold 498 or 499 flops, chain 14 holds 304 and chain 15 holds 35, and every
scan flop lies on a chain.

Read data must reach its capture register with no cell after the macro's
DOUT pin. In 3.1, 37 read data pins (21 on bank 10, 9 on bank 0, 2 on bank 6,
1 on bank 4 and 4 on table 0) pass one to three buffers of placement's repair
(rebuffer and max_cap cells, 51 in all), against 24 pins on banks 10 and 11 in
R3. The cause is the wrapper's fence, which spans the macro's full width, so
a capture register can land up to 640 um from its pin and the repair then
buffers the long net. The fix is to place each capture register at its own
DOUT pin and to keep the repair off those nets. Every read capture path meets
at the slow corner (worst +1.155 ns, bank 10 bit 30), but the buffers' faults
cannot be tested while the macro is a black box.

The longest hop of scan chain 14 grew from 462 um to 611 um (from the second
hclk spare flop of AON cluster 7 to u_aon.u_ahb_regs.snap_hold[33]), and its
cause was not traced.

7. Trials in metal
------------------

``make r31-trials`` ran the trials in metal of release 3.0 on a copy of R5's
layout, from the working tree after commit 1565cb7. Its first run failed the
scan shift of the P3 trial: on the 3.1 layout a hold buffer sits between
u_root_sync and the next scan input, and the P3 edit moved that buffer onto
the spare flop's output, which broke chain 15. The trial edit script now
leaves a repeater that leads only to scan inputs on its net, and the second
run passed every trial::

    PASS: only Metal2 changed, on 2 nets
    PASS trial simulation
    PASS scan shift
    PASS reset X check
    PASS power-off simulation
    PASS the spare stage on sw_clk stalls the power-up, as expected
    PASS bit 0: ID reads 5f0f3001, 5f0f3001 expected
    ...
    PASS bit 7: ID reads 5f0fb101, 5f0fb101 expected
    PASS the ID check fails on an unswitched bit, as expected

The survey of the tie pairs switched all 77 pairs (the 69 spare gates of 54
SW clusters, 13 AON clusters and 2 dsp_clk groups, and the 8 revision bits)
on Metal2 alone.

8. Closing runs R9 and R10
--------------------------

Two closing runs of an earlier session (R7 from a clean clone of ab888f2,
R8 from one of 0db03f4) stopped with their machine while release 3.0's
sign-off ran, and their logs were lost, so no figure of this record is taken
from them. R9 was made from a clean clone of commit 0db03f4 on a new
machine, with an empty build folder, one whole sign-off run at a time; R10
is release 3.0's sign-off in the same clone. The commands, in this order,
with the layouts of 2.0, 2.1 and 3.0 built beside that of 3.1::

    make gds
    make eco-build
    make r20-build
    make r21-synth && make r21-build
    make r30-build
    make r31 SIGNOFF_ARGS=--record     # the 3.1 layout, sign-off and own checks
    make r31-release
    make r31-test
    make handoff
    make shelf-power SHELF_RESULTS=build/results/ihp-sg13g2/sorata_fft/r31 ID_SOURCE=build/r31/src/rtl/sfft_ahb_regs.sv
    make r31-trials
    make r31-drc-extra
    signoff run signoff/sorata_fft_r30.toml --record && make r30-own-checks     # R10
    make r30-release                                                             # R10

8.1 Layouts
'''''''''''

Every final DEF came out byte-identical to that of its release run. Each
layout took 3 to 7 minutes on the machine that they shared (1.0 from
synthesis in 2 min 47 s, 3.0's layout in 3 min 49 s).

=======  ================================================================  ======
Release  Final DEF, sha256, of R9                                          Equal
=======  ================================================================  ======
1.0      ec790156684e8c1559a9255c42172397176b911cdad544386c03f899410110d3  yes
1.1      4d76971b53ebc36be442c1af021154e95aff7e71df2ef12952b4e124e7b05250  yes
2.0      57a908a8d38663d1b8c159a233a093615dee69db6e523b660a42082ee5012283  yes
2.1      d01a2993ad2a17d6cb681f873e0acb77fdcafff1d5508d71036454ebc6e0afb5  yes
3.0      981723773451336338f91e089356cfc7e0c82560295526261ce8db426e111fff  yes
3.1      0bd978f74d9c4801b1384850c4343660a34c795fea87b098218bc95aa5dbf27d  yes
=======  ================================================================  ======

8.2 Sign-off of release 3.1
'''''''''''''''''''''''''''

``make r31 SIGNOFF_ARGS=--record`` ended with exit 0. The sign-off command's
last lines were::

    PASS  mutants      2 of 2 items passed, 3661 s
    PASS  ir           3 of 3 items passed, 3666 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sorata_fft_r31: 30 passed; not applicable: rebuilt, levels, faults, record

The figures written to runs/signoff.csv equal those of R5 (setup slack
+0.613 ns, hold slack +0.105 ns, 172.833 mW, 57,328 cells after synthesis),
so the file did not change. The control mutants that survive are 97 (the
reset flush term), 106 (bank 3's read gate hold), 107 and 112 (rx_samp's
beat_valid_q and busy); the first two are those of r31/bench.rst, section 5,
under 3.0's numbers 98 and 107, and tb/README.rst gives the reason of the
other two. Every own check passed: scan shift through the 16 chains (7,317 flops),
the reset X check, the power-off simulation at test_mode 0, the clock report
and the TopMetal2 spacing. The clock report read the extraction with 1,508 of
70,154 nets without parasitics, and the least SRAM clock advance was 0.941 ns
at the slow corner and 0.400 ns at the fast corner, both on bank 8, against
0.7 and 0.3 ns.

``make r31-release`` then ended::

    PASS  mutants      2 of 2 items passed, 2884 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sorata_fft_r31: 31 passed; not applicable: rebuilt, levels, faults

8.3 Patterns, hand-off and shelf power
''''''''''''''''''''''''''''''''''''''

``make r31-test`` ended with exit 0. The fault simulation took 998.7 s with
4 threads (366 s of it in the shift grading) on the machine shared with the
sign-off run, and its pattern set has the sha256 of R5's
(``3cf6ed24...``)::

    faultsim: 474910 faults (294536 collapsed), DT 453373 AU 7003 UD 698 (possibly detected 512)
              TI 9131 UU 4691 BL 14, test coverage 98.33%, fault coverage 95.47%, 1256 patterns
    test coverage 98.33 %, at least 98.0 % needed

Of the detected faults 465 are credited to the shift of a load. Against R5
(98.23%, before the shift grading) 489 AU faults move, 465 to DT and 24 to
UD. The patterns are 1,128 on dsp_clk, 126 on hclk and two
reset patterns, 629,505 cycles or 25.18 ms at 25 MHz, and 533,088 unload
bits are masked. The netlist pattern bench passed::

    parallel: 1256 patterns, 369930 output bits, 20064 scan_out bits, 8657064 unload bits;
              0 mismatches, 0 load errors, in 243.1 s
    serial:   chain test and 32 patterns, 231019 scan_out bits; 0 mismatches, in 7.3 s
    macro enables while scan_en is 1: 0 at 1, 0 unknown; while test_mode is 1: 0 at 1, 0 unknown

``make handoff`` ended with exit 0. It generated the patterns again from the
hand-off netlist, and its STIL view is byte-identical to the one that ``make
r31-test`` wrote; the view checks found 0 faults and the scan chain view
test failed, as it must, on a swapped view and on a rewired netlist. ``make
shelf-power`` gave the figures of R5, in mW at typ (slow beside): 0.349
(0.286) with VDD_SW off, 0.355 (0.291) polled, 0.250 (0.208) with dsp_clk
stopped and 4.065 (3.405) powered idle, against 0.50, 0.55, reported and 6.0.
``make test-power`` (TEST_POWER_LIMIT=172.833, the STIL view of ``make
r31-test``) drew the same eight patterns as in R5 and gave R5's figures to
the last digit, 31.467 mW in shift and 30.169 mW in capture at typ, with a
highest cycle of 41.329 mW, in 1,360 s; PASS test power.

8.4 Trials and extra rules
''''''''''''''''''''''''''

``make r31-trials`` ran the trials in metal of release 3.0 on a copy of R9's
3.1 layout and ended with exit 0, in 22 minutes: the P3 change touched only
Metal2 on 2 nets, and its trial simulation, scan shift, reset X check and
power-off simulation passed; the spare stage on sw_clk stalled the power-up,
as it must; each of the eight revision bits switched the ID as expected
(``5f0f3001`` to ``5f0fb101``), and an unswitched bit failed the ID check, as
it must; and 77 of 77 tie pairs switched on Metal2 alone.

``make r31-drc-extra`` ran sign-off's DRC group with the kit's extra rules on
R9's 3.1 layout, in 3,106 s::

    PASS  drc          3 of 3 items passed, 3106 s
            note: density was not checked

The group passes; the density rules and metal fill are not part of it.

8.5 Clock advance of the earlier releases
'''''''''''''''''''''''''''''''''''''''''

Every clock report before commit ab888f2 timed the tree without wires. The
report was run again with the extracted wires on R9's rebuilt layouts of the
earlier releases (``make clock-report`` with each release's results) and
passed on each; that of 3.0 is from R10's own checks. The least advance, in
ns, is given in the table, against 0.7 ns slow and 0.3 ns fast.

=======  ================  ================  ==========================
Release  Slow              Fast              Nets without parasitics
=======  ================  ================  ==========================
1.0      1.002 (table 0)   0.433 (table 0)   384 of 63,661
1.1      1.002 (table 0)   0.432 (table 0)   384 of 63,842
2.0      0.993 (table 1)   0.429 (table 1)   1,508 of 65,646
2.1      0.993 (table 1)   0.429 (table 1)   1,496 of 65,646
3.0      0.959 (table 2)   0.407 (table 0)   1,508 of 66,261
=======  ================  ================  ==========================

8.6 Sign-off of release 3.0 (R10)
'''''''''''''''''''''''''''''''''

R10 ran in R9's clone on the 3.0 layout rebuilt there (DEF 98172377...,
R3's). ``signoff run signoff/sorata_fft_r30.toml --record`` ended::

    PASS  ir           3 of 3 items passed, 2283 s
    PASS  mutants      2 of 2 items passed, 2354 s
    PASS  rtl          7 of 7 items passed, 2445 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sorata_fft_r30: 30 passed; not applicable: rebuilt, levels, faults, record

The figures equal R3's (setup slack +0.830 ns, hold slack +0.118 ns,
173.887 mW, 55,246 cells after synthesis), so runs/signoff.csv did not
change. ``make r30-own-checks`` then passed every check: scan shift through
16 chains (7,098 flops), the reset X check, the power-off simulation, the
clock report with the wires (table above) and the TopMetal2 spacing. The
control draw's survivors are 94, 98, 107 and 109: bank 8's BIST guard,
the reset flush term, bank 3's read gate hold and rx_samp's beat_valid_q,
the four that r30/bench.rst gives for release 3.0.

``make r30-release`` then ended::

    PASS  mutants      2 of 2 items passed, 1946 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sorata_fft_r30: 31 passed; not applicable: rebuilt, levels, faults

So release 3.0 is signed off again, with record and release, from the same
clean checkout as release 3.1.

9. Not run and open
-------------------

* The fault verdict check ran on release 3.0's final netlist (run A3), as
  the specification's plan asks. On release 3.1's final netlist it was
  started later with 100 faults of each kind and stopped unfinished, after
  95 of its 201 capture and undetected rows (runs/fft2k_release.rst,
  section 6).
* Each layout weakness's new figures (section 6) come from sessions that are
  not make targets, so make does not repeat them.
* The post-route repair's SRAM advance step (flow/r31/sram_advance.tcl)
  found no macro short of the advance on this layout, so its path that adds
  delay cells ran only in a trial session, never in a flow run.
* The control mutants 97 and 106 survive sign-off's own proof, with no
  reason shown by a committed check. The property checks and the port
  comparison that an earlier text of r31/bench.rst described for them were
  never committed, so that claim is withdrawn (r31/bench.rst, section 5).
* The kit's density rules and metal fill were not run (section 8.4).
