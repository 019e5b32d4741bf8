===========================
Sorata-FFT Release 3.0 Plan
===========================

.. sectnum::
   :suffix: .

Purpose
=======

Release 3.0 is a new base with the function of release 2.1, laid out afresh
from the 2.0 floorplan and spare grid. Its purpose is the power of a line that
carries no traffic. The board removes VDD_SW from an idle line, yet with
VDD_SW off the block draws 1.82 mW in releases 2.0 and 2.1, against 1.05 mW in
release 1.0. Almost all of it is clock power in the AON strip: the AON part of
the dsp_clk tree, about 300 AON flops on hclk that are clocked on every edge,
and the AON spare flops with the trees that reach them along the strip. With
SW powered and the engine disabled the block draws 18.05 mW, mostly SW flops
on the ungated dsp_clk and their tree.

Release 3.0 gates both clocks at the root of every branch. It changes no port
and no register, and the ID reads 0x5F0F3001. The design is given in
Sorata-FFT Specification, section 10, and what firmware and the testbench see
in Sorata-FFT Interface, section 4.10.

Targets
=======

The targets of release 3.0 are given in the following table, at the typical
corner. They are the specification's targets. The four states with a 2.1 figure
of the shelf power record are measured as in that record (Shelf and idle
power of releases 1.0 and 1.1, section 1), by simulation of the final netlist
with the layout's parasitics and with every SW cell counted as zero while
VDD_SW is off. The peak is sign-off's power over the workload's overlap
window.

=========================================  ==========  ==========================
State                                      2.1         3.0 target
=========================================  ==========  ==========================
VDD_SW off, bus idle, dsp_clk running      1.82 mW     at most 0.50 mW
VDD_SW off, STATUS read every 16 hclk      1.82 mW     at most 0.55 mW
cycles
VDD_SW off, dsp_clk stopped                1.12 mW     reported
SW powered, transform disabled, clocks     18.05 mW    at most 6.0 mW
running
peak window, sign-off power                180.8 mW    at most 179.0 mW, the
                                                       figure of release 1.0
=========================================  ==========  ==========================

Every target of the requirements still holds, and release 3.0 is done at
SIGNOFF PASS with the project's own checks passing.

Means
=====

The means are clock gates, each an ``sfft_clock_gate`` with scan_en on its
test enable, at the root of its branch. They are given in the following
table, with the section of the specification that gives each in full.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Means
     - Effect
     - Specification
   * - dsp_clk root gate
     - One gate at the dsp_clk entry in the AON strip drives all of SW. It
       opens on the way to UP and closes only when the stream stop has
       confirmed or timed out and the gate has answered the request, so no
       handshake is cut. A fault and the stop timeout close it at once, and
       dsp_rst_n at the second or third dsp_clk edge, when SW is in reset.
     - 10.1, 10.3
   * - always-clocked branch
     - The stream stop, the root gate's enable synchronizer and the AON
       dsp_clk spares pass two free gates of the same cell in series, as the
       SW port registers pass the root gate and a converter gate, and the
       branch is balanced with the gated tree, because the stream stop flops
       are port registers.
     - 10.2
   * - hclk gates in AON
     - Each register group has its own gate, enabled from AON state or the
       bus inputs alone. The sequencer is clocked in every state but OFF, and
       the answer synchronizers take no gate.
     - 10.1
   * - spare gates
     - Every spare flop is behind a gate whose enable is a tie pair, low in the
       base. The AON dsp_clk spares sit under the spine on the always-clocked
       branch.
     - 10.4
   * - SW while disabled
     - Every SW unit that holds while the engine is disabled is gated. The
       command receiver, the SW reset synchronizer and the loaded-octant
       synchronizer run whenever the root gate is open, because firmware
       loads the octant then. Every SW gate is also open from a SW reset
       until SW is ready, so that registers without reset are flushed.
     - 10.1
   * - peak window
     - Each bank has a gate for its read port and one for its write port,
       and each table one for its macro and one for its load registers, so
       that no register is clocked and no macro port selected without use in
       the overlap window. A unit twiddle reaches the multiplier as 0.
     - 10.1, 10.5

The estimates of the specification put the block at 0.30 to 0.40 mW with
VDD_SW off and the bus idle, and at 3.5 to 4.5 mW powered and disabled. For
the peak they put the recovery at about 3.1 to 3.4 mW against the 1.8 mW
needed, of which the port gates of the banks and tables give about 2.2 mW.
The figures measured on the 3.0 layout are given in the record Release 3.0
power and sign-off.

Frozen
======

Release 3.0 is a drop-in for release 1.0. Its ports, pins, pin order and
outline are release 1.0's, and its sign-off checks them against the final
layout of release 1.0, as that of release 2.0 does. No register's function
changes. The ID reads 0x5F0F3001, and its revision field stays
metal-programmable through one tie pair per bit.

The 3.0 sources are the 2.1 sources with one more RTL patch and one more bench
patch (r30/rtl.patch, r30/bench.patch), each applied without fuzz after the
patches of releases 1.1, 2.0 and 2.1. The 2.1 patch that marks spares as used
is left out, because every spare of release 3.0 is unused and the function of
release 2.1 is in ordinary logic. The RTL and scripts of releases 1.0 to 2.1
stay byte-identical, so each of them still rebuilds.

The testbench, its vectors, its netlist benches and the bench patches of
releases 1.1 to 2.1 are locked and pass on the 3.0 RTL unchanged. The 3.0
bench patch may change the ID value and add checks. It weakens none, and it
changes neither the workload's stimulus nor its overlap window.

Checks
======

The checks that cover release 3.0 are given in the following table. Every new
check must be seen to fail once on a bad RTL, for example one that gates the
fault synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Check
     - Covers
   * - every bench run on the 3.0 RTL and on the final netlist
     - the function of release 2.1, unchanged
   * - pwr_good falls in ON with the bus idle, and the first octant command
       with the engine disabled
     - the sequencer and the command receiver see their inputs while gated
       elsewhere (STATUS.FAULT set, no CMD_LOST)
   * - hresetn and POWER.ON = 0 at each dsp_clk phase in mid-traffic, with
       the beats counted at the ports
     - no beat taken twice and none lost while the root gate closes
   * - unselected transfers between and after writes, and ERROR responses
     - the response and address gates
   * - no sw_clk edge while PSTATE is OFF, FAULT, or WAIT_OFF once the gate
       is seen closed, with test_mode at 0, and the handshake clamps never
       open while the gate's enable is 0 (RTL assertions, with the bench
       driving those states)
     - the root gate's enable
   * - POWER.ON written 1 and then 0 at once over a dsp_clk phase sweep, and
       dsp_clk stopped at steps during a power-down and after hresetn
     - the four-phase request and a stop timeout that covers the gate's
       handshake
   * - a port selected or a register beside a macro loaded while that port's
       gate is closed (RTL assertions)
     - the bank and table port gates
   * - a group's next value equals its value while its enable is low (RTL
       assertions)
     - every hclk gate of the AON strip
   * - dsp_clk stopped at the third edge after a SW reset, on 2.1 and 3.0
     - the command channel across a stop with the gates in place
   * - sign-off clocks, slack and clock-gating checks at every corner and mode
     - the balance of the always-clocked branch and every gate enable
   * - power-off simulation of the final netlist
     - no gate enable depends on a SW net
   * - spare check of the layout, and a trial metal change that brings an AON
       dsp_clk spare into the root gate's enable path, simulated through a
       power-up
     - the spare gates
   * - shelf power of the final layout, and sign-off power
     - the targets of section 2

Layout weaknesses of release 2.0
================================

Release 3.0 is laid out afresh, so each weakness that release 2.0 left is
mended at its cause, or listed again in the 3.0 release record with the
reason. They are given in the following table, with their figures in release
2.0.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Weakness
     - Figure in release 2.0
   * - setup slack fell from release 1.1. The cause is the capture clock of
       the write data registers of bank 4, 11 of which the clock tree step
       left without a lag cell (B1: baseline power of release 2.1, section
       6). The 3.0 tree step lags every register of a bank together, or
       counts the setup of paths into the lagged registers
     - +0.942 ns in 1.1, +0.452 ns in 2.0, on the slot controller's role
       register to the write data of bank 4 at the far end of rib A
   * - the slot_transmit flag drives the write data of every bank through
       minimum-size gates on long wires
     - an inv_1 on 235 fF with a slew of 1.47 ns, left alone by the repair
       because its path lies above the 0.5 ns margin
   * - the hresetn tree is deep
     - 10 levels, against 5 in release 1.0
   * - the AON dsp_clk reset reaches the strip's end clusters through repair
       buffers
     - about 20 buffers. Release 3.0 removes the cause, because its AON
       dsp_clk spares sit under the spine beside the stream stop
   * - the AON scan chain of hclk runs along the whole strip
     - a longest hop of 576 um on chain 14, against 78 um in release 1.0
