.. ---------------------------------------------------------------------------
.. eco_release.rst  Release 1.1: the functional ECO of the crossing
.. ---------------------------------------------------------------------------

E1 and E2: release 1.1
======================

1. Cause and fix
----------------

Release 1.0 has two limitations of the register interface: a dsp_rst_n just
after SW has acknowledged a command can make AON report the command as refused
although SW carried it out, and a supply fault during a snapshot copy can leave
the status mirrors torn. Release 1.1 removes both by a functional ECO of the
crossing between SW and AON (Sorata-FFT Release 1.1 ECO Plan). SW answers on
one of two lines (cmd_ack carried out, cmd_nak refused), each with its own
synchronizer in AON, and raises cmd_ack one edge after a table write has
reached the macros. A command that gets no answer sets the new STATUS.CMD_LOST.
AON copies each snapshot into a holding register and commits it to the mirrors
three hclk edges later, only while no fault has been seen. ID reads 0x5F0F1101.

The RTL and layout scripts of release 1.0 stay frozen. eco/rtl.patch and
eco/bench.patch are applied to a copy under build/eco/, the copy is
synthesized with the release 1.0 script, and a scripted stage imports the
changed cones into the final database of release 1.0, places the new cells in
their own power region with every start cell locked, splices the new flops
into a chain of their clock, routes incrementally, repairs all four modes at
the slow and fast corners, and finishes with the flow's own last stages. The
block has no spare cells, so a metal-only version of the change was not
possible, and the ECO adds and removes cells.

2. Bench checks on both RTLs
----------------------------

The sweeps of the bench patch were written first and run on the release 1.0
RTL, where both fail (``make eco-bench-old``)::

    ERROR [cmd_reset_sweep] TWIDDLE write: CMD_REFUSED for a command that SW does not refuse at 38 points
    ERROR [cmd_reset_sweep] LOADED: CMD_REFUSED for a command that SW does not refuse at 38 points
    snapshot sweep: snapshot point 12, fault 6 hclk cycles and 1.5 ns after an update: PARITY_COUNT 680
        from 121.5 ns before the fault, 0 after it: mirrors hold no whole snapshot

At 35 of the 38 TWIDDLE points the word had been written, and 6 of the 36
faults left the mirrors torn or cleared. On the patched RTL both sweeps pass,
with the outcomes given in the table, and so do the eleven other bench runs
(``make eco-bench-new``).

=============================  ====  =====================  ===================  =======
Command of the sweep           Done  Carried out, lost      Not carried out,     Refused
                                                            lost
=============================  ====  =====================  ===================  =======
TWIDDLE write                  74    18                     38                   0
TWIDDLE write during BIST      0     0                      35                   95
LOADED                         74    0                      56                   0
=============================  ====  =====================  ===================  =======

No point reported a refusal of a carried-out command, or a command as done
that had no effect. Of the 36 snapshot faults, 28 kept the last commit and 8
committed a whole copy after the fault.

3. Runs
-------

All three builds were made from clean clones, and the release runs in the
clone of L7 and E2 after their figures had been recorded in runs/signoff.csv.
The runs are given in the table.

======  ========  ======================================  ==========================================
Run     Commit    Command                                 Outcome
======  ========  ======================================  ==========================================
E1      b788115   ``make eco SIGNOFF_ARGS=--record``      SIGNOFF FAIL: parasitics, power and ir
L7      2570bb8   ``make signoff SIGNOFF_ARGS=--record``  SIGNOFF PASS (29 passed), own checks pass
E2      2570bb8   ``make eco SIGNOFF_ARGS=--record``      SIGNOFF PASS (30 passed), own checks pass
L7      cfba242   ``make release``                        SIGNOFF PASS (30 passed, record included)
E2      cfba242   ``make eco-release``                    SIGNOFF PASS (31 passed, record included)
E2      6a87d66   ``make eco-drc-extra``                  drc PASS with the kit's extra rules (1,803 s)
======  ========  ======================================  ==========================================

E1 failed because the import stored the names of new cells and nets with
plain brackets, where the database keeps them escaped. The written netlist and
the DEF then disagreed on 189 nets, which lost their parasitics::

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 189 of 63454 loaded nets have no or partial parasitics (unrouted or open?)

The import now escapes them (094a9b3). Every other check of E1 passed. L7 is
release 1.0 rebuilt with the capture mode, with the same layout and figures as
L5 and L6.

4. What the ECO changed
-----------------------

The changes against the final layout of release 1.0 are given in the table.
The figures are the sign-off command's on E2, and the split is the ECO
record's (build/reports/ihp-sg13g2/sorata_fft/eco/eco_record.txt).

===========================  =======  ==================================================
Figure                       E2       Made of
===========================  =======  ==================================================
Cells added                  561      76 flops and 414 gates of the new cones, 25 tree
                                      buffers and ties, 46 repair cells
Cells removed                380      the cmd_ok register, its clamp, 292 gates and 86
                                      repair buffers that only fed the old cones
Cells resized                0
Start cells moved            0
Nets rerouted                1,440
Router violations            0
===========================  =======  ==================================================

The 72 new AON flops join chain 14 (now 269 flops) and the four new SW flops
chain 9 (now 473, less the removed cmd_ok), so the block has 6,859 scan flops
on 16 chains. Legalization placed 172 new cells more than 12 rows from the
point their connections asked for, the farthest (u_sw.u_cmd_rx.eco_34) by
226.6 um, because the rows around the AON register block and the command
receiver are full. Timing is met with them there. The new cells are marked in yellow in the picture, most of them in the
AON strip under the spine.

.. image:: layout_e2.png

The sign-off figures before and after are given in the table.

=================================  ==============  ==============
Figure                             L7 (1.0)        E2 (1.1)
=================================  ==============  ==============
Setup slack, func, slow            +0.939 ns       +0.942 ns
Hold slack, fast, every mode       +0.103 ns       +0.104 ns
Shift and capture, slow            +3.841 ns       +3.648 ns
Cells after synthesis              53,009          53,113
Instances after layout             62,517          62,698
Utilization                        51.8%           51.9%
Power, peak window                 178.95 mW       179.21 mW
Static IR drop, VSS                1.07%           1.07%
Mutants caught                     26 of 30        27 of 30
Control mutants caught             17 of 20        17 of 20
=================================  ==============  ==============

The worst setup path of E2 is still slot_transmit to g_bank[4].write_data_q[30]
(func, slow), and the worst hold path rx_samp_data[20] to the receive beat
register (fast). The shift and capture figure is the recovery of dsp_rst_n at a
BIST compare flop, 0.19 ns less than before because the new SW flops load the
reset tree. The peak window moved from 388.8 us to 421.3 us of the workload
run, because each command is now acknowledged three dsp_clk edges later.

The sign-off command's verdict on E2 was::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 380 changes
    PASS  gatesim      24 of 24 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS sorata_fft_eco: 30 passed; not applicable: rebuilt, levels, faults, record

5. Not checked
--------------

The kit's density rules were not run on E2, and the SRAM macros are black
boxes to the DRC deck. A
simulation without delays cannot show a synchronizer's first stage resolving
late, so that part of the plan rests on its argument. dsp_clk stopping between
a command's execution and its acknowledge is excluded by an interface rule, not
by the design.
