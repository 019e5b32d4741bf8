.. ---------------------------------------------------------------------------
.. r20_release.rst  Release 2.0: the base with spare cells
.. ---------------------------------------------------------------------------

R1: release 2.0
===============

1. Design and flow
------------------

Release 2.0 has the function of release 1.1, laid out afresh with spare cells
for metal-only changes, and an ID register whose revision field comes from one
tie-high and one tie-low cell per bit (ID 0x5F0F2001). The sources are the
frozen RTL of release 1.0 with the 1.1 patches and r20/rtl.patch and
r20/bench.patch, made by ``make r20-src``. The layout uses its own flow
configuration, flow/r20/config.mk, whose hooks wrap those of release 1.0 and
leave them as they are. The spare plan is in Sorata-FFT Specification, section
Floorplan, Spare cells.

Before the first layout of the committed 2.0 flow, a trial on the synthesized
2.0 netlist showed that the sign-off checks equiv and rtl accept the spares
both unused and used, and fail a wrong rewiring (runs/spare_trial.rst, which
also gives the development layouts that ran beside it).

2. Runs
-------

The first layout of the committed flow failed the project's clock report on
one SRAM, because routing took 60 ps off the clock advance that the tree step
had set with a margin of 50 ps::

    MISS slow/func: u_sw.g_bank[3].u_bank.u_macro advance 0.690 ns under 0.7 ns
    MISS fast/func: u_sw.g_bank[3].u_bank.u_macro advance 0.300 ns under 0.3 ns

The 2.0 tree step got 100 ps and 60 ps of margin (1554f73), and the least
advance is now 0.763 ns slow (bank 4) and 0.334 ns fast. R1 is the rebuild from
a clean clone of 5f0b502, whose final DEF equals that of the development build
(sha256 57a908a8...). The runs are given in the table.

======  ========  ======================================  ==========================================
Run     Commit    Command                                 Outcome
======  ========  ======================================  ==========================================
R1      5f0b502   ``make r20 SIGNOFF_ARGS=--record``      SIGNOFF PASS (30 passed), own checks pass
R1      5f0b502   ``make r20-release``                    SIGNOFF PASS (31 passed, record included)
======  ========  ======================================  ==========================================

The sign-off command's verdict on R1 included these lines::

    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sorata_fft_r20: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen items (ports, pins, pin_order, outline) each found 0 changes
against the final layout of release 1.0. The mutants caught were 26 of 30 and
17 of 20 in control logic, and the seven that survive are those of releases
1.0 and 1.1 (tb/README.rst). The runs below were made on the development build
of the same commit, whose layout is byte-identical. They are given in the table.

=============================================  ===========================================================
Run                                            Outcome
=============================================  ===========================================================
own checks (``make r20-own-checks``)           scan shift, reset X, power-off four-state, clock report and
                                               TopMetal2 spacing pass
spare check (``make r20-spare-check``)         pass: every spare fixed, dont_touch, in its region and on
                                               its supply, flops on their clock, reset and scan trees,
                                               214 spare flops walked to a scan output
revision check (``make r20-id-check``)         pass: router rule check clean around the 16 landings
``make handoff`` (2.0 layout)                  pass: 16 chains and 7,073 scan flops in the scan chain view
``make kit-models-gatesim-r20``                pass, 20 of 20 runs (the BIST fault run and the
                                               sweep run left out, as on E2)
``make shelf-power`` (2.0 layout)              pass, figures in section 5
``make r20-drc-extra``                         drc PASS with the kit's extra rules (2,554 s)
=============================================  ===========================================================

3. Spare cells
--------------

The netlist holds 1,338 spare cells and 16 revision ties, 2.5% of its 54,854
cells. The size check counts 51,445 cells against the ceiling of 64,000,
buffers and ties aside, of which 1,018 are spares. The spares by type and
domain are given in the table.

=========================  ======  ======
Cell                       SW      AON
=========================  ======  ======
nand2, nor2 (each)         108     26
and2, xor2, mux2, a21oi,   54      13
o21ai, delay (each)
inv_1, inv_4 (each)        54      13
buf_1, buf_4 (each)        54      13
scan flop on dsp_clk       162     26
scan flop on hclk          0       26
buf_2 taps                 108     78
revision ties              0       16
clusters                   54      13
area                       19,105  5,920 um2
=========================  ======  ======

Each cluster was placed at the centre of its grid rectangle and fixed. The
farthest logic cell lies 281.5 um from a cluster of its domain in SW and
188.2 um in AON, against the rule's 300 um. The spare flops join the chains of
their clock in their domain, so chain 14 (AON, hclk) now runs along the whole
strip, with a longest hop of 576 um against 78 um before.

4. Layout
---------

The figures of R1 are given beside those of run E2 (release 1.1) in the
table.

=================================  ==============  ==============
Figure                             E2 (1.1)        R1 (2.0)
=================================  ==============  ==============
Setup slack, func, slow            +0.942 ns       +0.452 ns
Hold slack, fast, every mode       +0.104 ns       +0.118 ns
Shift and capture, slow            +3.648 ns       +0.938 ns
Cells after synthesis              53,113          54,854
Instances after layout             62,698          64,502
Cell area                          0.955 mm2       0.983 mm2
Utilization                        51.9%           52.2%
Power, peak window                 179.21 mW       180.82 mW
Static IR drop, VSS                1.07%           1.07%
Router violations                  0               0
=================================  ==============  ==============

The worst setup path, in mode func at the slow corner, runs from the slot
controller's role register to the write data of bank 4 at the far end of rib
A::

    Startpoint: u_sw.u_slot_ctrl.role_xform[0]$_DFFE_PP0P_
    Endpoint: u_sw.g_bank[4].u_bank.write_data_q[20]$_DFFE_PP_
                                            0.4524   slack (MET)

This section first said that the worst path was that of release 1.0, which
starts at the slot_transmit flag, and section 6 gives that path +0.602 ns,
against the run's worst of +0.452 ns. On R1 the slot_transmit path is the
fourth in the sign-off report, and the worst starts at role_xform[0]. The cause of the fall from +0.942 ns in release 1.1 is given in the
record B1: baseline power of release 2.1, section 6. The worst hold
path is a spare flop's scan output into the next flop's scan input. The shift
and capture figure is a spare tap's open output, which the 9.4 ns bound from
dsp_rst_n also times. Utilization of the AON strip is 13.0%, and 30.1% under the
spine, where no 100 um window is above 38.4% (51% in release 1.0), so the rows
around the AHB registers and the command receiver have room.

.. image:: layout_r20.png

The spare clusters are marked in yellow, on the grid over the spine, the ribs,
the free slot of row 2 and the AON strip.

5. Power of the spares
----------------------

The clock and leakage power of the spare cells, from scripts/spare_power.py
on the shelf power run of the final layout (SW powered, transform disabled,
clocks running), are given in the table. The clock power is the spare flops'
own internal power and their clock pins' load on the tree.

======  =====  ===============  =============  ===========  ===========
Domain  Cells  Flops, internal  Tree load      Leakage typ  Leakage slow
======  =====  ===============  =============  ===========  ===========
SW      1,026  0.740 mW         0.073 mW       0.25 uW      1.02 uW
AON     328    0.175 mW         0.017 mW       0.08 uW      0.33 uW
======  =====  ===============  =============  ===========  ===========

The spares thus cost 1.00 mW of clock power at typ, against 180.8 mW at peak.
The clock trees that reach them cost more: in the AON strip the hclk and
dsp_clk trees now run to both ends of the strip, and the strip's tree power
rose from 0.63 to 1.04 mW. Shelf power with VDD_SW off rose from 1.25 mW (E2)
to 1.82 mW at typ, and idle power from 16.22 to 18.05 mW. The shelf figures
are given in the table.

=============================  ==========  ==========
Scenario, typ                  E2 (1.1)    R1 (2.0)
=============================  ==========  ==========
VDD_SW off                     1.25 mW     1.82 mW
VDD_SW off, dsp_clk stopped    0.85 mW     1.12 mW
powered, idle                  16.22 mW    18.05 mW
=============================  ==========  ==========

6. Layout weaknesses of 1.0 and 1.1
-----------------------------------

The slot_transmit flag still reaches the write data of every bank through
minimum-size gates on long wires. On the R1 layout its path to bank 4 has
+0.602 ns at sign-off, behind three paths from role_xform[0] (it was the worst
path of release 1.0, at +0.939 ns there), and
an inv_1 on it drives 235 fF with a slew of 1.47 ns (258 fF in release 1.0),
from a timing report of the final DEF at the slow corner. The post-route repair
of 2.0 runs with a setup margin of 0.5 ns, which the path exceeds, so the
repair leaves that inverter as it is. The weakness stands; a repair of the
transition on long nets, or a margin above the path's slack, would size it.
The west mouth of
rib A was measured with scripts/utilization.py as wires crossing the spine's
edge per track in the most crowded 20 um: 90% of one layer's tracks, against
88% in release 1.0. The 108% figure of release 1.0 could not be reproduced by
this measure, and a lower mouth density, judged at global route, cost 0.85 ns
of setup on the multipliers, so the mouth was left as it is. The free slot of
row 2 now holds ten of rib B's east clusters and some of rib B's mouth logic,
and is otherwise empty. No cell was legalized far from its connections, because
2.0 is a new layout rather than an ECO.

7. Not checked
--------------

The kit's density rules were not run, and the block has no metal fill. The
Metal2 landings of the revision ties were checked by the router's rules and by
the sign-off DRC. The AON dsp_clk reset reaches the strip's end clusters
through about 20 repair buffers, and the hresetn tree is 10 levels deep against
5 in release 1.0. Both meet timing, and neither cause was found.
