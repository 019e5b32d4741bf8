.. ---------------------------------------------------------------------------
.. fft2k_release.rst  Closing runs of Sorata-FFT-2K 1.0 and release 3.1
.. ---------------------------------------------------------------------------

T3 and R11: closing runs of Sorata-FFT-2K 1.0 and release 3.1
==============================================================

1. Runs
-------

T3 and R11 were made in one clean clone of commit 4bd59d0 with an empty
build folder, one whole sign-off run at a time. The clone was brought
forward to commit 19ff5f1 before R11's sign-off and to commit 8e0e7e1
before T3's patterns and sign-off. The commits between them change the 2K
design file's flow entry (f923799), CI's target list (19ff5f1), records and
the pending list (8e0e7e1), none of which the layouts read, and every stage
was redone or kept by the content of its inputs. The commits after 8e0e7e1
change records, proofs of the mutant survivors and the 2K test power target,
none of which the layouts, the sign-off or the patterns read. The commands,
in this order::

    make fft2k-synth && make fft2k-gds                 # T3 layout, at 4bd59d0
    make gds && make eco-build && make r20-build       # beside it
    make r21-synth r21-build && make r30-build && make r31-build
    make r31 SIGNOFF_ARGS=--record                     # R11, at 19ff5f1
    make fft2k-test                                    # T3, at 8e0e7e1
    make fft2k-handoff && make fft2k-trials && make fft2k-shelf-power
    make fft2k SIGNOFF_ARGS=--record                   # T3
    make r31-release                                   # R11, at 8e0e7e1
    make fft2k-drc-extra                               # beside R11's release run
    make fft2k-test-power                              # from 3e4c6c9, see section 5

A second ``make r31`` was started by mistake while ``make r31-build`` was
still running and was stopped within a minute, after it had synthesized
the 3.1 netlist again to the same bytes; the 3.1 layout had already taken
its netlist. ``make fft2k-shelf-power`` failed at its first try, because it
reads the hand-off's parasitics, and passed after ``make fft2k-handoff``.

2. Layouts
----------

Every final DEF of the full part came out byte-identical to that of its
release run, and the 2K part's to that of run T1. The digests are given in
the table.

=======  =========  ================================================================  ======
Part     Release    Final DEF, sha256                                                 Equal
=======  =========  ================================================================  ======
full     1.0        ec790156684e8c1559a9255c42172397176b911cdad544386c03f899410110d3  L5
full     1.1        4d76971b53ebc36be442c1af021154e95aff7e71df2ef12952b4e124e7b05250  E2
full     2.0        57a908a8d38663d1b8c159a233a093615dee69db6e523b660a42082ee5012283  R1
full     2.1        d01a2993ad2a17d6cb681f873e0acb77fdcafff1d5508d71036454ebc6e0afb5  R2
full     3.0        981723773451336338f91e089356cfc7e0c82560295526261ce8db426e111fff  R3
full     3.1        0bd978f74d9c4801b1384850c4343660a34c795fea87b098218bc95aa5dbf27d  R5
2K       1.0        3014c16f96e49910dba76c11c3eb4c3973dec76a270976dc5be5650257f969ab  T1
=======  =========  ================================================================  ======

3. Release 3.1 signed off again (R11)
-------------------------------------

``make r31 SIGNOFF_ARGS=--record`` ended SIGNOFF PASS with R9's figures
(setup +0.613 ns, hold +0.105 ns, 172.83 mW), and runs/signoff.csv did not
change. The last lines of the report were::

    PASS  ir           3 of 3 items passed, 5344 s
    PASS  drc          3 of 3 items passed, 5370 s
    PASS  mutants      2 of 2 items passed, 5468 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS sorata_fft_r31: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of ``make r31`` passed after it: scan shift, the reset X
check, the power-off simulation, the clock report with the extracted wires
(the least SRAM clock advance 0.941 ns slow at bank 8, as in R9) and
TopMetal2 spacing.

``make r31-release`` then ran the release bars on the same layout and ended
SIGNOFF PASS, as R9's release run did::

    PASS  mutants      2 of 2 items passed, 1896 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sorata_fft_r31: 31 passed; not applicable: rebuilt, levels, faults

4. Sorata-FFT-2K (T3)
---------------------

``make fft2k SIGNOFF_ARGS=--record`` synthesized the 2K netlist again (the
same bytes), kept every layout stage by the content of its inputs, and ran
the whole sign-off of signoff/sorata_fft_2k.toml. Every group passed but the
mutant group, which signoff/pending lists, so the verdict is SIGNOFF OPEN
and the part is not signed off. The figures equal T2's, and the run wrote
the 2K rows of runs/signoff.csv. The last lines of the report were::

    PASS  gatesim      24 of 24 items passed, 2745 s
    PASS  ir           3 of 3 items passed, 2963 s
    PASS  rtl          7 of 7 items passed, 2987 s
    OPEN  mutants      1 of 2 items passed, 3077 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_transform_cycles=3676 ... synth_cells=56524 die_area_um2=5.9794e+06 ...
             power_mw=143.05 period_ns=9.4354 setup_slack_ns=0.63141 hold_slack_ns=0.11587 ...
    SIGNOFF OPEN sorata_fft_2k (not signed off): 28 passed; open: mutants; ...

The survivors are those of T2 (runs/fft2k_first_pass.rst, section 5).
Committed proofs show that two of them change no output: ``make
fft2k-cmult-proof`` for the unit twiddle's low bit (9) and ``make
fft2k-slot-gate-proof`` for the slot gate held open (8), the second on an
assumption about the done pulses that it states. The proof for the
sequencer's gate (13, ``make fft2k-seq-gate-proof``) fails on a sequence of
the sequencer alone that was not shown to be reachable in the whole part,
and the two registers without a reset (4, 29) have no shown reason
(fft2k/bench.rst, section 6). A trial of the mutant group alone with the
sign-off's patience raised from 3 to 10 gave the same 25 of 30, so more
time for the tools does not decide the survivors.
``make fft2k-release`` was not run, because the release bars fail on any
open row, and the mutant row is open.

Every own check of ``make fft2k`` passed after the sign-off
(``make fft2k-checks``): scan shift through the 16 chains, the reset X check,
the power-off simulation with the 2K workload and the clamp test bits at
test_mode 0, the clock report with the extracted wires (the least SRAM clock
advance 1.108 ns slow at bank 1 and 0.475 ns fast at bank 9, as in T1),
TopMetal2 spacing, the floorplan check (die 5,979,377 um2, channels 135.6 um,
51.4% at placement, 1.60:1), the read capture check (864 DOUT pins, 480
register loads, no other load) and its bad run, which fails on the buffer
that it adds, the spare check (54 SW and 13 AON clusters) and the region
check (0 faults). ``make fft2k`` ended with exit 0, since the open mutant
row does not fail the sign-off run.

5. Patterns, hand-off and power of T3
-------------------------------------

``make fft2k-test`` gave the figures of run H2 on the same final netlist
(sha256 842cf6ad...): 98.37% test coverage, 95.45% fault coverage, 1,098
patterns after a chain test of 986 cycles, 21.67 ms at 25 MHz. Its STIL view
equals that of the verdict check's own run of the fault simulation, apart
from the netlist's path on its Source line. The netlist pattern bench
compared every pattern in parallel and 32 serially::

    compared bits: 323320 outputs, 17536 scan_out, 7455470 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS
    compared bits: 9440 outputs, 227381 scan_out, 0 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS

``make fft2k-handoff`` wrote every view and checked them with 0 faults, and
its STIL view equals that of ``make fft2k-test`` (sha256 d3c1a351...).
``make fft2k-trials`` passed every trial in metal: the P3 change on Metal2
alone, on 2 nets, each of the eight revision bits flipping its bit of the
revision field 0x10, and 77 of 77 tie pairs switching on Metal2. ``make
fft2k-shelf-power`` gave the figures of run H2, in mW at typ, listed in the
table.

=============================================  ===========  ==========
State at typ                                   2K (T3)      Target
=============================================  ===========  ==========
VDD_SW off, bus idle, dsp_clk running          0.383        0.50
VDD_SW off, STATUS read every 16 hclk          0.392        0.55
VDD_SW off, dsp_clk stopped                    0.292        reported
SW powered, transform disabled                 4.380        6.0
=============================================  ===========  ==========

``make fft2k-drc-extra`` ran the kit's extra DRC rules on T3's GDS and
passed (``PASS drc 3 of 3 items passed, 2716 s``), with the density rules
left out as for every release.

``make fft2k-test-power``, run from commit 3e4c6c9's checkout on this
clone's build folder (the target of commit 8e0e7e1 could not read the peak
window's power from the report, which commit d11bac6 mended), simulated
eight patterns serially and held the averages to T3's peak window power,
143.05 mW::

    corner           kind     cycles       AON        SW     total
    typ_1p20V_25C    shift      5405     1.282    29.061    30.343
    typ_1p20V_25C    capture       8     0.857    24.879    25.736
    Limit: peak window sign-off power 143.050 mW, held by the averages at every corner.
    PASS test power

The highest single cycle measured is 41.7 mW in shift, the figures of run
H2.

6. Fault verdict checks
-----------------------

The stratified verdict check, 100 faults of each kind as in run A3, was
started on both final netlists and finished on neither, because each
capture or undetected fault runs every pattern serially and took five to ten
minutes a row on the shared machine.

* Release 3.1 (R9's final netlist and fault list, in R9's clone): its 300
  faults were drawn with seed 1, the chain test's 301 simulations ran, and
  95 of its 201 capture and undetected rows ran in 4 h 43 min. It was
  stopped at 09:43 to leave the cores to the closing runs.
* Sorata-FFT-2K (T1's final netlist, sha256 842cf6ad..., which is T3's): a
  first run of the test and hand-off work ran its chain test and 17 rows,
  and a second, whose fault simulation repeated the pattern set exactly (its
  STIL view equal but for the Source line), ran its chain test and 29 of its
  201 rows before it was stopped at 09:22 for the same reason. A first
  attempt of the second ran with six simulations side by side and failed at
  once, since the check allows at most four.

No verdict of either fault list is reported, and both stay open.

7. Not run and open
-------------------

* The 2K part is not signed off: its mutant group stays open (section 4).
* ``make fft2k-release`` was not run (section 4).
* The fault verdict checks of release 3.1 and of the 2K part did not finish
  (section 6).
* The kit's density rules and metal fill were not run, as for every
  release.
* Release 3.1's patterns were not made again in this clone (R9 made them).
