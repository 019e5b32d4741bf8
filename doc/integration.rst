=============================
Sorata-FFT Integration Notes
=============================

.. sectnum::
   :suffix: .

Block
=====

Sorata-FFT is a flat hard block for one line of the transceiver. It sits with
its long edge to the south, where it abuts the line's stream neighbor, and it
takes three supplies: VDD_SW for the datapath and all SRAMs, VDD_AON for the
south strip with the bus registers and the power sequencer, and a common VSS.
VDD_SW is switched off at the board's load switch while the line is idle, and
VDD_AON stays on. Both rails are 1.2 V. The behaviour at the ports and
registers is specified in Sorata-FFT Interface, and the design in Sorata-FFT
Specification.

Hand-off views
==============

``make handoff`` writes every view into ``build/handoff/`` from the final
layout, the committed constraints and the UPF. The layout must have been built
before (``make gds``). The views are given in the following table.

==================================  =============================================
File                                Content
==================================  =============================================
gds/sorata_fft.gds                  merged layout with the SRAM macros and cells
lef/sorata_fft.lef                  outline, 648 signal pins on Metal2 and Metal4
                                    at the south edge with antenna data, supply
                                    pins VDD_SW, VDD_AON and VSS on TopMetal2,
                                    obstructions on Metal1 to TopMetal2
lib/sorata_fft_MODE_CORNER.lib      timing of mode func (SW on) or swoff (SW off)
verilog/sorata_fft.v                routed netlist, without supply connections
spef/sorata_fft.spef                parasitics of the routed design
constraints/MODE.sdc                func, swoff and shift, each sourcing
                                    sorata_fft.sdc
upf/sorata_fft.upf                  domains SW and AON, supplies, power states
sorata_fft_pins.csv                 signal pins from west to east
==================================  =============================================

The corners of the Liberty views are given in the following table.

======  ===============  ===============
Corner  Cells            SRAM macros
======  ===============  ===============
slow    1.08 V, 125 C    1.08 V, 125 C
typ     1.20 V, 25 C     1.20 V, 25 C
fast    1.32 V, -40 C    1.32 V, -55 C
======  ===============  ===============

Each view is written in a session of its own from the routed database and its
extracted parasitics, with the block's constraints of the mode but without the
port driving cell, whose delay would otherwise be counted into every arc. The
port checks include the block's 5% on-chip variation derate. In the swoff views
every SW output is clamped to 0 and has no arc. The kit's extraction rules hold
one model, so one SPEF serves every corner. Exceptions that name inner pins
(the crossing bounds between dsp_clk and hclk) are not carried into the timing
models, so the models are tighter than the block there. The views carry no
related_power_pin on their signal pins. Before the target ends, the abstract
and each Liberty view are read back, and each view must hold the abstract's 648
signal pins.
Supplies
========

Supply taps
-----------

The supply pins are TopMetal2 shapes at the outline, six for VDD_SW on the
north, east and west edges, four for VDD_AON on the south edge and six for VSS,
as placed in Sorata-FFT Specification, section 9.4. The chip grid must connect
to every tap. TopMetal2 lines of the chip grid that are wider than 5 um and run
beside the block's taps for more than 50 um must keep 5 um from them.

The block's static IR drop limit (Sorata-FFT Specification, section 11) is
measured from its taps. The drop of the chip grid up to the taps is not part of
it and adds to it.

Load switch
-----------

The board's load switch on VDD_SW is driven by pwr_req and answers with
pwr_good, which the block synchronizes to hclk. The switch must meet the rules
of the following table.

========================  ======================================================
Event                     Rule
========================  ======================================================
pwr_req rises             raise pwr_good only once VDD_SW is within its operating
                          range and settled. The block waits for it without a
                          time limit.
pwr_req falls             drop pwr_good no later than VDD_SW leaves its operating
                          range, and keep it low until pwr_req rises again
rail fault while powered  drop pwr_good at once. The block takes even a short
                          low pulse as a fault (Sorata-FFT Specification,
                          section 7.2).
pwr_req low               pwr_good may stay high until the rail has discharged.
                          The block does not power up again until it has seen
                          pwr_good at 0.
========================  ======================================================

The SRAM macros take both their supplies (VDD and VDDARRAY) from VDD_SW.

Neighbor and streams
====================

The four streams connect to the neighbor by abutment on the south edge. Their
pins lie under the spine of the block in the order of Sorata-FFT Interface,
section 1. Each stream port has 3.8 ns of the 9.435 ns dsp_clk period outside
the block, so the neighbor must drive every stream input from a register and
capture every stream output in a register, with its clock-to-output and setup
time and the abutting wire within 3.8 ns. The port delays are referred to
dsp_clk at the block's pin. The block's clock insertion delay is given in its
Liberty views, and the chip's clock tree must balance it against the
neighbor's.

The neighbor buffers about one frame on each stream and moves each frame in a
burst within its slot, at the minimum rate derived in Sorata-FFT Specification,
section 5.3.

Clocks and resets
=================

The boundary clocks and resets are given in the following table.

==========  ========================================================================
Port        Requirement
==========  ========================================================================
dsp_clk     105.984 MHz, shared with the neighbor, 40 ns in scan shift
hclk        50 MHz from the fabric, asynchronous to dsp_clk, 40 ns in scan shift
dsp_rst_n   asserted asynchronously, released on a dsp_clk edge, with both clocks
            running
hresetn     asserted asynchronously, released on an hclk edge
==========  ========================================================================

The minimum length of each reset is given in Sorata-FFT Specification, section
6.3. dsp_rst_n drops the stream handshakes at once. Where the neighbor is not reset
with it, dsp_rst_n should be asserted on a dsp_clk edge, so that the neighbor
never samples a handshake that changes between edges. hresetn alone stops the
streams on dsp_clk edges.

Firmware
========

Power-up
--------

Firmware brings the engine up as follows:

#. Write POWER.ON = 1.
#. Poll STATUS until PSTATE is ON (3) and SW_READY is 1.
#. Write the 1,024 words of the octant to the twiddle window, in any order.
#. Write TWCTRL.LOADED = 1, and check that STATUS.TW_LOADED is 1.
#. Write SCALE.
#. Write CTRL with PROFILE and ENABLE = 1.

The engine starts with a receive slot, and the first ready on rx_samp follows
the CTRL write within 1 us.

Power-down
----------

Firmware takes the engine down as follows:

#. Write CTRL.ENABLE = 0 and wait for STATUS.RUNNING = 0, which comes at the
   end of the slot in progress.
#. Write POWER.ON = 0.
#. Poll STATUS until PSTATE is OFF (0).

Skipping the first step is allowed. The frames in the buffers are then lost, and
the streams stop on a dsp_clk edge.

After a fault
-------------

A fault sets STATUS.FAULT and takes the sequencer to FAULT (5) and then, once
pwr_good has been seen at 0, to OFF (0). Firmware clears it with a power-up
request and then repeats the whole power-up sequence, because the octant is
lost. The frames that were in flight are lost, and the neighbor restarts its
frames with the first slot after ENABLE.

Memory BIST
-----------

Firmware runs the memory BIST as follows:

#. Write CTRL.ENABLE = 0 and wait for STATUS.RUNNING = 0.
#. Write BIST.START = 1.
#. Wait 1 us, so that the status mirrors show the new run, then poll STATUS
   until BIST_DONE is 1.
#. Read STATUS.BIST_PASS and the fail map in BIST.
#. Load the octant again, write TWCTRL.LOADED = 1 and enable the engine.

Test modes
==========

Scan uses 16 chains. Chains 0 to 13 are in SW on dsp_clk and chains 14 and 15
are in AON on hclk, and no chain crosses a region. The tester sets
test_mode = 1, which forces the clamps open, holds pwr_req at 1, disables the
fault flop and takes the SW reset from dsp_rst_n alone. VDD_SW must therefore
be on for the whole test, and scan_en selects shift. Both clocks shift at
25 MHz. The scan outputs of chains 0 to 13 pass the clamps in the AON strip.

The memory BIST runs in mission mode through the registers (section 6.4) and
tests all 15 macros at once.
