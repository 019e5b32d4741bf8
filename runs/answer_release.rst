.. ---------------------------------------------------------------------------
.. answer_release.rst  Answer mend of release 3.1 and Sorata-FFT-2K 1.0
.. ---------------------------------------------------------------------------

R14 to R16 and T8 to T10: release 3.1 and Sorata-FFT-2K 1.0 with the answer mend
=================================================================================

1. Fault and mend
-----------------

After a dsp_rst_n release in ON the stream stop's reset synchronizer lets
``gate_rst_n`` rise at the second dsp_clk edge, the root gate's enable rises
at the fourth and the clamps open at the fifth, all without the hclk side.
``data_open_sync`` shows data_open as sampled two hclk edges before, so a
POWER.ON = 0 whose edge leaves ON shortly after the fifth edge saw the
clamps closed. With the handshake mend ``root_cancel`` then cleared the root
gate's synchronizer at once, under open handshake clamps, and ``open_cancel``
cleared the open level's synchronizer, which closes the clamp flops only on
the next dsp_clk edges. With dsp_clk running, ``sw_clock_handshake`` failed
at the next edge. With dsp_clk stopped after the fifth edge, DOWN went to
WAIT_OFF on the stale samples, pwr_req fell, and the clamps stayed open
until the stop timeout or a restart of dsp_clk, which then sampled the
handshakes with the gate closed.

``r31/answer.patch``, applied after ``r31/handshake.patch``, adds two hclk
flops to ``sfft_power_seq`` (``open_check``). They hold ``root_open`` on the
edge that leaves ON with data_open_sync at 0 and on the next two, so that
the request falls, and DOWN is left, only on a sample of the clamps taken
after ON was left. A clamp seen open in it holds DOWN through stop_pending
until it closes on dsp_clk edges, or until the stop timeout closes it with
dsp_clk stopped. A fault ends the check. A second synchronizer
(``u_hs_open_sync``) brings hs_open to hclk beside data_open, and the
sequencer counts the stop open while either shows 1, so that a handshake
clamp left open alone, where open_cancel's clear meets a dsp_clk edge and
the two clamp flops resolve apart, is seen too. That was the weakness that
the record of the handshake mend left open (runs/handshake_release.rst,
section 7).

Two earlier forms were dropped. The first kept the sequencer's own clock
gate open while the check counted; the bench's ``fault`` run failed on
``sequencer_holds`` (a fault entered from ON left the check's flops to be
cleared in OFF with the gate closed), and its patch did not apply to the
3.0 RTL of ``make r31-equivalence-30``. The fault term replaced it. The
second ORed hs_open and data_open ahead of ``u_data_open_sync``, against
the specification's rule (section 'Crossings') and sign-off's synchroniser
scheme, which take exactly one flop of the other clock into each first
stage; its netlist was laid out once in the working build (R14, T8, T9)
and not signed off.

2. Runs
-------

R14, T8, T9 and R16 were made in the working build, R15 and T10 in one
clean clone with an empty build folder (``/var/cache/sorata/c38``), which
followed main up to commit b90507d. The table gives each run.

=====  ==========================================  ============================================================
Run    What                                        Result
=====  ==========================================  ============================================================
R14    3.1 layout of the first form of the mend    routed; +0.522 ns setup in the flow's own extraction; not
       (the OR ahead of u_data_open_sync, before   signed off, since the form was replaced
       the fault term), working build
T8     2K layout of the same netlist, working      stopped at global routing: one track over capacity on one
       build                                       gcell edge at (2361.6, 936.0) um (section 3)
T9     T8's netlist with the channel-mouth skirt   global routing with no overflow, detailed routing with 0
       (commit 3960a20), working build             violations; not signed off
R15    3.1 layout and sign-off of b90507d, clone   first start stopped after global placement on the supply
                                                   check, second start at global routing; the third is
                                                   release 3.1's layout, SIGNOFF PASS with --record and with
                                                   --release
R16    3.1 trials of the hresetn tree, working     without the reset step: stopped at global routing on a
       build                                       destroyed net; with it: routed, +0.503 ns in the flow's own
                                                   extraction
T10    2K layout and sign-off of b90507d, clone    every group passes but the mutant group, on its pending row
                                                   (section 5)
=====  ==========================================  ============================================================

The first start of the clone stopped its 2K layout at global routing with
one track over capacity, at a commit before the skirt, and was not used.
The commands of the clone's last start, in order, all at b90507d::

    make build/results/ihp-sg13g2/sorata_fft/base/6_final.def          # release 1.0
    make r31-synth; make r31-build; make fft2k-synth; make fft2k-gds    # R15, T10
    make r31-picture; make fft2k-picture
    make r31-test; make handoff; make shelf-power (3.1 variables)       # R15
    make fft2k-test; make fft2k-handoff; make fft2k-shelf-power         # T10
    signoff run signoff/sorata_fft_2k.toml --record; make fft2k-checks  # T10
    signoff run signoff/sorata_fft_r31.toml --record; make r31-own-checks   # R15
    make r31-release                                                    # R15
    make r31-trials; make r31-equivalence-30; make r31-drc-extra
    make fft2k-trials; make fft2k-equivalence; make fft2k-drc-extra
    make fft2k-seq-gate-proof; make fft2k-side-by-side
    make test-power (TEST_POWER_LIMIT=173.816); make fft2k-test-power

The sign-off lines are those of ``make r31`` and ``make fft2k`` after their
layout steps, run alone so that the layouts that the side runs read were not
made again. The two targets that make the source trees again ran after the
sign-off runs, which read those trees. Release 1.0's layout rebuilt with
the DEF of every earlier run (sha256 ec790156...).

3. Layouts
----------

T8, the first 2K layout of the mended netlist, stopped at global routing
with one track over capacity at (2361.6, 936.0) um, beside the corner of
bank 7 at the mouth of channel 1 east. Logic that the mouth's density cap
had pushed out of the mouth gathered at the bank's corner and ran its wires
along the bank's edge (bank 7's address, read and write data nets). Commit
3960a20 lets each mouth's cap reach a 30 um skirt beyond its channel
(FP_MOUTH_SKIRT), and T9 routed the same netlist with no overflow and 0
violations.

R15's first start stopped after global placement: the flow's supply check
refused to move the frozen ``scan_en_top_0_0`` from VDD_SW to
the strip's VDD_AON rails. The two flops of ``u_hs_open_sync`` made 385 AON
scan loads, the scan_en trees ended in nine tops, and the level that joins
them, which release 3.1 had never needed, was placed among the AON tops in
the strip. Commit 0158a79 builds that level in the AON strip on VDD_AON;
earlier layouts end in eight tops and build no such level, and the 2K
netlist (384 AON loads) neither.

R15's second start reached global routing with setup at -0.142 ns and one
track over capacity at (1476, 828) um. Its netlist drove 308 RESET_B pins
of the AHB registers from hresetn through two inv_1 cells, because
synthesis shared hresetn's inverse with the fault flop's data. The flow
grew the hresetn tree on the port's net, which had one load left, and
repair then made the real reset net a chain of 26 levels. R16's first trial,
without a change, reached 15 levels after the clock tree and stopped at
global routing on a net that repair had destroyed. Commit b90507d moves
every load of hresetn's polarity onto the port's net where synthesis feeds
the AON resets through cells of its own, removes the cells left without a
load and grows the tree there. R16's second trial moved 308 loads, removed
15 cells and kept 1; its hresetn tree had 4 levels, global routing no
overflow, and the layout ended at +0.503 ns in the flow's own extraction.
R15's third start is that layout in the clone. The 2K DEF was the same
before and after the step (765a7810...), since the 2K netlist's hresetn net
reaches its registers itself.

=======  =========  ================================================================
Part     Release    Final DEF, sha256
=======  =========  ================================================================
full     1.0        ec790156684e8c1559a9255c42172397176b911cdad544386c03f899410110d3
full     3.1, R15   b6ff3e5280d8f5d545e12569392948b5de92799c31ee6ddaaf864f1129fa6443
2K       1.0, T10   765a781012cb7dcb6d4081f8de8bcfcf199cdf51a6e8e3d690bce42d6262107d
=======  =========  ================================================================

The figures of both layouts beside those before the answer mend are given
in the table. Instances are those of the final netlist, macros aside.

================================  ==============  ==============  ==============  ==============
Figure                            3.1, R13        3.1, R15        2K, T7          2K, T10
================================  ==============  ==============  ==============  ==============
cells after synthesis (sign-off)  57,787          57,330          56,676          56,565
instances in the final netlist    68,151          68,363          67,131          67,258
setup slack, func, slow           +0.420 ns       +0.359 ns       +0.699 ns       +0.620 ns
hold slack                        +0.094 ns       +0.065 ns       +0.104 ns       +0.070 ns
setup slack, shift, slow          +2.751 ns       +2.346 ns       +3.083 ns       +2.545 ns
peak window power                 173.84 mW       173.82 mW       142.90 mW       142.75 mW
IR drop VDD_SW, VDD_AON, VSS      0.93, 0.05,     0.89, 0.06,     0.66, 0.06,     0.65, 0.05,
                                  1.10%           1.06%           0.78%           0.78%
utilization                       52.8%           52.8%           52.1%           52.2%
die                               8.89 mm2        8.89 mm2        5.981 mm2       5.981 mm2
port register spread, dsp_clk     0.319 ns        0.158, 0.172    0.162 ns        0.226, 0.292
================================  ==============  ==============  ==============  ==============

For R15 and T10 the port register spread is given in func and in shift,
whose limit is 1.2 ns; sign-off's figure port_skew_ns is the larger. The
worst port register of R15 in func is the stream stop's ``hs_open`` flop
(2.956 ns against a mean of 3.114 ns), and of T10 its ``data_open`` flop
(2.568 ns against 2.794 ns).

4. Release 3.1 (R15)
--------------------

The sign-off of ``make r31`` with ``--record`` ended SIGNOFF PASS and wrote
R15's figures into runs/signoff.csv. The last lines of the report were::

    PASS  rtl          7 of 7 items passed, 1778 s
    PASS  mutants      2 of 2 items passed, 2316 s
    PASS  ir           3 of 3 items passed, 2344 s
    figures: ... synth_cells=57330 ... power_mw=173.82 period_ns=9.4354 setup_slack_ns=0.35911 hold_slack_ns=0.064599 ...
    SIGNOFF PASS sorata_fft_r31: 30 passed; not applicable: rebuilt, levels, faults, record

The crossings group passed 22 of 22 items with the new synchronizer. The
mutant draws catch 26 of 30 in "all" (86.7%, bar 85%) and 16 of 20 in
"control" (80%, bar 70%), with survivors 4, 9, 13 and 29, and 98, 106, 107
and 112. The bench runs took 71 s together, against 58 s on R13, the rise
being the answer part of the sequencer check. Every own check of ``make
r31`` passed after it: scan shift, the reset X check, the power-off
simulation, the clock report with the extracted wires (the least SRAM clock
advance 0.935 ns slow and 0.410 ns fast, both at bank 6) and TopMetal2
spacing.

The read capture check of the 2K part, run by hand on R15's final netlist
with the 1024-word macros, finds 22 DOUT pins behind a buffer: 19 of bank
4, one each of banks 6 and 10 and of twiddle table 0, against two on R13.
The check is not part of 3.1's sign-off or own checks, and the buffers were
not traced.

``make r31-release`` ran the release bars on R15's layout in the clone and
ended SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 1958 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sorata_fft_r31: 31 passed; not applicable: rebuilt, levels, faults

``make r31-equivalence-30`` proved release 3.0's RTL with the three mends
equal to the 3.1 netlist in its settled mode (EQUIVALENT, exit 0).

5. Sorata-FFT-2K (T10)
----------------------

The whole sign-off of signoff/sorata_fft_2k.toml with ``--record`` ran on
T10's layout and wrote the 2K rows of runs/signoff.csv. Every group passed
but the mutant group, which failed on one item: sign-off proved mutant 9
equivalent again, the draw caught 26 of 30 in "all" (86.7%, 2 proved
equivalent) and 16 of 20 in "control" (80%), and the pending row of the 2K
mutants held nothing::

    PASS  crossings    22 of 22 items passed, 773 s
    PASS  bench        16 of 16 items passed, 1690 s
    FAIL  mutants      2 of 3 items passed, 2508 s
            fail pending/*: nothing fails under the pending row sorata_fft_2k:mutants: remove the row
    PASS  ir           3 of 3 items passed, 2560 s
    figures: ... synth_cells=56565 die_area_um2=5.9812e+06 ... power_mw=142.75 ... setup_slack_ns=0.61993 hold_slack_ns=0.069734 ...
    SIGNOFF FAIL sorata_fft_2k (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

CI's sign-off subset at b90507d also proved mutant 9 and failed on the row.
A run of the mutant group alone on the same sources (``signoff run
signoff/sorata_fft_2k.toml --only mutants``, own output folder) left it a
survivor, 25 of 30, and ended SIGNOFF PARTIAL with the group open. Its
proof files, run by hand with the proof's own command, took 18.0 s of CPU
on a lightly loaded machine and 19.5 s beside a running mutant group, and
sign-off runs the proof under a CPU limit of 20 s (``prlimit --cpu=20`` in
its command file). The limit was 20 s at patience 3 and in a run with
patience 6 in the clone's copy of the configuration (not committed), where
the proof's log was empty. Whether the proof ends therefore depends on the
load of the machine, and with the row the whole sign-off fails whenever it
ends, without the row whenever it does not. The row now starts with
'tool:' and says so; ``make fft2k-cmult-proof`` stands in for the proof, and
CI's 2K part runs sign-off's groups of the sources without the mutant group
(``make fft2k-signoff-sources``) and the multiplier proof beside them. The
part is not signed off.

Every own check of ``make fft2k`` passed after the sign-off: scan shift,
the reset X check, the power-off simulation, the clock report with the
extracted wires (the least SRAM clock advance 1.107 ns slow at bank 2 and
0.466 ns fast at bank 9), TopMetal2 spacing, the floorplan check (die
5,981,239 um2, channels 135.6 um), the read capture check (864 DOUT pins,
480 register loads, no other load) and its bad run, which fails on the
buffer that it adds, the spare check (54 SW and 13 AON clusters) and the
region check.

6. Patterns, hand-off, power and trials
---------------------------------------

6.1 Release 3.1
~~~~~~~~~~~~~~~

``make r31-test`` ran the fault simulation on R15's final netlist (sha256
6ceb4d1f..., 68,363 instances and 15 macros, 7,322 flops on 16 chains):
98.38% test coverage (95.50% fault coverage), 1,145 patterns after the
chain test, 574,005 cycles or 22.96 ms at 25 MHz. The netlist pattern bench
compared every pattern in parallel and 32 serially::

    compared bits: 337185 outputs, 18288 scan_out, 7902538 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS
    compared bits: 9440 outputs, 230086 scan_out, 0 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS

=============================================  ===============  ===============
Figure                                         R13              R15
=============================================  ===============  ===============
faults, uncollapsed (collapsed)                471,782          472,592
                                               (293,901)        (294,033)
detected (DT), of which in a load's shift      450,687, 489     451,335, 458
ATPG-untestable (AU)                           6,535            6,736
undetected (UD), of which possibly detected    704, 521         711, 515
tied (TI), unused (UU), blocked (BL)           9,131, 4,711,    9,131, 4,665,
                                               14               14
test coverage                                  98.42%           98.38%
fault coverage                                 95.53%           95.50%
patterns after the chain test                  1,287            1,145
tester time at 25 MHz                          25.80 ms         22.96 ms
masked unload bits                             552,064          481,152
=============================================  ===============  ===============

``make handoff`` wrote every view and checked them with 0 faults, and its
STIL view is byte-identical to that of ``make r31-test`` (sha256
d7fed16b...). ``make shelf-power`` gave the figures in the table, in mW at
typ (slow beside).

=============================================  ===============  ===============  ==========
State                                          R13              R15              Target
=============================================  ===============  ===============  ==========
VDD_SW off, bus idle, dsp_clk running          0.403 (0.331)    0.386 (0.315)    0.50
VDD_SW off, STATUS read every 16 hclk          0.412 (0.338)    0.393 (0.321)    0.55
VDD_SW off, dsp_clk stopped                    0.300 (0.249)    0.283 (0.234)    reported
SW powered, transform disabled                 4.190 (3.507)    4.492 (3.739)    6.0
=============================================  ===============  ===============  ==========

The rise of 0.30 mW with SW powered and the fall of about 0.02 mW with SW
off were not broken down.

``make test-power`` (TEST_POWER_LIMIT=173.816, R15's peak window power, and
the STIL view of ``make r31-test``) simulated eight patterns serially::

    corner           kind     cycles       AON        SW     total
    typ_1p20V_25C    shift      5493     1.202    30.650    31.852
    typ_1p20V_25C    capture       8     0.984    27.924    28.909
    Limit: peak window sign-off power 173.816 mW, held by the averages at every corner.
    PASS test power

The highest single cycle is 43.3 mW in shift. ``make r31-trials`` passed
every trial in metal on a copy of R15's layout: the P3 change on Metal2
alone on 2 nets, each of the eight revision bits flipping its bit of the
ID, the wrong-ID run failing as it must, and 77 of 77 tie pairs switching
on Metal2. ``make r31-drc-extra`` ran the kit's extra DRC rules on R15's
GDS and passed (``PASS drc 3 of 3 items passed, 4194 s``, on a machine
loaded with the other runs), with the density rules left out as for every
release.

6.2 Sorata-FFT-2K
~~~~~~~~~~~~~~~~~

``make fft2k-test`` ran the fault simulation on T10's final netlist
(67,258 instances and 15 macros, 7,216 flops on 16 chains): 98.33% test
coverage (95.44% fault coverage), 1,261 patterns after the chain test,
621,893 cycles or 24.88 ms at 25 MHz. The netlist pattern bench compared
every pattern in parallel and 32 serially::

    compared bits: 371405 outputs, 20144 scan_out, 8558160 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS
    compared bits: 9440 outputs, 227600 scan_out, 0 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS

=============================================  ===============  ===============
Figure                                         T7               T10
=============================================  ===============  ===============
faults, uncollapsed (collapsed)                464,328          465,510
                                               (288,906)        (289,751)
detected (DT), of which in a load's shift      443,422, 500     444,280, 476
ATPG-untestable (AU)                           6,543            6,763
undetected (UD), of which possibly detected    676, 549         768, 551
tied (TI), unused (UU), blocked (BL)           9,044, 4,625,    9,044, 4,637,
                                               18               18
test coverage                                  98.40%           98.33%
fault coverage                                 95.50%           95.44%
patterns after the chain test                  1,340            1,261
tester time at 25 MHz                          26.43 ms         24.88 ms
masked unload bits                             571,584          541,216
=============================================  ===============  ===============

``make fft2k-handoff`` wrote every view and checked them with 0 faults, and
its STIL view equals that of ``make fft2k-test`` (sha256 81867803...).
``make fft2k-equivalence`` proved the placed 2K netlist equal to the 2K RTL
(EQUIVALENT, exit 0), and ``make fft2k-seq-gate-proof`` passed with 24
flops, its bad run failing at step 7. ``make fft2k-side-by-side`` gave
3,072 rx_tone and 2,560 tx_samp beats and 153 register reads equal to
release 3.1's over 93,780 dsp_clk cycles. ``make fft2k-shelf-power`` gave
the figures in the table, in mW at typ (slow beside).

=============================================  ===============  ===============  ==========
State                                          T7               T10              Target
=============================================  ===============  ===============  ==========
VDD_SW off, bus idle, dsp_clk running          0.356 (0.289)    0.327 (0.267)    0.50
VDD_SW off, STATUS read every 16 hclk          0.364 (0.296)    0.335 (0.273)    0.55
VDD_SW off, dsp_clk stopped                    0.263 (0.216)    0.231 (0.191)    reported
SW powered, transform disabled                 4.298 (3.574)    4.263 (3.541)    6.0
=============================================  ===============  ===============  ==========

``make fft2k-test-power`` held eight patterns, simulated serially, to T10's
peak window power, which it read from runs/signoff.csv::

    corner           kind     cycles       AON        SW     total
    typ_1p20V_25C    shift      5405     1.171    28.908    30.080
    typ_1p20V_25C    capture       8     0.870    30.789    31.658
    Limit: peak window sign-off power 142.750 mW, held by the averages at every corner.
    PASS test power

The highest single cycle is 40.4 mW in shift. ``make fft2k-trials`` passed
every trial in metal on a copy of T10's layout (77 of 77 tie pairs, the P3
change on Metal2 alone on 2 nets, the revision bits, and the wrong-ID run
failing as it must). ``make fft2k-drc-extra`` ran the kit's extra DRC rules
on T10's GDS and passed (``PASS drc 3 of 3 items passed, 4102 s``).

7. What failed or went unchecked
--------------------------------

* T8 stopped at global routing, the clone's first start at global routing
  of its 2K layout, and R15's first two starts after global placement and
  at global routing; R14, T9 and R16 are trials of the working build and
  are not signed off (sections 2 and 3).
* The 2K part is not signed off. Sign-off's proof of mutant 9 is cut by its
  own CPU limit in some runs and not in others (section 5), so its mutant
  figure is 26 or 25 of 30; survivors 4 and 29 have no shown reason, and no
  better test was added. CI leaves the 2K mutant group out for that reason.
* 22 read data pins of R15 are buffered, against 2 on R13, and were not
  traced (section 4).
* A dsp_rst_n of the shortest length closes the clamps for about 123 ns
  (8 dsp_clk cycles in reset and 5 after the release). With hclk slower
  than about 8 MHz no hclk edge may fall in that time, so ON can be left on
  ``data_open_sync`` = 1 sampled before the reset. Neither the open check
  nor open_cancel then starts, and a request that crossed before ON was
  left could open the clamps after DOWN was left on a later sample of 0.
  This follows from reasoning on the RTL; no test drives it, and the rated
  hclk of 50 MHz cannot reach it.
* The 3.1 bench runs take 71 s and the 2K runs 50 s together, against
  sign-off's guide of 40 s.
* The fault verdict checks were not run on R15's or T10's netlist. Density
  rules and metal fill were not run.
* The runs were not repeated from a checkout of the last commit.
