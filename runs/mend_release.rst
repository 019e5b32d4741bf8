.. ---------------------------------------------------------------------------
.. mend_release.rst  Sequencer mend of release 3.1 and Sorata-FFT-2K 1.0
.. ---------------------------------------------------------------------------

R12 and T4: release 3.1 and Sorata-FFT-2K 1.0 with the sequencer mend
======================================================================

1. Faults and mend
------------------

Three faults of the sequencer and the register block were present in both
parts, which share ``sfft_power_seq``, ``sfft_ahb_regs`` and ``sfft_aon``.
None of them loses data.

* A POWER.ON = 0 written in UP before pwr_good had risen recorded a supply
  fault. The fault flop was armed on every entry into DOWN, and it is set by
  the level of a low pwr_good while armed, so DOWN entered from UP with
  pwr_good still low set it at once.
* TW_LOADED, CMD_REFUSED and CMD_LOST were cleared one hclk edge after the
  entry into ON, because ``power_up`` was a register of the transition, and
  TW_LOADED one edge after the entry into FAULT, because it was cleared from
  STATUS.FAULT itself. The first STATUS read in ON or with FAULT = 1 showed
  the stale 1.
* After both resets, sw_clk could have rising edges once the root gate had
  been seen closed. hresetn set ``root_open``, ``root_acked`` and the gate's
  hclk synchronizer to 1, so the hclk side took the request as answered,
  while dsp_rst_n still held the gate's synchronizer input at 0. When
  dsp_rst_n ended, the request entered the synchronizer, and a dsp_clk that
  stopped or ran slow then delayed it past the two hclk edges after which
  the gate counts as closed.

``r31/mend.patch`` arms the fault flop in DOWN only when DOWN is entered
from ON, makes ``power_up`` the transition from UP to ON itself and clears
TW_LOADED also at the entry into FAULT, and resets ``root_acked`` and the
gate's hclk synchronizer to 0, so that the request after hresetn waits for a
real answer of the gate or for the stop timeout, which clears the gate's
synchronizer. It applies after ``r31/rtl.patch``, so the 2K part takes it
too, and it changes nothing else.

The bench's sequencer check (r31/bench.rst, sections 4 and 5), which runs in
the ``power`` run of both parts, fails without the mend with one line of
each fault and passes with it. The first lines on the 3.1 RTL without the
mend were::

    ERROR 433.560 ns [sequencer] early power-down check, point 0, POWER.ON = 0 3 hclk cycles after
          POWER.ON = 1: STATUS 00000025 (PSTATE FAULT) at 433.6 ns, a supply fault recorded although
          pwr_good never rose
    ERROR 114893.560 ns [sequencer] power-up flags check: STATUS 00001813 in ON at 114893.6 ns, the
          power-up left 00001810 set
    ERROR 115833.560 ns [sequencer] fault entry check: STATUS 00000035 at 115833.6 ns, TW_LOADED still
          1 with FAULT = 1
           Time: 116833560  Scope: sorata_fft_tb.dut.u_aon.u_power_seq.sequencer_inputs_settled
           Time: 116838996  Scope: sorata_fft_tb.dut.u_aon.sw_clock_stopped

``make r31-sequencer-bad`` and ``make fft2k-sequencer-bad``, which CI runs,
need these lines on each part without the mend. With the mend all twelve
runs of both benches pass (``make r31-bench``, ``make fft2k-bench``).

The mend lengthens the time from hresetn to OFF, because the gate now opens
and closes once after both resets. A probe of the start of the ``bist`` run,
with both resets at their minimum lengths and dsp_clk at its rated period,
gave the times after the release of hresetn in the table, the same on every
one of seeds 1 to 8 (4 seeds without the mend).

=============================  ==============  ===========
Event after hresetn ends       Without mend    With mend
=============================  ==============  ===========
last sw_clk edge               before 76.3 ns  130 to 135 ns
root_closed rises              79.5 ns         179.5 ns
PSTATE reaches OFF             99.5 ns         199.5 ns
=============================  ==============  ===========

The workload run starts later by as much, and its peak window moved by
38 ns, so the bench's figures moved too: the peak window of 3.1 starts at 421,298 ns instead of 421,260 ns,
and the symbol figure is 24,583 cycles (24,586 before) in 3.1 and 12,299
(12,306) in the 2K part.

2. Runs
-------

R12 and T4 were made in one clean clone of commit 002bf04 with an empty
build folder, one whole sign-off run at a time. The commands, in this
order::

    make build/results/ihp-sg13g2/sorata_fft/base/6_final.def   # release 1.0, for the frozen table
    make r31-synth && make r31-build && make fft2k-synth && make fft2k-gds
    make r31 SIGNOFF_ARGS=--record                                # R12
    make fft2k SIGNOFF_ARGS=--record                              # T4
    make r31-release                                              # R12

The patterns, hand-off views, power and trials were made in the working
build, whose final DEFs are byte-identical to the clone's. Its layouts were
made from a working tree whose sources and settings equal those of commit
002bf04, before they were committed; the 2K flow's stages from the clock
tree on first ran there with the pin-swap setting of section 3 given on the
command line. A first ``make test-power`` was stopped after a few minutes,
because without TEST_POWER_STIL it would have made the patterns again in
another folder. The targets: ``make r31-test``, ``make handoff``, ``make shelf-power`` (3.1
variables as in R9), ``make test-power``, ``make r31-trials``, ``make
r31-drc-extra``, ``make r31-equivalence-30``, and ``make fft2k-test``,
``make fft2k-handoff``, ``make fft2k-shelf-power``, ``make fft2k-trials``,
``make fft2k-test-power`` and ``make fft2k-drc-extra``.

3. Layouts
----------

Both layouts were made afresh from the mended netlists with the flows of
R5 and T1. The final DEFs of the clone and of the working build are
byte-identical, and release 1.0's rebuilt layout, which the frozen table of
3.1 reads, equals that of run L5. The GDS files of the two builds have the
same length for each part and differ in 2,154 bytes, every one of them
inside the date fields of the library and structure header records, as a
walk over the GDS records of both files showed. The digests are given in
the table.

=======  =========  ================================================================
Part     Release    Final DEF, sha256
=======  =========  ================================================================
full     1.0        ec790156684e8c1559a9255c42172397176b911cdad544386c03f899410110d3
full     3.1        041b6bce70ccc162146745a66ff1a477fcbd305931ca4a63d8fdd03e4634161f
2K       1.0        69d28066cb0952f80f0aa0bfbfbbeab6579b25db601de2189d4f10ca4777b8eb
=======  =========  ================================================================

The first 2K layout stopped in the timing repair after the clock tree,
twice at the same point, on a net that the repair had destroyed when it
rebuilt logic cones for pin swaps. The 2K flow now keeps pin order in
repair (``SKIP_PIN_SWAP = 1`` in flow/fft2k/config.mk, commit 002bf04), and
the layout went through. The 3.1 flow needed no change.

The figures of both layouts beside those before the mend are given in the
table. Instances are those of the final netlist, macros aside.

================================  ==============  ==============  ==============  ==============
Figure                            3.1, R9         3.1, R12        2K, T3          2K, T4
================================  ==============  ==============  ==============  ==============
cells after synthesis (sign-off)  57,328          57,357          56,524          56,404
instances in the final netlist    n/a             67,849          n/a             66,603
setup slack, func, slow           +0.613 ns       +0.774 ns       +0.631 ns       +0.600 ns
hold slack                        +0.105 ns       +0.095 ns       +0.116 ns       +0.097 ns
setup slack, shift, slow          +1.368 ns       +2.082 ns       +3.092 ns       +3.121 ns
peak window power                 172.83 mW       172.92 mW       143.05 mW       144.12 mW
IR drop VDD_SW, VDD_AON, VSS      0.90, 0.05,     0.92, 0.05,     0.67, 0.06,     0.66, 0.06,
                                  1.06%           1.05%           0.78%           0.79%
utilization                       52.8%           52.9%           52.1%           52.1%
die                               8.89 mm2        8.89 mm2        5.979 mm2       5.978 mm2
================================  ==============  ==============  ==============  ==============

4. Release 3.1 (R12)
--------------------

``make r31 SIGNOFF_ARGS=--record`` ended SIGNOFF PASS and wrote R12's
figures into runs/signoff.csv. The last lines of the report were::

    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  lvs          11 of 11 items passed, 1326 s
    PASS  ir           3 of 3 items passed, 1340 s
    PASS  rtl          7 of 7 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 1488 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_transform_cycles=7260 ... bench_symbol_cycles=24583 synth_cells=57357 ...
             power_mw=172.92 period_ns=9.4354 setup_slack_ns=0.77361 hold_slack_ns=0.095345 ...
    SIGNOFF PASS sorata_fft_r31: 30 passed; not applicable: rebuilt, levels, faults, record

The mutant draws of the mended sources catch 26 of 30 in draw "all"
(86.7%, bar 85%) and 16 of 20 in draw "control" (80%, bar 70%). The
survivors are 4 (the butterfly mode never reset), 9 (bit 2 of a unit
twiddle's sine), 13 (the sequencer gate's enable stuck at 1) and 29
(rd_addr never reset) in "all", and 97, 105, 106 and 111 in "control"
(reset flush without sw_ready, bank 3's read gate with its hold inverted,
beat_valid_q and busy of the sample input stuck). None of them has a
reason shown by a committed check on the 3.1 sources.

Every own check of ``make r31`` passed after it: scan shift, the reset X
check, the power-off simulation, the clock report with the extracted wires
(the least SRAM clock advance 0.941 ns slow and 0.423 ns fast, both at bank
10) and TopMetal2 spacing.

5. Sorata-FFT-2K (T4)
---------------------

``make fft2k SIGNOFF_ARGS=--record`` ran the whole sign-off of
signoff/sorata_fft_2k.toml on T4's layout. Every group passed but the mutant
group, which signoff/pending lists, so the verdict is SIGNOFF OPEN and the
part is not signed off, as in T3. The run wrote the 2K rows of
runs/signoff.csv. The last lines of the report were::

    PASS  gatesim      24 of 24 items passed, 1090 s
    PASS  ir           3 of 3 items passed, 1180 s
    PASS  rtl          7 of 7 items passed, 1183 s
    OPEN  mutants      1 of 2 items passed, 1283 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_transform_cycles=3676 ... bench_symbol_cycles=12299 synth_cells=56404
             die_area_um2=5.9775e+06 ... power_mw=144.12 period_ns=9.4354 setup_slack_ns=0.60021
             hold_slack_ns=0.096513 ...
    SIGNOFF OPEN sorata_fft_2k (not signed off): 28 passed; open: mutants; ...

The survivors of draw "all" are T3's, 4, 8, 9, 13 and 29, and the control
draw catches 16 of 20 (80%, bar 70%), with 97, 105, 106 and 111 left as in
3.1. The mend did not change the reasons of section 6 of the 2K bench
record, apart from 13. The sequencer-gate proof on the mended 2K sources
first failed on ``stop_count`` at step 9, in a trace whose free data_open
input rose while the fault flop was set, and with that held by an
assumption, on a trace that toggled test_mode. With both orders assumed
away, as sfft_aon's resets and the static test_mode give (fft2k/bench.rst,
section 6.2), ``make fft2k-seq-gate-proof`` passes (commit c232580), so
mutant 13 is shown to change no register on stated assumptions. The mutant
figure is sign-off's and stays at 25 of 30. ``make fft2k-release`` was not
run, because the release bars fail on any open row.

Every own check of ``make fft2k`` passed after the sign-off: scan shift, the
reset X check, the power-off simulation, the clock report with the
extracted wires (the least SRAM clock advance 1.319 ns slow at bank 1 and
0.558 ns fast at bank 8), TopMetal2 spacing, the floorplan check (die
5,977,515 um2, channels 135.6 um), the read capture check (864 DOUT pins,
480 register loads, no other load) and its bad run, which fails on the
buffer that it adds, the spare check (54 SW and 13 AON clusters) and the
region check (0 faults).

6. Patterns, hand-off, power and trials
---------------------------------------

6.1 Release 3.1
~~~~~~~~~~~~~~~

``make r31-test`` ran the fault simulation on R12's final netlist (sha256
dd07a4e7..., 67,864 instances, 7,316 flops on 16 chains): 98.37% test
coverage (95.48% fault coverage), 1,236 patterns after the chain test,
619,505 cycles or 24.78 ms at 25 MHz. The netlist pattern bench compared
every pattern in parallel and 32 serially::

    compared bits: 364030 outputs, 19744 scan_out, 8515376 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS
    compared bits: 9440 outputs, 229900 scan_out, 0 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS

``make handoff`` wrote every view and checked them with 0 faults. It made
the patterns again from the hand-off netlist, and its STIL view is
byte-identical to that of ``make r31-test`` (sha256 cea636f0...). The scan
chain view test failed, as it must, on a swapped view and on a rewired
netlist. ``make r31-equivalence-30`` proved R12's synthesized netlist equal
to the 3.0 RTL with the 3.1 ID and the mend (EQUIVALENT, exit 0).

``make shelf-power`` gave the figures in the table, in mW at typ (slow
beside).

=============================================  ===============  ===============  ==========
State                                          R9               R12              Target
=============================================  ===============  ===============  ==========
VDD_SW off, bus idle, dsp_clk running          0.349 (0.286)    0.389 (0.318)    0.50
VDD_SW off, STATUS read every 16 hclk          0.355 (0.291)    0.397 (0.324)    0.55
VDD_SW off, dsp_clk stopped                    0.250 (0.208)    0.281 (0.232)    reported
SW powered, transform disabled                 4.065 (3.405)    4.211 (3.516)    6.0
=============================================  ===============  ===============  ==========

Every state draws 0.03 to 0.15 mW more than on R9's layout. Of the 0.389 mW
with VDD_SW off, 0.232 mW is the hclk tree and 0.072 mW the dsp_clk tree, and
the hclk branch that no gate closes takes 0.227 mW. R9's figures were not
broken down by branch, so the rise was not traced to a part of the layout.

``make test-power`` (TEST_POWER_LIMIT=172.92, R12's peak window power, and
the STIL view of ``make r31-test``) simulated eight patterns serially::

    corner           kind     cycles       AON        SW     total
    typ_1p20V_25C    shift      5493     1.248    30.490    31.738
    typ_1p20V_25C    capture       8     0.856    30.373    31.229
    Limit: peak window sign-off power 172.920 mW, held by the averages at every corner.
    PASS test power

The highest single cycle is 41.4 mW in shift. ``make r31-trials`` passed
every trial in metal on a copy of R12's layout: the P3 change on Metal2
alone on 2 nets, each of the eight revision bits flipping its bit of the
ID, the wrong-ID run failing as it must, and 77 of 77 tie pairs switching
on Metal2. ``make r31-drc-extra`` ran the kit's extra DRC rules on the
working build's GDS and passed (``PASS drc 3 of 3 items passed, 2763 s``),
with the density rules left out as for every release.

6.2 Sorata-FFT-2K
~~~~~~~~~~~~~~~~~

``make fft2k-test`` ran the fault simulation on T4's final netlist (sha256
177cc1e9..., 66,618 instances, 7,210 flops on 16 chains): 98.35% test
coverage (95.43% fault coverage), 1,082 patterns after the chain test,
533,825 cycles or 21.35 ms at 25 MHz. The netlist pattern bench compared
every pattern in parallel and 32 serially::

    compared bits: 318600 outputs, 17280 scan_out, 7347236 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS
    compared bits: 9440 outputs, 226518 scan_out, 0 unload; 0 mismatches, 0 load errors
    PATTERN BENCH PASS

``make fft2k-side-by-side`` on the mended sources gave 3,072 rx_tone and
2,560 tx_samp beats and 153 register reads equal to release 3.1's over
93,780 dsp_clk cycles, as before the mend.

``make fft2k-handoff`` wrote every view and checked them with 0 faults, and
its STIL view equals that of ``make fft2k-test`` (sha256 658aa520...); the
scan chain view test failed, as it must, on a swapped view and on a rewired
netlist. ``make fft2k-shelf-power`` gave the figures in the table, in mW at
typ.

=============================================  ===========  ===========  ==========
State at typ                                   2K (T3)      2K (T4)      Target
=============================================  ===========  ===========  ==========
VDD_SW off, bus idle, dsp_clk running          0.383        0.366        0.50
VDD_SW off, STATUS read every 16 hclk          0.392        0.376        0.55
VDD_SW off, dsp_clk stopped                    0.292        0.268        reported
SW powered, transform disabled                 4.380        4.583        6.0
=============================================  ===========  ===========  ==========

The states with VDD_SW off fell by 0.017 to 0.024 mW and the powered idle
state rose by 0.20 mW against T3. The changes were not broken down.

``make fft2k-test-power`` held eight patterns, simulated serially, to T4's
peak window power, which it read from runs/signoff.csv::

    corner           kind     cycles       AON        SW     total
    typ_1p20V_25C    shift      5405     1.285    29.357    30.642
    typ_1p20V_25C    capture       8     1.129    25.598    26.727
    Limit: peak window sign-off power 144.119 mW, held by the averages at every corner.
    PASS test power

The highest single cycle is 41.7 mW in shift. ``make fft2k-trials`` passed
every trial in metal on a copy of T4's layout: the P3 change on Metal2
alone on 2 nets, each of the eight revision bits flipping its bit of the
ID, the wrong-ID run failing as it must, and 77 of 77 tie pairs switching
on Metal2. ``make fft2k-drc-extra`` passed on the working build's GDS
(``PASS drc 3 of 3 items passed, 2642 s``).

6.3 Release bars of 3.1
~~~~~~~~~~~~~~~~~~~~~~~

``make r31-release`` ran the release bars on R12's layout in the clone and
ended SIGNOFF PASS::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sorata_fft_r31: 31 passed; not applicable: rebuilt, levels, faults

7. What failed or went unchecked
--------------------------------

* The 2K part is not signed off. Its mutant group stays at 25 of 30 (83.3%,
  bar 85%), and survivors 4 and 29 have no shown reason.
* A dsp_rst_n that ends in the hclk cycle in which root_open falls,
  followed at once by a dsp_clk stop, is covered by the two-edge guard only
  for a dsp_clk at its rated period. No test drives that case.
* The mirrors and counters are still cleared one hclk edge after the entry
  into UP, which no rule states. The mend leaves it as it is.
* The fault verdict checks were not run on R12's or T4's netlist.
* The shelf figures moved on both new layouts (section 6), and the moves
  were not broken down.
* On R12's layout one read data pin (bank 0, A_DOUT[2]) reaches its capture
  register through a buffer that placement's repair added (37 on R5's).
* The IDs were kept, since the mend changes nothing else, so software
  cannot tell a part with the mend from one without it by the ID.
* The GDS of the clone and of the working build were compared record by
  record, not by a layout XOR; they differ only in header dates (section 3).
* Density rules and metal fill were not run.
