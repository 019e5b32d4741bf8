.. ---------------------------------------------------------------------------
.. shelf_power.rst  Shelf and idle power of releases 1.0 and 1.1
.. ---------------------------------------------------------------------------

Shelf and idle power of releases 1.0 and 1.1
============================================

1. Purpose and method
---------------------

VDD_SW is switched off at the board's load switch to save the power of idle
lines, yet the sign-off power covers only the peak workload window (179.0 mW,
more exactly 178.95 mW, at the typical corner in run L5). This run measures the
block on release 1.0's routed layout (run L5) in three states: VDD_SW off with
the bus idle, VDD_SW off while firmware polls STATUS, and VDD_SW powered with
the transform disabled.

Each state is simulated on the final netlist by tests/gate/shelf_power_tb.sv
for 20 us after 200 hclk cycles of settling, with hclk at 50 MHz and dsp_clk
at 105.984 MHz. With VDD_SW off, every net that a VDD_SW cell drives is forced
unknown, as in the power-off check, and the SW-off states are run with dsp_clk
running and, once more, with dsp_clk stopped low. The polled state reads
STATUS once every 16 hclk cycles (320 ns), which is a firmware loop of a
small controller behind a bus bridge. The powered state starts from a random
two-state start, so that the datapath registers without reset hold values as
they would on silicon, powers up through POWER.ON and leaves CTRL.ENABLE at 0.

scripts/shelf_power.py then reads each VCD into OpenROAD's timer with the
layout's DEF and the per-corner SPEF of the hand-off, reports the power of
every instance with report_power, and sums it by supply. The supply of each
instance is taken from its power pins in the layout (VDD_AON holds the u_aon
logic and the layout's cells placed in the AON strip, VDD_SW the rest and all
15 SRAMs). The run was made with::

    make shelf-power SHELF_RESULTS=$RC1/results/ihp-sg13g2/sorata_fft/base \
                     SHELF_SPEF=$RC1/handoff/spef

where RC1 is the build folder of release 1.0. It took 2 minutes 12 seconds.
The script stops on any instance without a supply or a Liberty cell, on any
driver without parasitics, on any pin of a powered instance without simulated
activity, on a VCD whose time span is not the bench's window, and when the
instances do not add up to the design total that the timer reports. A VCD with
a wrong scope, a cut VCD and a run without the SRAM Liberty were each seen to
fail.

2. Results
----------

The power of each state at the two corners is given in the table, in mW. The
typical corner (typ) is 1.20 V and 25 C, the slow one 1.08 V and 125 C. The
first four columns of figures are VDD_AON's. VDD_SW is 0 in every SW-off state
by assumption (section 3).

======  =================  =======  ========  =========  =======  ======  ======
Corner  State              Leakage  Internal  Switching  VDD_AON  VDD_SW  Total
======  =================  =======  ========  =========  =======  ======  ======
typ     off                0.0003   0.719     0.331      1.050    0       1.050
typ     off, polled        0.0004   0.720     0.334      1.054    0       1.054
typ     off, no dsp_clk    0.0004   0.545     0.102      0.648    0       0.648
typ     idle               0.0004   0.722     0.339      1.061    14.92   15.98
slow    off                0.0016   0.569     0.285      0.856    0       0.856
slow    off, polled        0.0016   0.570     0.287      0.859    0       0.859
slow    off, no dsp_clk    0.0016   0.433     0.084      0.518    0       0.518
slow    idle               0.0016   0.572     0.291      0.865    11.99   12.86
======  =================  =======  ========  =========  =======  ======  ======

With SW off the block draws 0.59% of the peak window's power at the typical
corner, and powered but idle it draws 8.9%. Polling STATUS adds 0.003 mW.
The slow corner draws less than the typical one because its supply is 1.08 V
and almost all of this power is switching. Leakage is below 0.002 mW on
VDD_AON at both corners.

The VDD_SW power of the idle state is split by cell group in the table, in mW
at typ.

==========================================  ========
Group                                       VDD_SW
==========================================  ========
flip-flops and latches (6,581)              8.30
clock tree, with the SRAM clock lag cells   6.59
SRAM macros                                 0.009
other cells                                 0.025
of which leakage                            0.021
==========================================  ========

The SW flops are clocked every cycle while the engine idles. The SRAMs are
deselected then, and the kit's Liberty gives a deselected macro no clock
energy, so each draws only its leakage (0.64 uW for a two-port bank at typ).
At slow the leakage of VDD_SW is 0.107 mW.

Stopping dsp_clk saves 0.40 mW of the 1.05 mW at typ. Thirteen buffers of the
dsp_clk tree (its root, one buffer at each of levels 1 to 10 and two leaf
buffers) lie in the AON strip on VDD_AON and together draw 0.375 mW, and the
six AON flops on dsp_clk draw the rest. The highest VDD_AON instances with SW
off at typ were::

    0.0647 mW  clkbuf_6_5__f_dsp_clk (sg13g2_buf_16)
    0.0600 mW  clkbuf_2_0_0_dsp_clk (sg13g2_buf_16)
    0.0482 mW  clkbuf_5_4_0_dsp_clk (sg13g2_buf_16)
    0.0438 mW  clkbuf_3_3_0_dsp_clk (sg13g2_buf_8)
    0.0402 mW  clkbuf_7_6_0_dsp_clk (sg13g2_buf_16)
    0.0394 mW  clkbuf_8_8_0_dsp_clk (sg13g2_buf_16)
    0.0213 mW  clkbuf_1_0_0_hclk (sg13g2_buf_16)

With dsp_clk stopped, the remaining 0.65 mW is the hclk tree (0.22 mW) and
the 197 AON flops on hclk (0.42 mW). The AON strip has no clock gate, so these
flops are clocked at 50 MHz whether the bus is used or not.

Release 1.1 was measured in the same way on the layout of run E2, from the
clean clone of commit 2570bb8 after ``make eco`` and ``make handoff``::

    make shelf-power SHELF_RESULTS=build/results/ihp-sg13g2/sorata_fft/eco \
                     SHELF_SPEF=build/handoff/spef SHELF_OUT=build/checks_eco/shelf_power \
                     ID_SOURCE=build/eco/src/rtl/sfft_ahb_regs.sv

Its figures are given in the table, in mW.

======  =================  =======  ========  =========  =======  ======  ======
Corner  State              Leakage  Internal  Switching  VDD_AON  VDD_SW  Total
======  =================  =======  ========  =========  =======  ======  ======
typ     off                0.0004   0.882     0.372      1.254    0       1.254
typ     off, polled        0.0004   0.883     0.375      1.258    0       1.258
typ     off, no dsp_clk    0.0004   0.708     0.138      0.847    0       0.847
typ     idle               0.0004   0.888     0.393      1.281    14.94   16.22
slow    off                0.0018   0.698     0.320      1.019    0       1.019
slow    off, polled        0.0018   0.698     0.322      1.022    0       1.022
slow    off, no dsp_clk    0.0019   0.561     0.114      0.677    0       0.677
slow    idle               0.0019   0.703     0.337      1.042    12.01   13.05
======  =================  =======  ========  =========  =======  ======  ======

The ECO adds 0.20 mW on VDD_AON with SW off at typ. Its 72 new flops on hclk
(the snapshot holding register, snap_age, CMD_LOST and the cmd_nak
synchronizer) are clocked at 50 MHz like the other AON flops, and the holding
register has no clock gate.

3. Assumptions
--------------

* With VDD_SW off, every SW cell and SRAM draws nothing, because the load
  switch removes their leakage too. Their rows of the power report are set to
  0. The clamps are in the AON strip and are counted there.
* An AON cell that drives a net into the SW region (the dsp_clk tree and the
  AON-to-SW control nets) is charged the net's whole wire and pin capacitance,
  as if the unpowered SW inputs kept their capacitance.
* AON inputs from SW nets are unknown in the simulation and do not toggle.
* The activity comes from a simulation without cell delays, so glitch power is
  not included, as in the sign-off figure.
* Port drivers and loads are those of the constraints (sg13g2_buf_4 on every
  input, 20 fF on the bus and power outputs and 10 fF on the others). The
  constraints' clocks are left out of the power sessions, because the timer
  gives every pin of a clock network the clock's full rate whatever the
  simulation saw, which would hide a stopped dsp_clk and the disabled clock
  gates of the idle state.
* The SRAMs' read arcs are made combinational in a run-time copy of their
  Liberty. With the kit's rising_edge arcs the timer left the read data nets
  without the simulated activity. Their power tables are unchanged.
* Parasitics are the hand-off SPEF of each corner, the layout's nominal
  extraction with capacitance scaled by 1.12 at the slow corner. The sign-off
  figure of 178.95 mW rests on the sign-off command's own extraction of the
  same layout.

4. Not measured
---------------

The fast corner, and leakage at 1.2 V and 125 C, for which the kit has no
Liberty, were not measured. Only one polling rate, one hclk frequency and
one random start state of the powered state were simulated. The
transitions between states, the rail's ramp and the inrush at power-up are
not covered, and nor is any current that an AON output drives into the gates
of the unpowered SW region. The method was not held against the sign-off
power on the workload window. The 60 antenna diodes, which are not in the
netlist, take the activity of their nets.
