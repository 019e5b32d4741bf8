.. ---------------------------------------------------------------------------
.. r21_release.rst  Release 2.1: the metal-only ECO on release 2.0
.. ---------------------------------------------------------------------------

R2: release 2.1
===============

1. Cause and fix
----------------

In releases 1.1 and 2.0, dsp_clk stopping between a command's execution and
its acknowledge lets the late acknowledge answer the next request, which the
interface excluded by a rule on dsp_clk. Release 2.1 removes the rule
(Sorata-FFT Release 2.1 ECO Plan). SW reports a level, cmd_busy, while it holds
a request or an accepted command, through the status clamp and a two-flop hclk
synchronizer, and the command channel gains a state WITHDRAWN (the unused code
3 of channel_state). A withdrawn command keeps cmd_req and its fields until SW
has seen it, and the channel is released only when cmd_busy has fallen, so a
late answer can never reach the next request. ID reads 0x5F0F2101.

The plan and the interface change came first, and a review of them gave the
findings T1 to T13 in the design review. The clock stop sweep came next, and
failed on the 2.0 RTL (r21/README.rst gives the failing run). The RTL change,
r21/rtl.patch, and the masks of the spares it takes, r21/spares.patch, came
last. equiv compares the layout with the synthesized 2.1 RTL, which holds only
the spares left unused.

2. Metal-only stage
-------------------

``make r21-build`` takes the final database of release 2.0 and moves only
pins of spare cells, tie cells and the nets they join, by the edit list
r21/edits.tcl (flow/r21/metal_eco.tcl). It destroys the wires of the touched
nets, routes them incrementally on Metal2 to Metal5, and stops if a cell was
added, removed, moved or resized, if the supply wiring or the fill changed, if
a net is left unrouted, or on any router or antenna violation. Then
flow/r21/id_switch.tcl moves bit 0 of the revision field from its low tie to
its high tie by cutting and joining Metal2 alone, and
scripts/r21_id_layers.py compares the layout before and after that step and
fails unless Metal2 alone changed, on the two tie nets. The flow's own last
stages then write the final database, netlist, parasitics and GDS.

The goals were set in signoff/sorata_fft_r21.toml before the first run: no
cell added, removed, moved or resized, and at most 100 nets rerouted. The
frozen table starts from the final layout of release 2.0 and keeps ports,
pins, pin order, outline, placement and base layers, and the layers TopVia1,
TopMetal1, TopVia2 and TopMetal2.

3. Spares used
--------------

The change takes 16 spares of three clusters near the logic it joins, one in
SW beside the command receiver and two in the AON strip under the spine, given
in the table with their places (lower left corner).

==================================================  ================  ==================
Spare cell                                          Cell              Place (um)
==================================================  ================  ==================
u_sw.g_spare[29].u_spare.g_ff_dsp_0.u_ff_dsp_0      sg13g2_sdfrbpq_1  2430.24, 665.28
u_sw.g_spare[29].u_spare.g_nor2_0.u_nor2_0          sg13g2_nor2_1     2459.04, 665.28
u_sw.g_spare[29].u_spare.g_nor2_1.u_nor2_1          sg13g2_nor2_1     2459.52, 661.50
u_sw.g_spare[29].u_spare.g_nand2_0.u_nand2_0        sg13g2_nand2_1    2457.60, 661.50
u_aon.g_spare[8].u_spare.g_ff_hclk_0.u_ff_hclk_0    sg13g2_sdfrbpq_1  2453.28, 60.48
u_aon.g_spare[8].u_spare.g_ff_hclk_1.u_ff_hclk_1    sg13g2_sdfrbpq_2  2436.48, 56.70
u_aon.g_spare[8].u_spare.g_and2.u_and2              sg13g2_and2_1     2464.80, 52.92
u_aon.g_spare[8].u_spare.g_tap_open_status...       sg13g2_buf_2      2469.60, 52.92
u_aon.g_spare[7].u_spare.g_nand2_0.u_nand2_0        sg13g2_nand2_1    2184.48, 60.48
u_aon.g_spare[7].u_spare.g_nor2_0.u_nor2_0          sg13g2_nor2_1     2186.40, 52.92
u_aon.g_spare[7].u_spare.g_nor2_1.u_nor2_1          sg13g2_nor2_1     2186.40, 60.48
u_aon.g_spare[7].u_spare.g_and2.u_and2              sg13g2_and2_1     2176.80, 52.92
u_aon.g_spare[7].u_spare.g_o21ai.u_o21ai            sg13g2_o21ai_1    2176.80, 56.70
u_aon.g_spare[7].u_spare.g_mux2.u_mux2              sg13g2_mux2_1     2165.76, 52.92
u_aon.g_spare[7].u_spare.g_inv_1.u_inv_1            sg13g2_inv_1      2187.84, 56.70
u_aon.g_spare[7].u_spare.g_inv_4.u_inv_4            sg13g2_inv_4      2173.92, 56.70
==================================================  ================  ==================

The SW spare flop holds cmd_busy, on the ungated dsp_clk and the SW reset, as
all SW spare flops are. The two AON flops of cluster 8 are the synchronizer's
stages, on hclk and hresetn, both of one cluster as the plan requires. Each
used spare flop stays on its scan chain: the cmd_busy flop at position 475 of
chain 9 (dsp_clk, 482 flops) and the two stages at positions 98 and 129 of
chain 14 (hclk, 295 flops), as the scan chain view of the 2.1 layout gives
them. The status clamp enable is tapped at
cluster 8's tap buffer, whose open output now drives the clamp AND2, so no
net at the fanout limit takes a load. The other nets that take new loads are
cmd_req_sync, cmd_accepted[0] to [2], channel_state[0], the stored
channel_state[1], cmd_busy_sync and the channel's next-state terms of release
2.0 (r21/edits.tcl names each). The D pins of channel_state[1],
channel_state[0] and cmd_req move to the new next state. No spare was short.

4. Nets and layers
------------------

The stage's record (build/reports/ihp-sg13g2/sorata_fft/r21/r21_record.txt)
lists 38 nets whose pins changed: the inputs and outputs of the taken spares,
the nine tie nets that gave up spare inputs, the nets that take new loads
and the two nets of the revision bit. The router rerouted 29 more nets that
kept their pins, moved aside to fit the new wires, so 67 nets were rerouted in
all, against the goal of at most 100. The signal wiring by layer is given in
the table. No supply shape, fill cell or wire above Metal5 changed.

=======  ============  ==============  ==============
Layer    Nets changed  Length before   Length after
=======  ============  ==============  ==============
Metal1   1             4.2 um          3.7 um
Metal2   62            895,849 um      896,571 um
Metal3   53            1,587,781 um    1,589,135 um
Metal4   27            1,515,870 um    1,516,266 um
Metal5   17            1,571,429 um    1,571,447 um
=======  ============  ==============  ==============

The nets whose pins changed, from that record, are::

    Nets whose pins changed: 38
      net                                      state          pins  layers rewired
      _000005_                                 changed     6 -> 7    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      _000960_                                 changed     2 -> 3    Via1 Metal2 Via2 Metal3
      _000997_                                 changed     2 -> 3    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      _001101_                                 changed     2 -> 4    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      _001515_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _001528_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _001543_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _001604_                                 changed     1 -> 1    Metal1 Via1 Metal2
      _001679_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      _001752_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _002407_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _002450_                                 changed     1 -> 2    Via1 Metal2
      _002770_                                 changed     4 -> 5    Via1 Metal2 Via2 Metal3
      _002908_                                 changed     2 -> 2    Via1 Metal2
      _005224_                                 changed     1 -> 3    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      _005273_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _006975_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _007006_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _007023_                                 changed     1 -> 3    Via1 Metal2 Via2 Metal3
      _009142_                                 changed     7 -> 8    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      _017346_                                 changed     3 -> 4    Via1 Metal2 Via2 Metal3
      _017347_                                 changed     3 -> 3    Via1 Metal2 Via2 Metal3 Via3 Metal4
      _022129_                                 changed     1 -> 2    Via1 Metal2 Via2 Metal3
      _025628_                                 changed     3 -> 3    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      _025643_                                 changed     2 -> 1    Via1 Metal2 Via2 Metal3 Via3 Metal4
      tie_lo_153_net                           changed     9 -> 8    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      tie_lo_154_net                           changed     9 -> 8    Via1 Metal2
      tie_lo_156_net                           changed     9 -> 4    Via1 Metal2
      tie_lo_26_net                            changed     9 -> 8    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      tie_lo_27_net                            changed     9 -> 6    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      tie_lo_28_net                            changed     9 -> 3    Via1 Metal2 Via2 Metal3
      tie_lo_29_net                            changed     9 -> 3    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      tie_lo_30_net                            changed     9 -> 7    Via1 Metal2
      tie_lo_32_net                            changed     9 -> 7    Via1 Metal2
      u_aon.u_ahb_regs.channel_state[0]        changed     6 -> 8    Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      u_sw.u_cmd_rx.cmd_accepted[0]            changed     3 -> 4    Via1 Metal2 Via2 Metal3 Via3 Metal4
      u_sw.u_cmd_rx.cmd_accepted[1]            changed     3 -> 4    Via1 Metal2 Via2 Metal3 Via3 Metal4
      u_sw.u_cmd_rx.cmd_accepted[2]            changed     3 -> 4    Via1 Metal2 Via2 Metal3 Via3 Metal4

The revision bit was moved after routing, and the comparison of the layout
before and after that step found Metal2 alone changed, on its two nets (each
tie keeps its own Via1 landing, which moves between the two nets with its
tie)::

    Net                              Pins  Layers that differ
    _001604_                         yes   Metal2, Via1 (moved between nets)
    _002908_                         yes   Metal2, Via1 (moved between nets)

    Layers changed in the layout: Metal2
    PASS: only Metal2 changed, on 2 nets

The worst slacks of the stage's own timing on extracted parasitics, before and
after, are given in the table. No repair was needed, so no spare buffer or
delay cell was used for timing.

=============  ===============  ===============  ===============
Scene          Setup (ns)       Hold (ns)        Removal (ns)
=============  ===============  ===============  ===============
func, slow     +0.534, +0.534   +0.205, +0.205   +0.545, +0.545
func, fast     +3.768, +3.769   +0.110, +0.110   +0.186, +0.186
shift, slow    +1.037, +1.037   +0.205, +0.205   +0.560, +0.560
shift, fast    +6.117, +6.117   +0.110, +0.110   +0.186, +0.186
=============  ===============  ===============  ===============

The stage's own timing is not the sign-off command's, which adds its own
derates and gave +0.452 ns of setup slack on both R1 and R2.

.. image:: layout_r21.png

The used spares are marked in the picture, the cells of SW cluster 29 in rib A
east and those of AON clusters 7 and 8 in the strip under the spine, with the
new wires between them (zoomed, from ``make r21-picture``).

5. Runs
-------

The closing runs of all four releases are given in the table, each from a
clean clone with its figures recorded (``--record``) and then judged by the
release bars. L8 and E3 rebuild releases 1.0 and 1.1 under the limits' new
size_ratio of 1.0, and R1 is release 2.0.

======  ========  ==========================================  ==========================================
Run     Commit    Command                                     Outcome
======  ========  ==========================================  ==========================================
L8      a29ea62   ``make signoff SIGNOFF_ARGS=--record``      SIGNOFF PASS (29 passed), own checks pass
L8      a29ea62   ``make release``                            SIGNOFF PASS (30 passed, record included)
E3      a29ea62   ``make eco SIGNOFF_ARGS=--record``          SIGNOFF PASS (30 passed), own checks pass
E3      a29ea62   ``make eco-release``                        SIGNOFF PASS (31 passed, record included)
R1      5f0b502   ``make r20 SIGNOFF_ARGS=--record``          SIGNOFF PASS (30 passed), own checks pass
R1      5f0b502   ``make r20-release``                        SIGNOFF PASS (31 passed, record included)
R2      146ac63   ``make r21 SIGNOFF_ARGS=--record``          SIGNOFF PASS (30 passed), own checks pass
R2      146ac63   ``make r21-release``                        SIGNOFF PASS (31 passed, record included)
======  ========  ==========================================  ==========================================

The runs could not all be made from one commit in the time, since one whole
sign-off run goes at a time and each release takes about 45 minutes. The
commits after a29ea62 and 5f0b502 change no input of releases 1.0, 1.1 and
2.0 but the documents and the build targets of the later releases, and their
layouts were rebuilt from clean clones of 146ac63 with the same final DEFs,
given by sha256 in the table.

=======  ===========================================  ==================
Release  Final DEF, sha256 (first 16)                 Rebuilt at 146ac63
=======  ===========================================  ==================
1.0      ec790156684e8c15                             ``make gds``, equal
1.1      4d76971b53ebc36b                             ``make eco-build``, equal
2.0      57a908a8d38663d1                             ``make r21`` (its 2.0 stage), equal
=======  ===========================================  ==================

The netlist runs on the kit's SRAM models (``make kit-models-gatesim-r21``)
passed 20 of 20, the hand-off views of R2 passed their checks (16 chains and
7,073 scan flops in the scan chain view), and shelf power on R2 is 1.82 mW with
VDD_SW off and 18.05 mW powered but idle at typ, as on R1. These three were
run on the development build of 146ac63, whose final DEF equals that of R2.

The sign-off command's verdict on R2 included these lines::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS sorata_fft_r21: 30 passed; not applicable: rebuilt, levels, faults, record

Each frozen item found 0 changes: ports, pins, pin_order, outline, placement,
base_layers, and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2. The
goals read 0 cells added, removed, moved and resized, and 67 nets rerouted (at
most 100). equiv proved 7,073 of 7,073 registers' next states against the
synthesized 2.1 RTL, which holds the spares left unused. gatesim ran the 2.1
bench, the clock stop sweep included, on the synthesized and the final
netlists, from three random starts and all ones. The figures of R2 beside R1
are given in the table.

=================================  ==============  ==============
Figure                             R1 (2.0)        R2 (2.1)
=================================  ==============  ==============
Setup slack, func, slow            +0.452 ns       +0.452 ns
Hold slack, fast                   +0.118 ns       +0.119 ns
Cells after synthesis              54,854          54,769
Instances after layout             64,502          64,502
Power, peak window                 180.82 mW       180.82 mW
Mutants caught, all and control    26/30, 17/20    26/30, 17/20
=================================  ==============  ==============

The reference netlist of R2 has 85 cells fewer than that of R1, because it
leaves out the 16 spares that the change takes and is synthesized afresh.

6. Not checked
--------------

Only bit 0 of the revision field has been moved by the Metal2 switch; the
other seven were not tried. The router's own rule check does not count faults
on nets of fewer than two pins, such as the low tie's landing after the
switch, whose spacing rests on the sign-off drc and routing checks. A
synchronizer stage resolving late is not simulated, and no MTBF was computed
for u_cmd_busy_sync; the plan's rule that both stages come from one cluster
holds. The review's cases T3 (a stop at the third edge after a SW reset), T8
(a runt clock phase) and T11 (hresetn with test_mode 1) have no bench point of
their own. The kit's extra DRC rules and density rules were not run on R2.
The edit list names nets and tie nets of the one 2.0 layout it was written
for, and stops at the first pin that does not fit another. No test-pattern
generator is installed, so no patterns were regenerated for the reused spare
flops.
