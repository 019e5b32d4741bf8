===============================
Sorata-FFT Release 1.1 ECO Plan
===============================

.. sectnum::
   :suffix: .

Change
======

Release 1.1 is release 1.0 with one functional ECO in the crossing between SW
and AON. It removes the two limitations of the register interface that
release 1.0 documents:

* A dsp_rst_n that falls within about two hclk cycles after SW has
  acknowledged a command clears the acknowledge and the result bit cmd_ok at
  once. AON's acknowledge synchronizer still shows the acknowledge, so AON
  reads the cleared result bit as a refusal, sets STATUS.CMD_REFUSED and arms
  ERROR for the next SW access, although SW carried the command out.
* A pwr_good fall while AON copies a status snapshot closes the status clamps
  between hclk edges, while AON keeps copying until its fault synchronizer
  shows the fault. RUNNING, the BIST bits, the fail map and the three counters
  can then hold zeros or a mix of old bits and zeros.

After the ECO, no command is reported as refused unless SW refused it, a
command that AON reports as carried out has taken effect in SW, and after a
fault the mirrors hold exactly the last snapshot that was committed whole
before the fault. A command whose answer AON does not see is reported as lost
in a new status bit, STATUS.CMD_LOST, so that firmware can tell it from a
refusal.

The frozen RTL and layout scripts of release 1.0 stay as they are. The change
is kept as a patch of the RTL and a patch of the testbench, and it is applied
to the signed-off routed database of release 1.0 by a scripted ECO stage.

Command answer
==============

Design
------

In release 1.0 SW answers a command with two levels, cmd_ack (answered) and
cmd_ok (carried out), and AON samples cmd_ok directly once its cmd_ack
synchronizer shows the acknowledge. A reset clears both, so the pair can pass
through the state cmd_ack = 1, cmd_ok = 0 as seen by AON, which is the code of
a refusal.

In release 1.1 SW answers on one of two lines, each of which it raises only for
its own outcome:

==========  ====================================================================
Line        Meaning
==========  ====================================================================
cmd_ack     SW has carried the command out. It rises three dsp_clk edges after
            the command executes, one edge after a table write has reached the
            macros and a BIST start has started the run.
cmd_nak     SW has refused the command. It rises at the edge at which the
            command executes and has no effect.
==========  ====================================================================

Both lines fall once SW has seen cmd_req low, and both are cleared by every SW
reset. Each passes its own status clamp and its own two-flop synchronizer in
AON (u_cmd_ack_sync, u_cmd_nak_sync, both resetting to 1 as the acknowledge
synchronizer did). AON takes an answer only in state REQ of its channel and
only while SW is powered, and it returns to IDLE once both synchronizers show
0. A reset can only lower a line, and no line is ever raised for the other
outcome, so a refusal is reported only if SW raised cmd_nak.

SW executes each request once. cmd_armed is set while the request is seen low
and cleared by the execution, in place of the release 1.0 rule that took the
high acknowledge as the end of the command. It resets to 0, and SW's request
synchronizer resets to 1, so a request that is still high when a SW reset ends
is never executed. Three flops, cmd_accepted, carry an accepted command to its
acknowledge. The extra edge after the table write is there because the reset
reaches the write enable beside the macros and cmd_ack in the spine at
different times: a reset that stops the write has reached cmd_accepted long
before the edge that would raise cmd_ack.

AON takes an answer, and withdraws a command, only in state REQ. An answer
seen in the same cycle as a withdrawal wins. sw_powered and the SW ready level
are read straight from the second stage of their synchronizers, which have the
same depth as the answer synchronizers.

A bus command that gets no answer is withdrawn as in release 1.0 (SW stops
being ready, the sequencer leaves ON, or 64 hclk cycles pass). It arms ERROR
for the next SW access and now also sets the sticky STATUS.CMD_LOST. A power-up
and a write of 1 to bit 12 of STATUS clear it, and a withdrawal in the cycle of
that write wins. A configuration command that AON sends by itself is never
reported. It is sent again once SW is ready. An answer that is already in a
synchronizer when the sequencer leaves ON is not taken.

The 64-cycle withdrawal serves a request that was high when a SW reset ended,
which SW ignores. dsp_clk must run whenever PSTATE is UP or ON, as for the
datapath. If it stops between the execution and the acknowledge, the late
acknowledge can reach the next request after it starts again. The interface
states this rule.

Cases
-----

The outcome of a dsp_rst_n that falls at each point of a bus command's
handshake is given in the following table. E is the dsp_clk edge at which SW
executes the command.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - dsp_rst_n falls
     - Effect in SW
     - Report in AON
   * - before E
     - none
     - withdrawn when SW_READY falls: CMD_LOST, ERROR on the next SW access
   * - after E, before E + 2 (accepted command)
     - none, because the reset clears the table write's enable flops, the BIST
       start and cmd_accepted, all of which have a reset, before they take
       effect. A configuration is applied at E and cleared by the reset
     - withdrawn: CMD_LOST and ERROR for a bus command. A configuration is
       not reported and is sent again
   * - after E + 2, before E + 3
     - a table write is done, a BIST start has started the run (which the
       reset then stops), LOADED has no effect in SW
     - withdrawn: CMD_LOST, ERROR on the next SW access
   * - after E + 3 (cmd_ack high)
     - carried out
     - carried out if an hclk edge samples cmd_ack high, which is certain
       when cmd_ack stays high for an hclk period. Otherwise withdrawn:
       CMD_LOST, ERROR on the next SW access. Never CMD_REFUSED
   * - after E (refused command, cmd_nak high)
     - none
     - refused (CMD_REFUSED, ERROR) if an hclk edge samples cmd_nak high,
       otherwise withdrawn (CMD_LOST, ERROR)

The outcome of a command reported as lost is therefore unknown to firmware,
and every command that can be lost has the same effect when it is repeated.
The effect of LOADED is in AON: TW_LOADED is set only by its cmd_ack answer,
and SW reads that level again after its reset.
An acknowledge seen by AON is taken ahead of a withdrawal in the same cycle.
The SW ready synchronizer and the answer synchronizers have the same depth,
and the reset lowers sw_ready and the answer lines together, so an answer
sampled before the reset reaches AON no later than the fall of SW_READY.

A dsp_rst_n asserted near edge E + 2 can meet the macro's hold window at
A_WEN and leave the word unknown. cmd_accepted is then cleared before edge
E + 3, so the command is reported lost, never carried out.

Status snapshot
===============

Design
------

In release 1.0 AON copies the snapshot straight from the status clamps into
the mirrors at the hclk edge at which its snap_ack synchronizer shows the
acknowledge, while SW is powered. The fault flop closes the clamps between hclk
edges, and SW stops being powered only after the fault has passed its
synchronizer.

In release 1.1 the copy goes to a holding register in AON, snap_hold, and
reaches the mirrors three hclk edges later (commit), if SW is still powered
then. snap_age counts the three edges and is cleared whenever SW is not
powered, which drops the copy. No new copy starts while one is held. Both
registers reset to 0 on hresetn, and the commit reads sw_powered, which is
formed from the second stages of the synchronizers without a register.

A commit at edge C + 3, where C is the copy edge, needs the fault synchronizer
to show 0 at C + 3. Its output at C + 3 is the value that its first stage took
at C + 1. So a commit means that the fault flop was still clear at edge C + 1,
or rose so close to it that the first stage resolved to 0. In both cases the
clamps were open at edge C, and the copy was whole. A fault at or before edge C
is always in the first stage by C + 1, since the fault flop stays set until a
power-up request, so such a copy is never committed.

Cases
-----

The outcome of a pwr_good fall at each point of a snapshot copy is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - pwr_good falls
     - Mirrors
   * - long enough before C that SW is no longer powered at C
     - no copy, the last commit stays
   * - in the three hclk cycles before C, or at C
     - the copy can be torn and is dropped, the last commit stays
   * - after C, before C + 1
     - the copy is whole. It is dropped, unless the first stage resolves to 0
       at C + 1, and then it is committed
   * - after C + 1
     - the copy is whole and is committed at C + 3, because the fault reaches
       the synchronizer's output at C + 3 at the earliest

A normal power-down also drops a copy that is not yet committed, and the
mirrors keep the last commit. The commit adds 60 ns to the time in which a
mirror follows SW, which becomes 0.6 us. As before, a pwr_good low pulse must
be long enough to clear the fault flop, and pwr_good must fall before VDD_SW
is too low to hold SW's state.

Register change
===============

STATUS gains bit 12, CMD_LOST, given in the following table. The ID register
reads 0x5F0F1101 in release 1.1, so that firmware can tell the releases apart.
Every other register is unchanged.

=======  ===========  ======  =====  =========================================
Bits     Field        Access  Reset  Meaning
=======  ===========  ======  =====  =========================================
[12]     CMD_LOST     R/W1C   0      sticky, a bus command was withdrawn
                                     without an answer from SW, so its
                                     outcome is unknown. Cleared by writing 1
                                     and by every power-up (entering ON)
=======  ===========  ======  =====  =========================================

Implementation
==============

The RTL patch changes sfft_cmd_rx, sfft_ahb_regs, sfft_aon, sfft_sw and
sorata_fft and no other module. The testbench patch adds the checks of
section 7 to the testbench and its runs to the design file.

The ECO stage applies both patches to a copy of the sources under build/,
synthesizes the copy with the release 1.0 synthesis script, and compares the
two synthesized netlists register by register. Every register and output whose
fan-in cone changed, and every new register, gets its cone from the patched
netlist, connected to the existing nets of the routed database. Cells that
only fed the old cones are removed, and so are removed registers. New flops
are scan flops and join a chain of their own clock. The new cells are placed in
their own power region with every start cell fixed (new AON flops join an
AON chain on hclk, new SW flops a SW chain), the changed nets are routed
incrementally, and all four modes (func, swoff, shift and capture, which is
test_mode 1 with scan_en 0 and both clocks at 40 ns) are repaired at the slow
and fast corners before extraction and the GDS. The crossing list of the ECO
replaces the qualified cmd_ok entry by a synchronizer entry for cmd_nak. The
constraints have no exception on these nets, so they are unchanged.

The ECO has its own sign-off configuration, with the locked limits and a frozen
table whose start is the final database of release 1.0. It keeps the ports,
pins, pin order, outline and placement, except the cells that the patch
replaces. Its targets are set before the first run:

==================  =========================================================
Figure              Target
==================  =========================================================
cells moved         0, no start cell moved
cells added         at most 1,500, the new cones and their repair
cells removed       at most 400, the old cones of the changed registers
cells resized       at most 50
nets rerouted       at most 2,000
==================  =========================================================

The block has no spare cells, so a metal-only version of the change was not
possible.

Verification
============

The testbench patch adds two sweeps, which must fail on the release 1.0 RTL
and pass on the patched RTL:

* dsp_rst_n is asserted at each dsp_clk edge across the acknowledge window of
  a table write, of a refused table write and of a LOADED command. After each
  point the bench compares STATUS.CMD_REFUSED, STATUS.CMD_LOST, the ERROR of
  the next SW access and TW_LOADED with the true outcome, read from the twiddle
  tables and from the command that SW saw.
* pwr_good falls in each hclk cycle around a snapshot copy, with counters that
  change between snapshots. After the fault every mirror must equal one whole
  snapshot that was committed before the fault, the latest one.

The review findings on this plan are in Sorata-FFT Design Review, with the
test or run that covers each.
