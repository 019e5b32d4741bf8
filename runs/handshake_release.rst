.. ---------------------------------------------------------------------------
.. handshake_release.rst  Handshake mend of release 3.1 and Sorata-FFT-2K 1.0
.. ---------------------------------------------------------------------------

R13 and T5 to T7: release 3.1 and Sorata-FFT-2K 1.0 with the handshake mend
============================================================================

1. Fault and mend
-----------------

A dsp_rst_n alone in ON clears the root gate's enable (through the D of
``u_aon.u_root_sync``) and the stream stop's data_open (asynchronously),
while the sequencer keeps both requests raised. At the release the stream
stop's reset synchronizer lets ``gate_rst_n`` rise at the second dsp_clk
edge, and at the third the first stages of ``u_root_sync`` and of the stream
stop's ``u_open_sync`` take the requests again. The hclk side sees neither.
With dsp_clk stopped after the third edge, a POWER.ON = 0 saw the gate's
enable and data_open at 0, so the sequencer passed DOWN and WAIT_OFF, counted
the gate closed and reached OFF, and no stop timeout ran. When dsp_clk ran
again, the held requests reached the gate and the clamps: sw_clk had edges
in OFF and the clamps opened. With the stop after the fourth edge, the
handshake clamps opened for one cycle in DOWN. Both parts share the sources
of the fault.

``r31/handshake.patch``, applied after ``r31/mend.patch``, adds two hclk flops
to ``sfft_power_seq``. ``root_cancel`` is set when root_open falls while
root_on_sync is 0 and clears ``u_root_sync``; ``open_cancel`` is set when ON
is left while data_open_sync is 0 and clears ``u_open_sync``
(``sfft_aon``, ``sfft_stream_gate``). Each holds until its request rises
again. A request whose answer is seen is withdrawn through its synchronizer
as before, so the times of a power-down, of hresetn and of dsp_rst_n do not
change: the dsp_rst_n stop check reads the same STATUS sequence with and
without the patch, and every bench run of both parts passes with it.

A first form of the mend held ON until the stream stop's answer was seen
and let the request of the root gate count as answered only while its
answer was seen. It failed the bench's ``fault`` run on both parts: a
power-down during dsp_rst_n, with dsp_clk running, dropped pwr_req at the
66th hclk edge, where release 3.0's rule allows 9, because the answer never
comes while dsp_rst_n is held. It was not kept.

The bench's dsp_rst_n stop part of the sequencer check (r31/bench.rst,
sections 4 and 5) stops dsp_clk after each of the first six edges after the
release, writes POWER.ON = 0 while it is stopped and starts it again in OFF,
in DOWN and in WAIT_OFF. Without the patch it fails on both parts at stop
edges 3 and 4: the port check sees a clamp open again after ON, and the RTL
assertions ``sw_clock_stopped`` and ``sw_clock_handshake`` fail. ``make
r31-handshake-bad`` and ``make fft2k-handshake-bad``, now in CI, need those
three lines; the first on the 3.1 RTL was::

    ERROR 182876.950 ns [sequencer] dsp_rst_n stop check, point 6, dsp_clk stopped after its edge 3
          after dsp_rst_n, started again in OFF after the last read: a stream port opened again at
          182877.0 ns after the sequencer left ON (ready 0/0, valid 0/0, data xxxx.../xxxx...)

With the patch ``make r31-sequencer``, ``make fft2k-sequencer``, ``make
r31-bench`` and ``make fft2k-bench`` pass (twelve runs each), ``make
r31-sequencer-bad`` and ``make fft2k-sequencer-bad`` still fail as they
must, ``make r31-equivalence-30`` proves the 3.1 netlist equal to the 3.0 RTL
with the 3.1 ID and both mends (EQUIVALENT), and ``make fft2k-seq-gate-proof``
passes with its 21 flops.

2. Runs
-------

The runs were made in one clean clone with an empty build folder, which
followed main from commit 0a05215 to fef3bf9 as the runs below asked for
changes. The commands, in order, with the commit the clone stood at::

    make r31-synth; make r31-build; make fft2k-synth; make fft2k-gds    # 0a05215, T5
    make build/results/ihp-sg13g2/sorata_fft/base/6_final.def           # 0a05215, release 1.0
    make r31-build; make fft2k-gds                                      # fcca049, R13 and a 2K layout
    make r31-test; make handoff; make shelf-power (3.1 variables)       # fcca049 and 58e3787, R13
    signoff run signoff/sorata_fft_r31.toml --record; make r31-own-checks   # 58e3787, R13
    make fft2k-gds                                                      # d902c7a, T7
    make fft2k-test; make fft2k-handoff; make fft2k-shelf-power          # d902c7a and 19d5560
    make fft2k-equivalence; make fft2k-seq-gate-proof                   # 19d5560
    make r31-trials; make r31-drc-extra; make test-power (R13's power)  # 19d5560
    signoff run signoff/sorata_fft_2k.toml --record                     # 19d5560, T7
    make fft2k-checks; make r31-release; make fft2k-release             # fef3bf9
    make fft2k-trials; make fft2k-test-power; make fft2k-drc-extra      # fef3bf9, T7

The sign-off lines are those of ``make r31`` and ``make fft2k`` after their
layout steps, run alone so that the layouts that the side runs read were not
made again. Release 1.0's layout target removes every variant of the full
part's results, so the first 3.1 layout was lost and made again at fcca049;
no file that 3.1's synthesis or layout reads changed between 0a05215 and
19d5560 but ``flow/r31/detail_place_start.tcl`` and ``flow/r31/config.mk``,
whose change keeps the count of the rib mouths' caps. The 2K layout of
fcca049 was signed off once at 01:52 and failed its crossings group
(section 3); its side runs were stopped, and T7 replaces it.

3. Layouts
----------

T5, the first 2K layout of the mended netlist, stopped at global routing:
one gcell edge at (720, 943) um, the mouth of channel 1 west, kept one track
over its capacity after the repair's incremental routes, where the router's
tightest area (117%) also lay. The flank's north-south wires cross the
channel's wires into the field there. Commit fcca049 caps the cell density
at 35% on the field's side of each channel's mouth, 100 um deep, in global
placement, and removes the caps before legalization, as release 3.1 does at
its rib mouths. T6, a trial of that in the working build, routed globally
with no overflow and +0.123 ns setup after the repair at global routing; it
was stopped in detailed routing, since the clone made the same layout.

The 2K sign-off of that layout failed its crossings group on two counts.
The new cancel flops were unlisted reset crossings (commit 58e3787 lists
them for both parts), and scan chain 9 ended on ``u_sw.u_reset_sync.meta``,
the first stage of the SW reset synchronizer, which fed scan_out[9] as well
as its second stage. Release 3.0's stitch takes a flop as a first stage when
its data comes from the other clock or an asynchronous input, or is
constant with an asynchronous reset, and the constant net shared with the
macros' delay pins was not taken as constant. Commit d902c7a runs the 3.0
stitch with one more test, the register name ``meta``, which only
``sfft_sync`` and ``sfft_reset_sync`` use. With the chains stitched anew the
repair after the clock tree, which had no setup violation to mend, removed
1,127 buffers and left an instance pin on a net that it had destroyed, and
the region pass after it stopped; the 2K flow now keeps repair's buffers
(SKIP_BUFFER_REMOVAL). T7 is that layout: global routing with no overflow
and +0.385 ns setup, chain 9 ending on the second stage
``u_sw.u_reset_sync.held``.

=======  =========  ================================================================
Part     Release    Final DEF, sha256
=======  =========  ================================================================
full     1.0        ec790156684e8c1559a9255c42172397176b911cdad544386c03f899410110d3
full     3.1, R13   7c0431e416ec651b11f21c5f29f24f65c7e211b2c519e8408d2b8e2c6f7163e5
2K       1.0, T7    6421d758ba8014bd3c36abc812f1223f94ea1351df20deb12e9b479ea44ea23d
=======  =========  ================================================================

The figures of both layouts beside those before the handshake mend are
given in the table. Instances are those of the final netlist, macros aside.

================================  ==============  ==============  ==============  ==============
Figure                            3.1, R12        3.1, R13        2K, T4          2K, T7
================================  ==============  ==============  ==============  ==============
cells after synthesis (sign-off)  57,357          57,787          56,404          56,676
instances in the final netlist    67,849          68,151          66,603          67,131
setup slack, func, slow           +0.774 ns       +0.420 ns       +0.600 ns       +0.699 ns
hold slack                        +0.095 ns       +0.094 ns       +0.097 ns       +0.104 ns
setup slack, shift, slow          +2.082 ns       +2.751 ns       +3.121 ns       +3.083 ns
peak window power                 172.92 mW       173.84 mW       144.12 mW       142.90 mW
IR drop VDD_SW, VDD_AON, VSS      0.92, 0.05,     0.93, 0.05,     0.66, 0.06,     0.66, 0.06,
                                  1.05%           1.10%           0.79%           0.78%
utilization                       52.9%           52.8%           52.1%           52.1%
die                               8.89 mm2        8.89 mm2        5.978 mm2       5.981 mm2
port register spread, dsp_clk     0.251 ns        0.319 ns        n/a             0.162 ns
================================  ==============  ==============  ==============  ==============

4. Release 3.1 (R13)
--------------------

The sign-off of ``make r31`` with ``--record`` ended SIGNOFF PASS and wrote
R13's figures into runs/signoff.csv. The last lines of the report were::

    PASS  rtl          7 of 7 items passed, 1824 s
    PASS  ir           3 of 3 items passed, 1908 s
    PASS  mutants      2 of 2 items passed, 2040 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_transform_cycles=7260 ... bench_symbol_cycles=24583 synth_cells=57787 ...
             power_mw=173.84 period_ns=9.4354 setup_slack_ns=0.4195 hold_slack_ns=0.093794 ...
    SIGNOFF PASS sorata_fft_r31: 30 passed; not applicable: rebuilt, levels, faults, record

The crossings group passed 21 of 21 items with the cancel flops listed. The
mutant draws catch 26 of 30 in "all" (86.7%, bar 85%) and 16 of 20 in
"control" (80%, bar 70%), with R12's survivors: 4, 9, 13 and 29, and 97,
105, 106 and 111. The bench runs took 58 s together. Every own check of
``make r31`` passed after it: scan shift, the reset X check, the power-off
simulation, the clock report with the extracted wires (the least SRAM clock
advance 1.029 ns slow and 0.453 ns fast, both at bank 11) and TopMetal2
spacing.

The port registers of dsp_clk spread 0.319 ns from their mean at the slow
corner (bank 1's BIST compare flag, 3.318 ns against a mean of 2.999 ns),
against 0.251 ns on R12. Sign-off's limit is 0.5 ns, but the specification
(section 10.2) names 300 ps, so the figure stands as a miss of that
statement. The read capture check of the 2K part, run on R13's final
netlist with the 1024-word macros, finds two DOUT pins behind a buffer
(bank 11, A_DOUT[1] and A_DOUT[7]), one more than on R12.

``make r31-release`` ran the release bars on R13's layout in the clone and
ended SIGNOFF PASS::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sorata_fft_r31: 31 passed; not applicable: rebuilt, levels, faults

5. Sorata-FFT-2K (T7)
---------------------

The whole sign-off of signoff/sorata_fft_2k.toml with ``--record`` ran on
T7's layout and wrote the 2K rows of runs/signoff.csv. Every group passed
but the mutant group, which failed on one item: the pending row of the 2K
mutants had nothing left to hold open. The draws catch 26 of 30 in "all"
(86.7%, bar 85%, 2 proved equivalent) and 16 of 20 in "control" (80%, bar
70%). Mutant 9 (bit 2 of a unit twiddle's sine in ``g_mult[1]``), which
``make fft2k-cmult-proof`` had shown harmless, is now proved equivalent by
sign-off itself; survivors 4, 8, 13 and 29 remain in "all" and 97, 105,
106 and 111 in "control". The last lines were::

    FAIL  mutants      2 of 3 items passed, 2016 s
            fail pending/*: nothing fails under the pending row sorata_fft_2k:mutants: remove the row
    PASS  ir           3 of 3 items passed, 2143 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_transform_cycles=3676 ... bench_symbol_cycles=12299 synth_cells=56676
             die_area_um2=5.9812e+06 ... power_mw=142.90 ... setup_slack_ns=0.69891 hold_slack_ns=0.10392 ...
    SIGNOFF FAIL sorata_fft_2k (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Commit fef3bf9 removed the row, and ``make fft2k-release`` then ran the
whole sign-off again on T7's layout in the clone. It ended SIGNOFF FAIL on
the mutant group alone, because this time the proof of mutant 9 did not
end::

    FAIL  mutants      1 of 2 items passed, 2314 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL sorata_fft_2k (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The sign-off subset that CI runs, rehearsed at fef3bf9, also left mutant 9
a survivor and failed at 25 of 30. Commit cc462e7 restores the row with
both figures, so CI passes with the mutant group open, and the part is not
signed off: with the row the whole sign-off fails whenever the proof of
mutant 9 ends, and without it whenever it does not.

Every own check of ``make fft2k`` passed after the sign-off: scan shift,
the reset X check, the power-off simulation, the clock report with the
extracted wires (the least SRAM clock advance 0.894 ns slow and 0.404 ns
fast, both at twiddle table 0), TopMetal2 spacing, the floorplan check (die
5,981,239 um2, channels 135.6 um), the read capture check (864 DOUT pins,
480 register loads, no other load) and its bad run, which fails on the
buffer that it adds, the spare check (54 SW and 13 AON clusters) and the
region check.

6. Patterns, hand-off, power and trials
---------------------------------------

6.1 Release 3.1
~~~~~~~~~~~~~~~

``make r31-test`` ran the fault simulation on R13's final netlist (sha256
2689b7d6..., 68,166 instances, 7,318 flops on 16 chains): 98.42% test
coverage (95.53% fault coverage), 1,287 patterns after the chain test,
645,005 cycles or 25.80 ms at 25 MHz. The netlist pattern bench compared
every pattern in parallel and 32 serially::

    compared bits: 379075 outputs, 20560 scan_out, 8866202 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS
    compared bits: 9440 outputs, 229002 scan_out, 0 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS

``make handoff`` wrote every view and checked them with 0 faults, and its
STIL view, made again from the hand-off netlist, is byte-identical to that
of ``make r31-test`` (sha256 ef78a25a...). ``make shelf-power`` gave the
figures in the table, in mW at typ (slow beside).

=============================================  ===============  ===============  ==========
State                                          R12              R13              Target
=============================================  ===============  ===============  ==========
VDD_SW off, bus idle, dsp_clk running          0.389 (0.318)    0.403 (0.331)    0.50
VDD_SW off, STATUS read every 16 hclk          0.397 (0.324)    0.412 (0.338)    0.55
VDD_SW off, dsp_clk stopped                    0.281 (0.232)    0.300 (0.249)    reported
SW powered, transform disabled                 4.211 (3.516)    4.190 (3.507)    6.0
=============================================  ===============  ===============  ==========

With VDD_SW off the hclk tree takes 0.252 mW and the dsp_clk tree 0.067 mW
of the 0.403 mW. The rise of 0.014 to 0.019 mW with SW off was not broken
down further.

``make test-power`` (TEST_POWER_LIMIT=173.843, R13's peak window power, and
the STIL view of ``make r31-test``) simulated eight patterns serially::

    corner           kind     cycles       AON        SW     total
    typ_1p20V_25C    shift      5493     1.285    30.659    31.944
    typ_1p20V_25C    capture       8     0.975    32.423    33.398
    Limit: peak window sign-off power 173.843 mW, held by the averages at every corner.
    PASS test power

The highest single cycle is 42.6 mW in shift.

``make r31-trials`` passed every trial in metal on a copy of R13's layout:
the P3 change on Metal2 alone on 2 nets, each of the eight revision bits
flipping its bit of the ID, the wrong-ID run failing as it must, and 77 of
77 tie pairs switching on Metal2. Its P3 edit lists are release 3.0's with
the root gate's synchronizer flop named as the new netlist names it
(``q$_DFF_PN0_`` for ``q$_DFF_PP0_``), since the first run stopped on the
missing instance (commit 34e5698). ``make r31-drc-extra`` ran the kit's extra DRC rules on
R13's GDS and passed (``PASS drc 3 of 3 items passed, 4054 s``, on a
machine loaded with the other runs), with the density rules left out as
for every release.

6.2 Sorata-FFT-2K
~~~~~~~~~~~~~~~~~

``make fft2k-test`` ran the fault simulation on T7's final netlist (67,146
instances, 7,212 flops on 16 chains): 98.40% test coverage (95.50% fault
coverage), 1,340 patterns after the chain test, 660,761 cycles or 26.43 ms
at 25 MHz. The netlist pattern bench compared every pattern in parallel and
32 serially::

    compared bits: 394710 outputs, 21408 scan_out, 9092496 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS
    compared bits: 9440 outputs, 226612 scan_out, 0 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS

``make fft2k-handoff`` wrote every view and checked them with 0 faults, and
its STIL view equals that of ``make fft2k-test`` (sha256 1dc79f34...).
``make fft2k-equivalence`` proved the placed 2K netlist equal to the 2K RTL
(EQUIVALENT, exit 0), and ``make fft2k-seq-gate-proof`` passed. ``make
fft2k-side-by-side``, run by the CI rehearsal of cc462e7, gave 3,072
rx_tone and 2,560 tx_samp beats and 153 register reads equal to release
3.1's over 93,780 dsp_clk cycles, as before the mend. ``make
fft2k-shelf-power`` gave the figures in the table, in mW at typ (slow
beside).

=============================================  ===============  ===============  ==========
State                                          T4               T7               Target
=============================================  ===============  ===============  ==========
VDD_SW off, bus idle, dsp_clk running          0.366            0.356 (0.289)    0.50
VDD_SW off, STATUS read every 16 hclk          0.376            0.364 (0.296)    0.55
VDD_SW off, dsp_clk stopped                    0.268            0.263 (0.216)    reported
SW powered, transform disabled                 4.583            4.298 (3.574)    6.0
=============================================  ===============  ===============  ==========

``make fft2k-test-power`` held eight patterns, simulated serially, to T7's
peak window power, which it read from runs/signoff.csv::

    corner           kind     cycles       AON        SW     total
    typ_1p20V_25C    shift      5405     1.186    29.031    30.217
    typ_1p20V_25C    capture       8     0.833    27.937    28.770
    Limit: peak window sign-off power 142.899 mW, held by the averages at every corner.
    PASS test power

The highest single cycle is 41.1 mW in shift. ``make fft2k-trials`` passed every trial in metal on a copy of
T7's layout: the P3 change on Metal2 alone on 2 nets, each of the eight
revision bits flipping its bit of the ID, the wrong-ID run failing as it
must, and 77 of 77 tie pairs switching on Metal2. ``make fft2k-drc-extra`` ran the kit's extra DRC rules on T7's GDS and
passed (``PASS drc 3 of 3 items passed, 4527 s``).

7. What failed or went unchecked
--------------------------------

* T5 stopped at global routing, and the 2K layout of fcca049 failed its
  sign-off's crossings group; the runs that came from it were stopped and
  are not used (sections 2 and 3).
* The 2K part is not signed off. Its mutant figure is 26 or 25 of 30
  depending on whether sign-off's proof of mutant 9 ends in the run (twice
  not, once yes, on the same layout and sources), and survivors 4 and 29
  have no shown reason; no better test was added.
* When ON is left just as the stream stop answers, so that data_open rises
  on the dsp_clk edge at which open_cancel clears the open level's
  synchronizer, the clamp flops can take either value at that edge and open
  the handshake clamps for one edge and the data clamps for two in DOWN. No
  test drives it.
* The port register spread of R13 (0.319 ns) is over the 300 ps that the
  specification names, and two read data pins of R13 are buffered; neither
  was traced.
* Release 3.1's flow keeps the 3.0 stitch's first-stage test; R13's chains
  end elsewhere, as its crossings group shows.
* The fault verdict checks were not run on R13's or T7's netlist. Density
  rules and metal fill were not run.
* The runs were not repeated from a checkout of the last commit (section 2).
