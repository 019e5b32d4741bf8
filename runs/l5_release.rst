.. ---------------------------------------------------------------------------
.. l5_release.rst  Release candidate: overflow, hresetn, ECO and mutants
.. ---------------------------------------------------------------------------

L5: release candidate
=====================

1. Cause and fix
----------------

Run L4 ended SIGNOFF OPEN with mutants at 24 of 30 against 26, started
detailed routing with 4 tracks of global-route overflow, and timed hresetn by
nothing but a 9.4 ns bound. L5 closes each at its cause.

* Overflow. The 4 tracks stood at the strip's corner near x 2,218 um, where
  about 290 wires of the bus, test and power pins ran east along the strip,
  because those pins lay east of the spine. The whole pin band is now centred
  under the spine (x 949 to 2,813 um). The next hot spot, the west mouth of
  rib A, gets a cell density cap of 35% within 100 um of the spine's edges at
  every rib mouth, the reserves of Metal3 and Metal5 fall to 0.30 and 0.05 for
  placement and to 0.20 on Metal3 at routing, and the first routes get 100
  negotiation iterations. The flow now stops before detailed routing on any
  overflow (flow/overflow.tcl).
* hresetn. It is timed as an hclk input with the AHB budget (0 to 10 ns), so
  recovery and removal are checked at the 196 AON flops that it resets, and
  setup and hold at the one (supply_ok) that takes it as data.
* ECO. A scripted stage on the routed database (flow/eco.tcl) repairs every
  mode at both corners from extracted parasitics and reroutes what it touched.
* Mutants. The bench gains a BIST run with a stuck cell in each macro in turn,
  and checks the SW reset's release to the cycle.

The layout was built from a clean clone of commit 5c81caf (RTL frozen at
5338f16) with ``make signoff SIGNOFF_ARGS=--record``, which runs the flow to
GDS, the whole sign-off with ``--record`` and the project's own checks.

2. Results
----------

The figures before and after are given in the table.

===========================  ==================  ==================
Figure                       L4                  L5
===========================  ==================  ==================
Setup slack, worst mode      +0.206 ns           +0.939 ns
Hold slack                   +0.113 ns           +0.103 ns
hresetn recovery, removal    not timed           +8.31 ns, +0.26 ns
Cells after synthesis        52,984              53,009
Instances after layout       61,809              62,517
Global-route overflow        4 tracks            0
Router violations            0                   0
Cell area                    0.941 mm2           0.948 mm2
Power, peak window           176.7 mW            179.0 mW
Static IR drop, worst net    1.07% (VSS)         1.07% (VSS)
Mutants caught               24 of 30            26 of 30
Control mutants caught       16 of 20            17 of 20
===========================  ==================  ==================

The sign-off command's verdict on L5 was::

    PASS  slack        63 of 63 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS sorata_fft: 29 passed; not applicable: frozen, rebuilt,
          levels, faults, record

The IR items read 0.949% on VDD_SW, 0.095% on VDD_AON and 1.069% on VSS
against the specification's 1.6%. The ECO stage added 9 hold cells (8
sg13g2_buf_1 and one sg13g2_dlygate4sd1_1), resized, removed and moved
nothing, rerouted 18 nets and needed no antenna repair. Its own timing before
and after::

    Scene        Setup (ns)   Hold (ns)   Recovery (ns)   Removal (ns)
    func_slow    1.048        0.307       4.073           0.573
    func_fast    3.904        0.103 -> 0.114   7.296      0.193
    shift_slow   5.623        0.307       3.983           0.751
    shift_fast   8.049        0.103 -> 0.114   7.109      0.262

The release run (``make release``, that is ``signoff run
signoff/sorata_fft.toml --release``) on the same build, from commit ddfdace
with the figures above recorded, gave::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS sorata_fft: 30 passed; not applicable: frozen, rebuilt,
          levels, faults

The project's own checks on the same layout gave::

    SCAN SHIFT PASS           16 chains, 6,784 scan flops
    RESET X PASS              412 hclk and 874 dsp_clk checks
    POWER OFF PASS            61,472 nets forced unknown, then 1,024 beats
                              each way bit-exact
    PASS clock report         SRAM advance at least 0.851 ns slow and
                              0.371 ns fast
    PASS TopMetal2 spacing    166 shapes, none wider than 5 um

3. Worst paths
--------------

The worst paths of the sign-off timing reports (scripts/worst_paths.py on the
timing folder of the run) are given below::

    setup  +0.939 ns  func and swoff, slow_1p08V_125C
           u_sw.u_slot_ctrl.slot_transmit -> u_sw.g_bank[4].u_bank.write_data_q[30]/D
    hold   +0.103 ns  func, swoff and shift, fast_1p32V_m40C
           rx_samp_data[20] -> u_sw.u_rx_samp.beat_q[20]/D

The setup path runs from the slot controller's direction flag, which selects
the write data of every bank, to bank 4 at the far end of a rib. Of its
arrival of 10.63 ns, an inv_1 driving 258 fF and an a22oi_1 driving 81 fF take
1.23 and 1.47 ns, and two inverters on the long wire another 2.1 ns. The hold
path is a stream input with its budget's minimum delay of 0 ns, captured by a
register whose clock arrives 0.12 ns after the mean arrival that the budget
counts from. What would be tried next is a setup repair with a margin in the
ECO stage, which would size up those drivers, and a tree that brings the
input registers of the streams to the mean arrival.

4. Open and unchecked
---------------------

The kit's extra DRC rules, which the configuration leaves out above 10,000
cells, were run once on this layout with ``make drc-extra``::

    PASS  drc          3 of 3 items passed, 1918 s
          note: density was not checked

Each of the six parts of the extra rules reported ``Number of DRC errors for
maximum rule set: 0``. The kit's density rules were not run, and the block has
no metal fill. The four mutants that survive change no output under any input
(tb/README.rst). The ECO stage times all modes and corners in one session,
which is sound here only because the block has no generated clock.
