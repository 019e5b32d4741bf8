.. ---------------------------------------------------------------------------
.. fft2k_first_pass.rst  First layout and sign-off of Sorata-FFT-2K
.. ---------------------------------------------------------------------------

T1 and T2: Sorata-FFT-2K first pass
===================================

1. Design laid out
------------------

T1 is the first layout of Sorata-FFT-2K release 1.0 (Sorata-FFT
Specification, section 14), made by ``make fft2k-gds`` from the first 2K
netlist (56,539 instances after synthesis, netlist sha256 e55434cc...). The
banks stand in two flanks of three pairs, each pair facing a channel that
opens onto the logic field, the three tables in a row at the north of the
field, and the AON strip along the south edge under the pin band. T2 is the
first whole sign-off run of signoff/sorata_fft_2k.toml on T1's layout,
without ``--record``. A clean clone of commit 4bd59d0 rebuilt T1's final
DEF byte-identical (sha256 3014c16f...), so the figures below are those of
the committed flow.

2. Outline and channels
-----------------------

The outline was derived in flow/fft2k/config.mk from the first netlist,
and is given in the table. The channel's minimum height comes from the
cells of two bank wrappers (94 registers and gates, 5,871 um2, five rows
each), two keep-outs of 40 um and one spare cluster, 129.1 um. The 308 to
316 wires that a channel sends to the field need about 80 um of Metal3 and
Metal5 tracks, so the cells and not the wires set the height.

====================================  ==============================
Figure                                T1
====================================  ==============================
macros                                2,046,961 um2
cells with 12% growth                 1,001,994 um2
core at 52% and 1.6:1                 3,063.4 x 1,916.5 um
die                                   3,083.5 x 1,939.1 um, 5.979 mm2
flank stack (strip, foot gap, six     1,910.5 um, under the core
banks, three channels, gaps)          height, so the outline did not
                                      grow
channel height                        135.5 um (130 um minimum)
logic field                           1,652.1 um wide
pins                                  648 at 2.88 um, x = 610.08 to
                                      2,473.44 um, 37 under each flank
====================================  ==============================

3. Layout
---------

The cell count of each stage is given in the table, with the 15 macros left
out.

===========================  =========
Stage                        Cells
===========================  =========
synthesis                    56,539
floorplan (buffers removed)  53,373
global placement             62,583
detailed placement           63,098
clock tree                   65,646
global routing               66,275
final                        66,556
===========================  =========

Placed setup at the slow corner in mode func, with ideal clocks, 5% OCV and
0.28 ns uncertainty, was +0.479 ns (``make fft2k-placed-timing``). The worst
path runs from ``u_sw.u_datapath.op_s4[13]`` to
``g_mult[1].u_cmult.re_cos[29]`` through 50 logic levels. The first global
routes overflowed by 17,074 tracks on 7,640 edges (release 3.1 had 33,101 on
23,056), and the router's later passes ended with none. The most crowded
place is the mouth of channel 1 west, at 97% of one layer's tracks in its
busiest 20 um once routed. The detailed router reported 0 violations and
the landing check 0 faults.

Each read capture register stands at its DOUT pin, 50.2 um away on average
and 53.7 um at most (release 3.1 allowed up to 640 um inside its fences).
``make fft2k-read-capture-check`` passes on the final netlist (864 DOUT pins,
480 with a register load and no other load, the other 384 being the banks'
B-port DOUT pins, which the write port leaves unread), and its bad run, with a buffer put on one DOUT
net, fails. The same check fails on release 3.1's final netlist on its 37
buffered pins.

The own checks of the layout that were run on T1 pass: the floorplan check
(utilization, keep-outs, pin edge, order and pitch, macro orientation,
supply taps, 16 chains each in one domain, routing layers) and its bad run,
the spare check (54 SW and 13 AON clusters, farthest cell 246 um from its
cluster), the region check (0 faults), TopMetal2 spacing (0 violations), the
clock report with the extracted wires, and equivalence of the placed
netlist with the 2K RTL. The least SRAM clock advance is 1.108 ns slow
(bank 1) and 0.475 ns fast (bank 9), against 0.7 and 0.3 ns.

The placed and final layouts are drawn in runs/placed_t1.png and
runs/layout_t1.png, written by ``make fft2k-placed-picture`` and ``make
fft2k-picture`` and reduced to 1,000 pixels wide.

4. Sign-off run T2
------------------

T2 ran every group of the 2K configuration on T1's layout. The last lines of
its report were::

    PASS  ir           3 of 3 items passed, 3117 s
    FAIL  mutants      1 of 2 items passed, 3183 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sorata_fft_2k: run once with --record, and commit it
    figures: bench_transform_cycles=3676 ... synth_cells=56524 die_area_um2=5.9794e+06 ...
             power_mw=143.05 period_ns=9.4354 setup_slack_ns=0.63141 hold_slack_ns=0.11587 ...
    SIGNOFF FAIL sorata_fft_2k (not signed off): 28 passed; failed: mutants, record; ...

Every other group passed, DRC and LVS with the kit's decks among them. The
figures of T2 are given in the table.

=============================  ==========================================
Figure                         T2
=============================  ==========================================
setup slack, slow              +0.631 ns (func and swoff)
hold slack                     +0.116 ns
shift and capture setup, slow  +3.092 ns
throughput                     3,676 cycles a slot (goal at most 3,700)
die                            5,979,377 um2 (goal at most 6,100,000)
peak window power, typ         143.05 mW (goal at most 179.0)
static IR drop                 0.67% VDD_SW, 0.06% VDD_AON, 0.78% VSS
                               (at most 1.6%)
utilization                    52.1%
cells after synthesis          56,524 (ceiling 64,000)
=============================  ==========================================

5. What failed and what followed
--------------------------------

The mutant group caught 25 of the 30 mutants of its draw "all", 83.3%
against the bar of 85%. The survivors are two registers that the mutants
leave without a reset (``u_butterfly.mode``, ``u_addr_gen.rd_addr``), the
slot and sequencer clock gates held open (``slot_ctrl.quiet`` stuck at 0,
``u_seq_gate`` enable stuck at 1), and one low bit of a multiplier's unit
twiddle inverted. The 2K bench had no check that a clock gate closes while
its unit is idle, so the bench patch gains one (see fft2k/bench.rst). The
record item fails until a run with ``--record`` writes the 2K row of
runs/signoff.csv, which the closing run does. The notes of the sdc group
named the design file's flow entry, still release 1.0's, so the 2K design
file names flow/fft2k/config.mk and release 3.1's func constraints since
commit f923799, which changes nothing that the RTL, the netlist or the
layout read.

Not run on T1: the 2K patterns, the pattern bench and the kit's extra DRC
rules (the closing runs make them), and the kit's density rules and metal
fill, which no release has done.
