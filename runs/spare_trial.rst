.. ---------------------------------------------------------------------------
.. spare_trial.rst  Spare cells under the equivalence checks
.. ---------------------------------------------------------------------------

P1: spare cells under the equivalence checks
============================================

1. Question and trial
---------------------

The sign-off checks equiv and rtl compare the final netlist with their
reference register by register, and have no setting for spare cells. Release
2.0 carries unused spares in its RTL, and release 2.1 takes some of them by a
metal-only change, so both checks must accept unused spares and spares in use,
and still reject a wrong rewiring. This was tried on the synthesized 2.0 netlist
before the first layout of the committed 2.0 flow (section 5). Both checks read only the connections of the final
DEF, so a DEF written from a netlist after a bare floorplan
(flow/r21/netlist_def.tcl) stands in for the layout.

The trial change T makes STATUS bit 13 read a new hclk register that is loaded
with CTRL.ENABLE xor CTRL.PROFILE and cleared by hresetn. In the RTL
(r21/trial/rtl.patch on the 2.0 sources) the register is written out, and the
USED mask of AON cluster 0 leaves out the four spares that the edit list takes.
In the netlist the same change is the edit list r21/trial/edits.tcl, applied by
flow/r21/reconnect.tcl to the synthesized 2.0 netlist. The spares taken are
given in the table.

=======================================  ===============  ==========================================
Spare cell of u_aon.g_spare[0].u_spare   Cell             Function in T
=======================================  ===============  ==========================================
g_ff_hclk_0.u_ff_hclk_0                  sg13g2_dfrbpq_1  the register, on hclk and hresetn as built
g_xor2.u_xor2                            sg13g2_xor2_1    CTRL.ENABLE xor CTRL.PROFILE
g_nand2_0.u_nand2_0                      sg13g2_nand2_1   not (STATUS select and register)
g_and2.u_and2                            sg13g2_and2_1    that term joined into input A1 of the
                                                          read gate of hrdata[13]
=======================================  ===============  ==========================================

The read gate of hrdata[13] is an A21OI that gives not ((A1 and A2) or not
read_phase), so a third factor on A1 adds one more term to the bit's sum.

2. Inputs
---------

The 2.0 netlist, synthesized from the sources of commit f52c7a9 (40 SW and 14
AON clusters), had sha256
d1a3920235aae928d89339c9f32c032c84552b0f6354a62b32cfbd7504bb6d08, with 54,547 cells, 7,035 registers and 1,096 spare cells. The T netlist,
synthesized by the same script, had 54,119 cells and 7,035 registers (one new,
one spare flop left out). Synthesis restructured some unrelated logic, which
the checks must see through as well. Each case was judged by a copy of
signoff/sorata_fft_eco.toml whose variables eco and results name the trial's
folders, without the frozen table of release 1.1. The DEFs were written by
flow/r21/netlist_def.tcl, which applies an edit list through
flow/r21/reconnect.tcl, and each case was run as ``signoff run CONFIG --only
equiv,rtl``. The release 2.1 stage replays the whole trial with ``make
r21-trial R20_HOME=FOLDER``, where FOLDER holds r20/src, r20/design.json and
r20/synth/sorata_fft.v of that netlist.

3. Results
----------

The verdicts are given in the table, with the times of the checks.

==========================  ===================  ==============================  ==============================  ===========
Case                        Reference            equiv                           rtl                             Time
==========================  ===================  ==============================  ==============================  ===========
Unused spares               2.0 netlist and RTL  PASS, 7,035 of 7,035 registers  PASS, 6,654 of 6,859 proved     23 s, 364 s
T by edit list              T netlist and RTL    PASS, 7,035 of 7,035 registers  PASS, 6,654 of 6,860 proved     25 s, 345 s
AND2 on the neighbor input  T netlist and RTL    FAIL, output hrdata[13]         FAIL, output hrdata[13]         44 s, 132 s
XOR2 on PARITY_INJECT       T netlist            FAIL, output hrdata[13]         not run                         48 s
==========================  ===================  ==============================  ==============================  ===========

The two wrong lists (r21/trial/wrong_edits.tcl and
r21/trial/wrong_register_edits.tcl) differ from the right one in one pin each.
The lines of the sign-off command were::

    FAIL  equiv        5 of 6 items passed, 44 s
            fail outputs: 1 of 295 outputs differ from the synthesised netlist: hrdata[13]

    FAIL  equiv        5 of 6 items passed, 48 s
            fail outputs: 1 of 295 outputs differ from the synthesised netlist: hrdata[13]
            note: 1 registers of the synthesised netlist have no partner: u_aon.u_ahb_regs.trial_bit
            note: 1 registers of the final netlist have no partner: u_aon.g_spare[0].u_spare.g_ff_hclk_0.u_ff_hclk_0

4. Findings
-----------

Both checks accept spares in both states with no setting. equiv pairs the
used spare flop, which keeps its cluster name, with the RTL's register by its
function, as it pairs renamed registers. rtl counts 6,859 registers on 2.0 and
6,860 with T, so the 176 spare flops whose D is tied low are constants on both
sides and are not compared, while the one spare flop in use is compared and
proved. rtl leaves 205 and 206 points to its random runs, the multipliers'
registers as in release 1.1.

A register without a partner is only a note of equiv. The wrong register input
failed through the output that the register feeds, so a change whose register
reaches no compared point would pass. Every register of a real change feeds an
output, another register or a macro pin, which are all compared.

The check structure, run on the unused case for information, fails only on
the 16 scan inputs and outputs that the trial netlist leaves unstitched, and
raises nothing on the spares.

5. Order
--------

The trial ran on 2026-12-26 from about 03:00 to 03:25. Development layouts of
the 2.0 netlist in the layout flow's own folders ran beside it, the first of
which reached GDS at 03:22, while the first layout of the committed 2.0 flow,
whose successor became run R1, started at 03:49, after the trial's verdicts.

6. Not checked
--------------

The trial netlist itself is not laid out, and the trial takes only AON spares
on hclk. The edit lists name nets of the 40 and 14 cluster netlist above (the
2.0 sources before the cluster counts were set to 54 and 13 by the
floorplan's grid) and stop at the first pin that does not fit, so they replay
only on that netlist.
