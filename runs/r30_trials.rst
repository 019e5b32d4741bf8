.. ---------------------------------------------------------------------------
.. r30_trials.rst  Metal trials on the release 3.0 layouts
.. ---------------------------------------------------------------------------

Metal trials of release 3.0
===========================

1. Method
---------

Release 3.0 keeps its spares and its revision field programmable in metal.
Each spare cluster, and each AON dsp_clk spare group, sits behind a clock gate
whose enable comes from a tie pair, and each revision bit has a tie pair of
its own. Both ties of every pair end on a Metal2 landing, so a change of
Metal2 alone can move a reader from one tie to the other. The trials make such
changes on a copy of a routed 3.0 layout and check each one in the layout and
in a netlist simulation. ``make r30-trials`` runs them on the layout in
R30_RESULTS, in a folder of their own (TRIALS_HOME), and fails if any check
fails. The trial edit lists name pins alone, and flow/r30/trial_edits.tcl
resolves them to the nets of the layout at hand.

A switch of a tie pair is the Metal2 cut and jumper of the 2.1 revision
switch (flow/r21/id_switch.tcl), applied by flow/r30/trial_switch.tcl to any
pair of the layout. After a switch it requires each switched net to be one
connected piece, no more Metal2 dead ends on the pair's two nets than before
(the open landing's stub is one), no cell changed and no violation in the
router's check of the whole layout. scripts/r21_id_layers.py then compares the
DEF before and after and fails unless Metal2 alone changed, on the switched
nets (their Via1 only moves between them).

The netlists are simulated in four states with the kit's cell and SRAM models
(scripts/r30_trial_sim.py with the testbench r30/trials/trial_tb.sv). The
testbench resets the block, reads ID and compares it with the expected value.
With +power it also writes POWER.ON = 1, waits for PSTATE ON with SW_READY,
writes one TWIDDLE word and sends the LOADED command (TWCTRL = 1), which must
end with CMD_BUSY = 0, TW_LOADED = 1 and neither CMD_REFUSED nor CMD_LOST.
It then writes POWER.ON = 0 and waits for OFF. The spare flop must rise on the
way to ON and fall on the way to OFF, each switched gate must clock during the
command, and the root gate must give no edge in OFF.

2. Runs
-------

The trials ran on two layouts, given in the table. R3 is the closing run of
release 3.0, a clean clone of commit d655cad built with ``make r30``.

=============  ====================  ===========================  =======================================
Layout         6_final.def sha256    Trials                       Result
=============  ====================  ===========================  =======================================
First routed   c022e9844c1763800...  r30-trials, r30-trial-pairs  r30-trial-p3-power-off and r30-trial-id
3.0 layout                                                        failed, 4 of 77 pairs switch
R3             981723773451336...    r30-trials, r30-trial-pairs  every trial passes, 77 of 77 pairs
                                                                  switch
=============  ====================  ===========================  =======================================

The full hash of R3's DEF is
981723773451336338f91e089356cfc7e0c82560295526261ce8db426e111fff, and the
trial folder's copy of it gave the same hash.

3. First trials and the fix
---------------------------

On the first routed layout only 4 of the 77 tie pairs could be switched on
Metal2 (u_aon.g_dsp_spare[1] and revision bits 4, 5 and 7). The tie pairs of
all 67 SW and AON clusters were placed two rows apart (7.56 um), so the jumper
crossed the Metal2 of the rows between, and the router's check found 105
shorts and one spacing fault in 51 of them. In 13 more pairs a Via2 of the
enable net lay in the cut or on the landing, and in 4 the Metal2 wire off the
driving landing was shorter than the 0.94 um that a cut needs. Revision bits
0 to 3 and 6 failed for the same causes::

    FAIL, the Metal2 wire off the bit's landing is 0.84 um, and the cut needs 0.94 um
    FAIL, a Via2 of the bit net lies in the cut
    FAIL, the 4.76 um jumper shorts other nets (3 violations)

The power-off simulation of the P3 netlist failed on scan_out, as it did on
the unchanged netlist. The port buffer output10394 of scan_out[12] was placed
at (2783.52, 563.22) um on VDD_SW, behind the scan clamp::

    ERROR 474.900 ns scan_out unknown at dsp_clk: X000
    POWER OFF FAIL

The layout flow was changed for both faults in commit c1939c6. Every tie pair
is placed side by side with its reader, the driving landing is drawn as a
Metal2 leg with the open tie's stub beside it, and a Metal2 obstruction over
the cut keeps the router out until the last stage. Repair and tree buffers on
AON nets are kept in the AON region, and a region check fails on any port or
VDD_AON cell that is driven from VDD_SW other than through a clamp. R3's
region check found 0 faults with 346 clamp inputs, and its landing check gave
every pair one Via1 at the driving landing and 2.64 um between the landings.
The P3 edit lists were also corrected for the final netlist's name of the
synchronizer flop, u_aon.u_root_sync.q$_DFF_PP0_.

The figures of the two layouts are compared in the table.

==========================================  =========================  ==========================
Figure                                      First layout               R3
==========================================  =========================  ==========================
Tie pairs switched on Metal2                4 of 77                    77 of 77
Revision bits switched                      3 of 8                     8 of 8
P3 change, trial simulation                 TRIAL PASS                 TRIAL PASS
Power-off simulation of the P3 netlist      FAIL, scan_out unknown     PASS
Worst setup slack, func_slow                +0.764 ns                  +0.731 ns
Worst hold slack, func_fast                 +0.107 ns                  +0.117 ns
Cells of the layout                         302,922                    303,621
``make r30-trials``                         FAIL, 3.6 minutes          PASS, about 13 minutes
==========================================  =========================  ==========================

The run time of R3's trials grew because its power-off simulation now runs
past the scan_out check through the octant load and the transforms.

4. P3 trial on R3
-----------------

The change makes the spare flop g_ff[6] of u_aon.g_dsp_spare[1] a third stage
of the root gate's enable. It takes u_root_sync.q, and the functional load of
that net, the inverter into the root gate's enable term, moves to its output.
The scan data input that u_root_sync.q feeds stays on it, so the chains keep
their order. The spare takes the stream gate's reset, which gate_request_n
asserts at once, so a supply fault or the stop timeout still closes the root
gate with no dsp_clk edge. The group's gate is then moved from its tie-low to
its tie-high on Metal2. On R3 the flop is placed about 19 um from
u_root_sync.q.

The edit list r30/trials/p3_edits.tcl resolved to the two pin moves in the
table.

======================================================  ====================  ====================
Pin                                                     Net before            Net after
======================================================  ====================  ====================
u_aon.g_dsp_spare[1].u_spare.g_ff[6].g_drive_2.u_ff/D   tie_lo_29_net         u_aon.u_root_sync.q
_051731_/A (inverter of u_root_sync.q)                  u_aon.u_root_sync.q   _001050_ (spare Q)
======================================================  ====================  ====================

The route of the edit list left one Metal2 spacing fault after its first
pass and none after the second. The switch then cut one landing and drew a
jumper of 1.700 um::

    r21: 3 nets changed, 3 of them had wires
    r21: 303621 cells, none added, removed, moved or resized
    r21: supply wiring and fill unchanged (234025 shapes)
    trial_switch: u_aon.g_dsp_spare[1].u_spare: 1 Metal2 dead end(s) of its two nets before the switch, 1 after
    trial_switch: router check, 0 violations
    Layers changed in the layout: Metal2
    PASS: only Metal2 changed, on 2 nets

The layout checks of the whole change are given in the table.

===========================================  =====================================================
Check                                        Result
===========================================  =====================================================
Cells added, removed, moved or resized       none of 303,621
Supply wiring and fill                       unchanged, 234,025 shapes
Nets rerouted                                3 by the edit list, 2 neighbours without a pin
                                             change (_005005_, _013073_), 2 by the switch
Router check after the route and the switch  0 violations, 0 antenna violations
Metal2 dead ends of the switched pair        1 before and after (the open landing's stub)
Switched nets                                _005393_ (2 pins) and _002437_ (1 pin), each one
                                             connected piece
Layers of the switch                         Metal2 only, Via1 moved between the two nets
Layers of the route                          Metal1 to Metal5 on tie_lo_29_net, Metal2 to
                                             Metal4 on u_aon.u_root_sync.q, Metal2 and Metal3
                                             on _001050_
===========================================  =====================================================

The worst slack of every scene was the same before and after the change, with
the router's extraction, as given in the table, where Limits counts the slew,
capacitance and fanout violations. The new enable path, from a
flop on the always-clocked branch to the root gate's enable, is covered by the
clock gating check of the root gate and lies within the unchanged figures.

==============  ==========  ==========  ==========  ==========  ======
Scene           Setup (ns)  Hold (ns)   Recovery    Removal     Limits
==============  ==========  ==========  ==========  ==========  ======
func_slow       +0.731      +0.274      +5.260      +0.624      0
func_fast       +3.749      +0.117      +7.634      +0.209      0
swoff_slow      +0.731      +0.274      +5.260      +0.624      0
swoff_fast      +3.891      +0.117      +7.634      +0.209      0
shift_slow      +2.186      +0.275      +4.168      +0.782      0
shift_fast      +6.542      +0.115      +7.212      +0.260      0
capture_slow    +2.186      +0.274      +4.238      +0.749      0
capture_fast    +6.542      +0.117      +7.237      +0.246      0
==============  ==========  ==========  ==========  ==========  ======

The simulations of the changed netlist gave the results in the table.

=====================================  ==============================================
Simulation                             Result on the P3 netlist of R3
=====================================  ==============================================
ID                                     0x5F0F3001
SW_READY after POWER.ON = 1            3,791 ns
LOADED command                         STATUS 0x0000001B
Spare flop on the way to ON            1 rise
Spare gate edges during the command    60
Spare flop on the way to OFF           1 fall, OFF at 6,764 ns
Root gate edges in OFF                 0
Trial verdict                          TRIAL PASS
Scan shift                             PASS, 16 chains, 7,098 scan flops
Reset check                            PASS, 412 hclk and 874 dsp_clk checks
Power-off simulation                   POWER OFF PASS
=====================================  ==============================================

In the power-off simulation the 62,913 nets of the 62,122 instances on
VDD_SW were forced unknown from 471 ns. The lines of its log were::

    SW powered and out of reset at 6991.0 ns, 314 hclk and 666 dsp_clk checks while unknown
    octant loaded and engine enabled at 210951.0 ns
    rx_tone beats 1024, tx_samp beats 1024 at 367503.3 ns
    POWER OFF PASS

The failing case of review finding P3, a spare on the gated branch, was
simulated too. The
edit list r30/trials/p3_branch_edits.tcl makes the same change, moves the
spare group's gate to its tie-high and its clock to the root gate's output,
in the netlist alone. Its power-up stalls as the review predicts, since the
closed root gate stops the spare stage, which then holds the gate closed::

    ERROR 41631.000 ns power-up: STATUS 00000003 after 40000 ns, PSTATE 3 with SW_READY expected
    TRIAL FAIL

5. Revision bits on R3
----------------------

Each bit of the revision field was switched alone on a fresh copy of R3, and
the netlist of each copy read ID once. Every switch cut one landing, drew a
jumper of 1.700 um, changed Metal2 alone on two nets and left 0 router
violations, with the results in the table.

=====  ======  =======  ============
Bit    Before  Switch   ID read
=====  ======  =======  ============
0      low     PASS     0x5F0F3101
1      low     PASS     0x5F0F3201
2      low     PASS     0x5F0F3401
3      low     PASS     0x5F0F3801
4      high    PASS     0x5F0F2001
5      high    PASS     0x5F0F1001
6      low     PASS     0x5F0F7001
7      low     PASS     0x5F0FB001
=====  ======  =======  ============

Every ID that was read equals 0x5F0F3001 with the bit flipped. The ID check
failed, as it must, on the unchanged netlist with bit 0 expected flipped::

    ERROR 531.000 ns ID reads 5f0f3001, 5f0f3101 expected

6. Switch pairs on R3
---------------------

``make r30-trial-pairs`` tries every switch pair of the layout alone with the
checks of trial_switch.tcl. It is not part of r30-trials. On R3 every pair
switched, in 4.6 minutes. Each switch cut one landing and drew a jumper of
1.700 um, each of the 154 switched nets was one connected piece, each pair
kept one Metal2 dead end, and the router's check found 0 violations. The pairs
are counted in the table.

=================================  =====  ========
Pairs                              Count  Switched
=================================  =====  ========
SW clusters (u_sw.g_spare)         54     54
AON clusters (u_aon.g_spare)       13     13
AON dsp_clk groups                 2      2
Revision bits                      8      8
=================================  =====  ========

The same survey had given 77 of 77 on the layout that the same flow built
before R3 (6_final.def sha256 5d53243ced6c92cc...).

7. Command lines
----------------

The trials on R3 ran with these commands, on four threads, with R3's results
folder as R30_RESULTS::

    make r30-trials R30_RESULTS=FOLDER TRIALS_HOME=FOLDER
    make r30-trial-pairs R30_RESULTS=FOLDER TRIALS_HOME=FOLDER TRIAL_FRESH=1

r30-trials runs r30-trial-p3, r30-trial-p3-gate-checks,
r30-trial-p3-power-off, r30-trial-p3-branch, r30-trial-id and
r30-trial-id-wrong, each of which can also run alone.

8. Not checked
--------------

No sign-off run was made on any trial layout, and no GDS was written for one,
so neither the kit's DRC nor its LVS ran on them. Their timing is the worst
slack of each scene with the router's own extraction. The testbench runs
without the supply forces, so the P3 power-up with SW unknown rests on the
power-off simulation. That the testbench's spare and gate counts can fail was
seen on the first layout's unchanged netlist (no spare edge, 0 gate edges) and
was not repeated on R3. The branch case was simulated but not laid out. No SW
cluster's spare was used in a trial, and the pair survey switches each pair
alone, without a layer comparison or a simulation of the switched netlist.
