=========================
Sorata-FFT Design Review
=========================

.. sectnum::
   :suffix: .

Scope
=====

The architecture was reviewed before any design work, independently of its
authors and from the requirements and the architecture alone. The review worked
concrete cases through it, recomputed its budgets and reported only faults that
it could show with a failing case. Findings R1 to R12 came
from that review. A second review of the corrected architecture gave cases C1
to C6. The architecture and the Sorata-FFT Specification were corrected as
stated, and every row names the run that covers it.

The testbench runs named below are ``workload``, ``profile2048``,
``backpressure``, ``twiddle``, ``bist``, ``power``, ``resets`` and ``events``.
The model's schedule check proves every pass of both profiles exhaustively.
Timing, power and IR drop are checked by the sign-off command, and the clock
advance of every SRAM is reported by the project's skew script.

First review
============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the multiply ahead of the adds, two split pairs a cycle need four
       products from three multipliers, so the split pass takes 1,365 cycles
       and the transform 7,600, over the limit of 7,400.
     - serious
     - The datapath is ordered align, add, multiply, normalize. The split
       pass forms D before the multiply and adds after it, so each pair
       needs one product.
     - ``workload`` (transform_cycles against 7,400), model's schedule check
       of the split pass length
   * - R2
     - 204 of the 2,047 split pairs have both bins in one bank under the
       digit-sum mapping, which no mapping of that kind avoids, so reading a
       pair in one cycle conflicts.
     - serious
     - Same-bank pairs are read over two cycles through a pairing register,
       interleaved so that four banks are read in every cycle.
     - model's schedule check, RTL assertion of the 13-cycle bound in
       ``workload`` and ``profile2048``
   * - R3
     - An octant has 1,025 points, so fold index 1024 (45 degrees) addresses a
       table word that does not exist, and cos 0 = 1.0 does not fit a signed
       16-bit word.
     - serious
     - The tables hold angles 1 to 1024. Angle 0 and every multiple of 90
       degrees are made by swap and negate with no multiply.
     - ``twiddle`` (fold at every octant boundary), ``workload`` compared
       bit-exact with the model
   * - R4
     - At the line rate of one rx_samp beat in 24 cycles a receive slot lasts
       24,576 cycles and the pair of slots 31,835, more than the symbol of
       26,496.
     - serious
     - Frames move in bursts within their slot. The neighbor holds about a
       symbol in each direction and moves each frame at one beat in 12
       cycles or faster.
     - ``workload`` at full rate, ``backpressure`` at one beat in 12 cycles,
       both within the symbol
   * - R5
     - A twiddle write while SW is off waits for an acknowledge that is
       clamped to 0, so hreadyout stays low and the fabric hangs until
       hresetn.
     - serious
     - The bus never waits on SW that is off, clamped or in reset. Such an
       access ends with ERROR, and so does a pending access on a power-down
       or a pwr_good fall. hreadyout is 1 in reset.
     - ``power`` (accesses to every region while off, powering up, powering
       down and after a pwr_good fall)
   * - R6
     - BIST overwrites the twiddle tables unflagged, raises BIST_EN with MEN
       at 1 when started mid-pass, and drops BIST_EN with BIST_MEN at 1 on
       dsp_rst_n, so transforms after a self-test are wrong.
     - serious
     - TW_LOADED is cleared by power-up and by BIST and blocks transforms.
       BIST starts only while idle. MEN and BIST_MEN are 0 for one cycle on
       each side of a BIST_EN change.
     - ``bist`` (transform blocked without reload, bit-exact after reload,
       start while busy, dsp_rst_n during BIST)
   * - R7
     - A pwr_good fall reaches the clamps only through the hclk synchronizer,
       2 to 6 dsp_clk cycles late, while SW counts beats that the neighbor no
       longer sees, so frames slip for good.
     - serious
     - The raw pwr_good fall closes the clamps and resets SW at once. A
       sticky fault drops pwr_req and clears only through a full power-up.
     - ``power`` (pwr_good drop mid-frame in both directions, recovery,
       bit-exact transform), power-off simulation of the final netlist
   * - R8
     - Power-down followed quickly by power-up, or hresetn followed by
       power-up, takes the old rail's pwr_good for the new one and opens the
       clamps on a falling rail.
     - serious
     - Power-down ends only once the synchronized pwr_good has been seen at
       0, power-up waits for it, and hresetn enters that waiting state.
     - ``power`` (back-to-back requests and hresetn then power-up, with a
       delayed pwr_good fall)
   * - R9
     - In scan shift the sequencer's flops hold shift data, so the clamps
       close on the SW chains, the SW reset clears SW flops mid-shift and
       pwr_req toggles the load switch.
     - serious
     - Under test_mode the clamps are forced open, pwr_req is held at 1 and
       the SW reset is dsp_rst_n alone. The shift mode's case analysis holds
       these.
     - scan shift simulation through every chain, timing in mode ``shift``
   * - R10
     - A one-cycle dsp_clk event reaches a 20 ns hclk synchronizer only about
       half the time, and a multi-bit field crossing bit by bit can be read
       torn (a scale of 0111 to 1000 read as 1111).
     - serious
     - Events are counted in SW and cross as counters in a four-phase
       snapshot, commands and fields cross by four-phase handshake, and
       configuration applies from the next fill.
     - ``events`` (every parity error and done counted), ``resets`` (reset in
       each cycle of a crossing)
   * - R11
     - Fill and drain end after 1,024 cycles of a 7,259-cycle slot, so the
       workload's average power is 1.24 to 1.35 times below the peak, and a
       grid that passes 1.6% on it drops 2.5 to 2.7% at 1.25 times the real
       peak.
     - serious
     - Power and IR drop are taken over the overlap window of fill, drain
       and transform, marked by FIGURE lines of the workload.
     - sign-off power and IR drop with the window set, run record of the
       peak window's power
   * - R12
     - With registers beside the macro at zero skew, the SRAM input hold of
       about 1.0 ns on DIN fails by 0.68 ns at slow and 0.28 ns at fast on
       about 1,900 pins.
     - serious
     - The macro clock is advanced by at least 0.7 ns at slow and 0.3 ns at
       fast, and delay cells in the cell budget mend the rest.
     - sign-off timing (hold at slow and fast), skew script

Second review
=============

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A profile change applied at the next slot boundary transforms a
       4096-point frame already in a buffer as 2048 points and drains only
       half of a finished one, and a scale change acts alike between
       transform and drain.
     - serious
     - PROFILE and the direction's scale are latched when a buffer's fill
       starts and travel with the buffer. A change applies first to the next
       frame filled.
     - ``profile2048`` (profile and scale changed while frames are in
       flight)
   * - C2
     - A pwr_good low pulse of 10 ns between two hclk edges resets SW unseen
       by the hclk synchronizer, so no fault is recorded and firmware is not
       told to reload the tables.
     - serious
     - Raw pwr_good low while SW is powered sets a fault flop asynchronously.
       It holds the clamps closed and SW in reset until a full power-down
       and power-up, and is disabled under test_mode.
     - ``power`` (short pwr_good pulse between hclk edges)
   * - C3
     - On a power-down or hresetn the clamps close on hclk timing, so
       rx_samp_ready and tx_samp_valid can fall anywhere in the dsp_clk period
       and the neighbor samples a changing handshake.
     - serious
     - The stop is synchronized to dsp_clk in AON and forces the four
       handshake outputs to 0 on a dsp_clk edge, one cycle before the data
       clamps and the SW reset. Only the fault flop bypasses it.
     - ``power`` and ``resets``, with a monitor that fails on a handshake
       change away from a dsp_clk edge
   * - C4
     - Bins 8 and 4088, both in bank 2, are read at cycles 0 and 1, and
       with one port B write a cycle the second result is written at cycle
       14, one over the bound counted from the first read.
     - serious
     - The split pass bypasses the second add level, so the writes fall at
       cycles 12 and 13. The bound is measured from the earliest
       contributing read.
     - model's schedule check, RTL assertion in ``workload`` and
       ``profile2048``
   * - C5
     - After an odd number of events, a toggle returned to 0 by dsp_rst_n or
       a clamp reports a false BIST end, done or parity event, with a result
       read from reset registers.
     - serious
     - No pulse or toggle crosses. Events are counted in SW, and the counters
       and the BIST end level cross in a snapshot, which a reset or a clamp
       stops instead of changing the mirrors.
     - ``events``, ``resets`` and ``bist`` (dsp_rst_n and power-down after an
       odd number of events)
   * - C6
     - A twiddle write 20 ns after another finds the first still in flight,
       where OKAY loses the word, ERROR fails a normal load, and a wait hangs
       the bus if dsp_rst_n loses the acknowledge.
     - serious
     - A SW access behind one in flight gets wait states. The wait ends with
       ERROR on any SW reset, on power-down, on a pwr_good fall and after 64
       hclk cycles, and a command that SW never acknowledges is reported by
       ERROR on the next access.
     - ``twiddle`` (back-to-back writes), ``resets`` (dsp_rst_n during a
       write)

Review of the release 1.1 ECO
=============================

The plan of the release 1.1 ECO (Sorata-FFT Release 1.1 ECO Plan) was reviewed
before it was implemented, independently of its authors and from the
requirements, this specification, the interface and the plan alone. The review
worked dsp_rst_n, hresetn, power-down and a supply fault through each cycle of
the command handshake and of a snapshot copy. Its findings E1 to E14 are given
in the following table, and the plan, the interface and the specification
were corrected as stated. ``eco_sweeps`` is the bench run that the ECO's bench
patch adds (command sweep and snapshot sweep). The ECO sign-off and the
project's own checks run on the patched layout.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The reset tree can clear the table write enable beside the macros
       before edge E + 2 and reach cmd_ack in the spine only after it. With
       cmd_ack rising at E + 2, a short acknowledge with no table write is
       then reported as carried out.
     - serious
     - cmd_ack rises at E + 3, one edge after the write, so a reset that
       stops the write has cleared cmd_accepted long before.
     - ``eco_sweeps`` (sub-cycle reset points; cmd_ack at E + 1 was seen to
       fail it). Reset skew itself is not simulated.
   * - E2
     - With dsp_clk stopped between the execution and the acknowledge, the
       64-cycle withdrawal lets the late acknowledge answer the next request.
     - serious
     - Interface rule: dsp_clk runs whenever PSTATE is UP or ON.
     - none, the rule is stated in the interface
   * - E3
     - The plan gave no reset for snap_hold and snap_age, so the mirrors could
       hold unknowns in the power-off simulation.
     - minor
     - Both reset to 0 on hresetn.
     - power-off simulation and reset X check on the patched layout
   * - E4
     - The snapshot case table was wrong after C + 1, where a whole copy is
       always committed, and silent on a first stage that resolves to 0.
     - minor
     - Table corrected, and the commit rule is stated in terms of the first
       stage's sample at C + 1.
     - ``eco_sweeps`` (36 fault points; both a dropped copy and a copy
       committed after the fault must occur)
   * - E5
     - A configuration command that AON sends by itself was listed as
       setting CMD_LOST.
     - minor
     - Only bus commands are reported. A configuration is sent again.
     - none beyond the existing ``resets`` run
   * - E6
     - The plan did not say that an answer and a withdrawal are both taken
       only in state REQ, that an answer wins a tie, or that an answer already
       in a synchronizer when the sequencer leaves ON is not taken.
     - minor
     - Stated in the plan and the specification.
     - ``eco_sweeps`` (reset points in the answer window), ``power``
   * - E7
     - The reset values of cmd_armed and of SW's request synchronizer were not
       given, and a request still high after a SW reset could run twice.
     - minor
     - cmd_armed resets to 0 and the synchronizer to 1, as in release 1.0.
     - ``eco_sweeps`` (points before the request), ``resets``
   * - E8
     - The ID register was unchanged, so firmware could not tell the releases
       apart. The priority of a withdrawal over a write clearing CMD_LOST was
       not given.
     - minor
     - ID 0x5F0F1101. A withdrawal in the cycle of the write wins.
     - every bench run (first access reads the ID). The tie is not tested.
   * - E9
     - The true outcome of LOADED after a reset was undefined.
     - minor
     - TW_LOADED, in AON, is the effect of LOADED. SW reads it again after
       its reset.
     - ``eco_sweeps`` (LOADED points)
   * - E10
     - A pwr_good pulse too short to clear the fault flop, or VDD_SW sagging
       before pwr_good falls, is not covered.
     - minor
     - Stated as assumptions of the board, as in release 1.0.
     - none
   * - E11
     - The commit adds 60 ns to the time in which a mirror follows SW.
     - minor
     - The interface gives 0.6 us.
     - none
   * - E12
     - The plan repairs a capture mode that the specification did not define.
     - minor
     - Capture (test_mode 1, scan_en 0, both clocks at 40 ns) is defined in
       the specification and is a sign-off mode of both releases.
     - sign-off slack, sdc and crossings in capture
   * - E13
     - The plan did not say which chains new flops join.
     - minor
     - New AON flops join an AON chain on hclk, new SW flops a SW chain.
     - scan shift check and the scan chain view of the patched layout
   * - E14
     - The plan did not cover the crossing list, equivalence with the
       patched RTL or the reruns of the netlist checks.
     - minor
     - The ECO has its own crossing list and sign-off configuration, whose
       equiv check compares with the synthesized patched RTL.
     - ECO sign-off (crossings, equiv, rtl) and the project's own checks

The sweeps step the reset in thirds of a dsp_clk cycle at four phases of the
request, but a simulation without delays cannot show a synchronizer's first
stage resolving late. That part of E1 and E4 rests on the argument in the
plan. The snapshot sweep can see a mix of two snapshots only in PARITY_COUNT,
the only counter that changes between snapshots in that run.

Review of the plan for releases 2.0 and 2.1
===========================================

The plan for releases 2.0 and 2.1 (a new base with spare cells and a
metal-programmable ID revision, and a metal-only ECO on it) was reviewed by
reading before any work, from the requirements, the plan, the project at
release 1.1 and the sign-off command's documentation. Its findings S1 to S5 are
given in the following table, with the fix that the plan took and the run or
test that covers each. The records of the 2.0 and 2.1 runs give the results.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop off a chain fails the scan checks, one with a tied clock
       breaks the shift and the scan chain view, and an unclocked AON spare
       stays unknown in the power-off simulation.
     - serious
     - Every spare flop is connected except D (tied) and Q (open but for the
       chain). Its clock is on a leaf of a clock of its domain, its reset on
       that domain's reset tree, and its scan pins on a chain of that clock
       within the domain.
     - spare check of the 2.0 layout (``make r20-spare-check``, every spare
       flop walked to a scan output); scan shift, scan chain view and
       power-off four-state simulation on the 2.0 and 2.1 final netlists
   * - S2
     - One tie cell per ID bit cannot be changed in metal, and the layout's
       tie step regroups shared ties, so a per-bit tie does not survive.
     - serious
     - Each revision bit has a tie-high and a tie-low beside its read gate,
       dont_touch and kept out of the tie step, with Via1 landings on Metal2
       for both, in the 2.0 flow configuration only.
     - ID read in every bench run and netlist run of 2.0 (0x5F0F2001) and
       2.1 (0x5F0F2101); revision check of the 2.0 layout (``make
       r20-id-check``); the 2.1 record's list of layers changed for the ID
   * - S3
     - A metal-only change can add no cell, and under the fanout limit of 8
       the reset, scan-enable and clamp-enable nets have no room for a new
       load.
     - serious
     - Spare flops are already on their reset trees, and every cluster has a
       tap buffer with an open output on each reset, scan_en and (in AON) each
       clamp enable.
     - 2.1 sign-off electrical and slack with no cell added; the 2.1 record's
       list of each net tapped
   * - S4
     - base_layers holds cells and fill, not wires, so without a layers key a
       change on TopMetal1 or TopMetal2 would pass the frozen check.
     - serious
     - The 2.1 frozen table keeps TopVia1, TopMetal1, TopVia2 and TopMetal2
       under layers.
     - 2.1 sign-off frozen
   * - S5
     - equiv judges every register of the final netlist and has no key for
       spare registers, so spares only in the layout fail, and used spares
       fail if matched by name against unused copies.
     - serious
     - The spares are kit cells in the RTL, so the synthesized netlist holds
       them and the size check counts them. The 2.1 RTL leaves out the spares
       that its change takes (USED masks), so its reference holds only the
       unused ones. Both were tried on a trial netlist before the 2.0 layout.
     - spare trial (runs/spare_trial.rst: unused and used spares pass, two
       wrong rewirings fail); equiv and rtl in the 2.0 and 2.1 sign-offs

Review of the release 2.1 plan
==============================

The plan of release 2.1 (Sorata-FFT Release 2.1 ECO Plan) and the changes to the
interface and the specification were reviewed before the bench sweep and the
RTL change were written, independently of their authors and from the
requirements, the specification, the interface, the release 1.1 plan and the
plan alone. The review worked dsp_clk stops, dsp_rst_n, hresetn, pwr_good and
power-down through each cycle of the command handshake. Its findings T1 to T13
are given in the following table, and the plan, the interface and the
specification were corrected as stated. ``eco_sweeps`` holds the clock stop
sweep of the 2.1 bench patch.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Code 3 never occurs in release 2.0, so its netlist may decode REQ as
       s0 alone. A refused command withdrawn during a stop then has its
       cmd_nak seen in WITHDRAWN at the restart, which sets CMD_REFUSED for a
       command already lost and re-arms the report, so a later good SW
       access ends with ERROR. A late LOADED answer sets TW_LOADED in the
       same way.
     - serious
     - The plan requires every reused decode of channel_state to be exact
       for code 3, read from the 2.0 netlist, and lists the failure of each
       loose decode.
     - sign-off equiv of the 2.1 layout, which compares the next state of
       every register for all four codes of channel_state.
       ``eco_sweeps`` (clock stop sweep, kinds TWIDDLE write while BIST
       runs and dsp_rst_n, which fail with REQ decoded as s0, and LOADED) on
       RTL and on the final netlist. Three loose decodes put into the RTL
       each fail the sweep
   * - T2
     - A stop between d_s and E leaves cmd_busy at 0, so the channel stays in
       WITHDRAWN, not RELEASE. Every withdrawal passes through WITHDRAWN, so
       cmd_req falls one cycle later, not at once. A refused command has no
       row 2, and a command answered before the stop is not withdrawn.
     - minor
     - The clock stop table, the resets table and the interface's row for a
       stopped dsp_clk are corrected to the edge.
     - ``eco_sweeps`` (clock stop sweep, main kind, stops at every edge of
       the first 14)
   * - T3
     - SW's request synchronizer resets to 1, so cmd_busy is 1 after the
       first two edges after every SW reset, even with no request, and stays
       1 if dsp_clk stops there. RELEASE lasts about two cycles longer.
     - minor
     - Stated in the plan's design, argument and resets table, and in the
       specification. The behaviour is safe and stays.
     - ``eco_sweeps`` (clock stop sweep, kinds with dsp_rst_n). The stop at
       the third edge after the reset is not a point of its own
   * - T4
     - After POWER.ON = 0 AON reaches IDLE while SW still runs, so SW can
       still execute a request that its synchronizer holds. hresetn resets
       the fields while SW can still take them, so SW can write word 0 with
       0.
     - minor
     - Both cases are stated with the reason they are harmless: no launch
       before the next power-up, and SW powered down after hresetn with the
       tables reloaded.
     - ``eco_sweeps`` (clock stop sweep, kinds POWER.ON = 0 and hresetn,
       which met the word 0 write at 1 of 8 points)
   * - T5
     - In 2.1 every stop that catches the handshake holds the channel, so B
       sent during the stop always ends with ERROR and is never sent, and
       the rule on CMD_LOST fails for stops in RELEASE. The sweep proves
       nothing.
     - serious
     - B is retried after every ERROR until OKAY, with dsp_clk restarted in
       each of its wait states 1 to 63 at eight hclk phases. ERRORs are told
       apart by latency (2 or 66 cycles), and B must end done with its word
       in all three tables.
     - ``eco_sweeps`` (clock stop sweep, main kind, 64 points). Fails on the
       2.0 RTL with 15 stale points
   * - T6
     - The sweep has no hresetn, no POWER.ON = 0, no LOADED, BIST, CONFIG or
       refused command, no dsp_rst_n released during the stop, and no phase
       of dsp_clk against hclk.
     - minor
     - Seven kinds of 8 points each are added, with the restart at eight
       phases against hclk.
     - ``eco_sweeps`` (clock stop sweep, 56 points of the new kinds)
   * - T7
     - With dsp_clk stopped CMD_BUSY stays 1 for ever while SW_READY is 1 and
       PSTATE is ON, so firmware that polls it hangs. The octant load and the
       0.6 us bounds hold only while dsp_clk runs.
     - minor
     - The interface bounds them to a running dsp_clk, states that a long
       CMD_BUSY means a stopped clock, and gives the recovery by restart,
       POWER.ON = 0 or dsp_rst_n.
     - ``eco_sweeps`` (clock stop sweep, POWER.ON = 0 kind with a 20 us stop,
       CMD_BUSY 0 within 6 cycles)
   * - T8
     - The interface does not forbid a runt phase at the stop or the
       restart, which can upset the synchronizers, cmd_accepted and the
       SRAMs.
     - minor
     - The interface, the specification and the plan require no phase
       shorter than half the period (4.7 ns).
     - none, a rule on the clock source
   * - T9
     - The plan has no sign-off steps for a metal-only ECO.
     - minor
     - The plan lists them: equivalence with a name map, the cmd_busy
       crossing, timing in four modes at both corners, the frozen layout
       with base and TopMetal layers, 0 cells changed. The block has no ATPG
       patterns, so none are regenerated.
     - the release 2.1 sign-off run
   * - T10
     - The plan lets the two stages of u_cmd_busy_sync come from two
       clusters, which shortens the resolution time.
     - minor
     - Both stages must come from one AON cluster, with a stage slack at
       least that of u_cmd_ack_sync.
     - the release 2.1 sign-off run (timing). The MTBF is not computed
   * - T11
     - u_cmd_busy_sync resets to 0 while the answer synchronizers reset to
       1. After hresetn RELEASE still waits for a real sample of cmd_busy.
     - fine
     - none needed
     - ``eco_sweeps`` (clock stop sweep, hresetn kind, test_mode 0 only)
   * - T12
     - Every stop point of the handshake was worked through and is safe,
       given T1.
     - fine
     - none needed
     - ``eco_sweeps`` (clock stop sweep)
   * - T13
     - Every reset, supply fault and power case was worked through and is
       safe.
     - fine
     - The resets table now also covers dsp_rst_n released during a stop.
     - ``eco_sweeps`` (command reset sweep, clock stop sweep kinds with
       dsp_rst_n and pwr_good)

Review of the plan for release 3.0
==================================

The plan for release 3.0 (power recovery by clock gating in a new base,
Sorata-FFT Release 3.0 Plan) was reviewed by reading before any work, from the
requirements, the plan, the project at release 2.1 and the sign-off command's
documentation. It worked cases through ordinary operation, mode changes and the
budgets. Its findings P1 to P5 are given in the following table, with the fix
that the plan took and the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The stream stop flops drive the four handshake outputs and the data
       clamps, so they are port registers. On a short ungated branch they
       reach their clock about 2 ns before the SW port registers behind the
       root gate, against the 500 ps that sign-off allows from the mean for a
       block with macros, and
       output hold fails with it.
     - serious
     - The always-clocked branch passes an always-enabled gate of the same
       cell as the root gate and is balanced with the gated tree at every
       corner.
     - 3.0 sign-off clocks (port registers at every corner) and slack
       (output hold)
   * - P2
     - A gated synchronizer cannot see the event that should open its gate.
       In ON with the bus idle a fall of pwr_good is never synchronized, so
       STATUS.FAULT stays 0. With the engine disabled the command receiver's
       request synchronizer is gated off, so the first octant command ends
       with CMD_LOST.
     - serious
     - A synchronizer and what waits on it is never gated while its input can
       change. The sequencer and its synchronizers are clocked in every state
       but OFF, and the command receiver and its request synchronizers
       whenever the root gate is open.
     - ``idle_fault`` in ``fault`` (bad patches fault_sync_gated and
       cmd_rx_engine fail it)
   * - P3
     - With the AON dsp_clk spares behind the root gate, a metal change that
       puts one into the stream stop or the root gate's enable stalls power-up,
       because the closed gate holds the spare stage at 0.
     - serious
     - The AON dsp_clk spares sit under the spine beside the stream stop, on
       the always-clocked branch, behind their own tie-low gates.
     - 3.0 spare check (clock of every spare flop); the trial metal change
       through a power-up (runs/r30_trials.rst)
   * - P4
     - hresetn enters WAIT_OFF at once. A root gate that follows the state
       stops SW's clock at the second or third edge, while the stream stop
       forces the handshakes at the third or fourth, so tx_samp_valid holds a
       beat that the neighbor takes twice and rx_samp beats are accepted but
       never captured.
     - minor
     - The root gate closes only when the stream stop has confirmed or timed
       out, never on the state alone.
     - ``stop_sweep`` in ``resets`` (bad patches root_state and root_reset0
       fail it)
   * - P5
     - Gating the data-phase flags and the response state with the
       address-phase enable leaves write_phase at 1 after a write followed by
       another slave's transfers, so the register takes stray hwdata, and an
       ERROR response whose first cycle has hready at 0 hangs the bus.
     - minor
     - Only haddr, hwrite and hsize take the selected-transfer gate. The phase
       flags and the response state are clocked whenever one of them is set
       or hready is 1.
     - ``bus_sweep`` in ``twiddle`` (bad patches write_phase_gated and
       response_error_gate fail it)

Review of the release 3.0 specification
=======================================

The clocking section of the Sorata-FFT Specification, the interface's release
3.0 section and the Sorata-FFT Release 3.0 Plan were reviewed once more after
they were written, before the RTL was final, independently of their authors
and from the requirements and those documents alone. The review worked every
gate against power-up, power-down, supply faults, resets, stopped clocks, BIST,
the octant load and bus corner cases, and recomputed the power budget. Its
findings G1 to G10 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - One gate per bank clocks both ports and every register beside the
       macro whenever the engine is enabled. In the overlap window the read
       registers of the four fill banks and the write registers of the four
       drain banks, about 300 flops, are clocked without use, and the gates
       of the plan recover about 1.3 mW of the 1.8 mW that the peak target
       needs.
     - serious
     - Each bank has a read-port gate and a write-port gate, each ahead of its
       own split between the macro clock and the registers beside it, enabled
       by the buffer's role (read: transform or drain; write: fill, transform
       or a pending write) or by BIST.
     - 3.0 sign-off power_mw against 179.0 over the workload window, with the
       peak breakdown by unit and branch (runs/r30_release.rst)
   * - G2
     - If dsp_clk stops after the stream stop has confirmed but before the
       root gate's enable has been seen closed on hclk, DOWN never ends and
       pwr_req stays 1, because the stop timeout counts only while the stop is
       unconfirmed.
     - serious
     - The stop timeout counts while the stop is unconfirmed or the root gate
       is seen open, and its forced close clears the gate's enable flops.
     - ``down_stop`` in ``power`` (POWER.ON = 0 and hresetn followed by a
       dsp_clk stop, high and low, at steps after the event; fails on the
       first 3.0 RTL and on bad patch stop_timeout_unconfirmed)
   * - G3
     - dsp_rst_n cleared the root gate's enable flops asynchronously, which can
       cut a short pulse on the SRAM clocks while a macro is still selected,
       and dsp_rst_n leaves TW_LOADED set, so a damaged table word would go
       unflagged.
     - serious
     - dsp_rst_n closes the root gate synchronously, two or three edges after
       it is asserted, when SW is in reset and no macro is selected. The fault
       and the stop timeout keep the asynchronous close, because VDD_SW goes
       off after both and the octant is loaded again.
     - ``resets`` (dsp_rst_n in traffic with the engine running, then
       bit-exact frames without reloading the octant). The short pulse
       itself is not simulated with cell delays
   * - G4
     - POWER.ON written 1 and then 0 in the next cycles lets DOWN end before
       the root gate's enable has been seen open, so sw_clk can still have an
       edge in WAIT_OFF.
     - minor
     - The enable is a four-phase handshake. root_open stays 1 until the gate
       has been seen open (or a fault or the stop timeout), and DOWN ends only
       when root_open, the stop and the gate are all seen closed.
     - ``power_flip`` in ``power`` (POWER written 1 and 0 back to back and
       one or two cycles apart, over a dsp_clk phase sweep) with the RTL
       assertion sw_clock_stopped. Without cell delays the case occurs only
       with a slow first synchronizer stage, which bad patch root_sync_late
       models
   * - G5
     - The SW port registers sit behind two gates (root and converter) and the
       stream stop flops behind one, so buffers must match a gate cell across
       corners inside sign-off's 500 ps window.
     - minor
     - The always-clocked branch passes two gates of the same cell in series.
     - 3.0 sign-off clocks at the slow, typical and fast corners
   * - G6
     - After hresetn with dsp_clk stopped, a root enable that depends on an
       unstated reset value of the stop synchronizer can close the gate before
       the stream stop has forced the handshakes when dsp_clk restarts.
     - minor
     - The data-open synchronizer resets to 1 under hresetn, and the stop
       timeout's forced close clears only when a power-up starts. Both are
       stated in the specification.
     - ``restart_sweep`` in ``resets`` (hresetn with dsp_clk stopped,
       restart swept, beats counted at the ports) and the RTL assertion
       sw_clock_handshake. The fault itself is not visible at the ports
       without cell delays
   * - G7
     - The new asynchronous paths (the fault into root_open, the fault flop
       and the stop timeout into the clear of the root gate's enable flops)
       had no written exception or crossing reason.
     - minor
     - root_open takes the synchronized fault. The clear of the enable flops
       is listed as a reset crossing with its reason.
     - 3.0 sign-off crossings and slack (recovery and removal)
   * - G8
     - hresetn with dsp_clk stopped drops pwr_req at once, while the data
       clamps stay open until the stop timeout, so VDD_SW can discharge with
       the clamps open and a restarting dsp_clk shows unknown data at the
       ports. Present since release 2.1.
     - minor
     - The fault flop is armed while the stop is pending, so the raw fall of
       pwr_good closes the clamps at once.
     - power-off simulation of the final netlist; the four-state case with a
       restart is not simulated
   * - G9
     - The documents disagree on whether dsp_clk may stop, on the power-down
       time, on the spare flops' clocks and on what runs with the engine
       disabled.
     - minor
     - The integration notes and the specification were brought to the
       release 3.0 behaviour.
     - ``stop_sweep`` in ``resets`` (POWER.ON = 0 to pwr_req fall measured
       at eight phases); document check
   * - G10
     - The answer gate watched only the synchronizer outputs, so a first stage
       could be frozen at 1 when a fault closes the gate, and SW_READY would
       read 1 for a cycle at the next power-up.
     - minor
     - The answer synchronizers take no gate. Opening the gate on either
       stage, as first done, gave each first stage a second load, which the
       sign-off crossing check rejects on the layout of the final netlist.
     - 3.0 sign-off crossings (each first stage feeds its second alone);
       every bench run. The race of a fault against the clamp is not
       simulated with cell delays

Review of the plan for release 3.1
==================================

The plan for release 3.1 (scan patterns and stuck-at coverage) was reviewed
by reading before any work, with the requirements, the plan, the project at
release 3.0 and the pattern generator's published source. Its findings Q1 to
Q8 are given in the following table with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The generator expects every flop to capture its D, while a spare flop,
       an hclk flop in a dsp_clk pattern or a register behind a closed gate
       holds its loaded value, so expected values would be wrong or
       detections falsely credited.
     - serious
     - One capture model per pulsed clock, in which a flop captures only
       when every gate above it is enabled and holds otherwise.
     - The netlist pattern bench on release 3.0's netlist, every pattern
       loaded in parallel, against the model's good machine (run A1,
       section 8)
   * - Q2
     - Macros cut like registers turn their outputs into free inputs and
       their input pins into observed outputs, so the 960 faults at the read
       capture registers and the logic in front of the macros count as
       detected.
     - serious
     - Macros are black boxes: outputs unknown, inputs unobserved, read
       capture bits masked.
     - Run A1's classes by unit and cause (7,561 faults in front of the
       macros, 1,536 at the read capture registers); the bench's masked bits
   * - Q3
     - The generator has no pin or fanout-branch faults and reports only a
       detected count, so its figure is not the block's.
     - serious
     - The figures come from the project's own pin-level, three-valued fault
       simulation (``dft/``).
     - The fault verdict check (fault-check) on release 3.0's netlist, 300 of
       300 verdicts equal (run A3, section 4), and its bad inputs
       (fault-check-bad, fault-check-shift-bad); ``make dft-check``
   * - Q4
     - Faults that test_mode makes untestable would drop out as blocked, so
       98% could be claimed with no test of the 346 power-off clamps.
     - serious
     - Tied and blocked mean a tie cell alone. Clamp test bits let a capture
       close the clamps.
     - Clamp coverage 79.0% in run A1 and 99.8% on the 3.1 final netlist
       (run A2); the power-off simulation of the 3.1 netlist at test_mode 0
       (own checks of runs R5 and R9)
   * - Q5
     - About 1,200 observation flops clocked in function would take most of
       the peak and idle margins.
     - minor
     - Observation flops sit behind gates that only test_mode opens.
     - Sign-off power_mw goal of runs R5 and R9, and the shelf and idle
       figures of runs R5 and R9
   * - Q6
     - Layout adds hold buffers in front of the macros, which trials on
       synthesized netlists do not see.
     - minor
     - Taps moved onto each macro pin's own net after hold repair; each gain
       confirmed on the placed and final netlists.
     - Run A2 (synthesized, placed and final netlists); the tap move counts
       in the flow's log
   * - Q7
     - In shift the bank gates open while the flops behind the macro enables
       shift random data, so BIST_EN can change beside an active MEN.
     - minor
     - MEN and BIST_MEN held at 0 at the pins while scan_en is 1 (in 3.1 for
       all of test_mode, finding D3).
     - The pattern bench's assertions on the macro enables, on the 3.1 final
       netlist (runs R5 and R9)
   * - Q8
     - The generator simulates the whole network for every fault, which may
       take hours in make.
     - minor
     - Both tools timed on release 3.0's netlist before make takes them.
     - Run A0 (the generator does not build here, the converter takes
       11 to 15 s on a cut netlist) and run A1 (the project's program, about
       6 minutes with 4 threads)

Review of the release 3.1 test specification
============================================

The test section of the specification and the test points of release 3.1
were reviewed once more after they were written, independently of their
authors. The review worked patterns, faults, the clamp test point, the
macro enables and the chain test credit through the netlist, the engine and
the simulator. Its findings D1 to D9 are given in the following table. Its
ten points where a tester program could not be written from the text alone
were answered in the specification's test section (waveform, inputs in
shift, chain test length and strobes, scan_out in capture, masking, reset
pins, clamp groups, macro clock pins, targets in the integration notes, and
the bench's load and injection methods).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The chain test credit assumes every flop holds its chain test value,
       but a flush of length plus four leaves later positions unknown, and a
       two-chain case escapes from some start states.
     - serious
     - The chain test shifts for twice the longest chain plus four cycles,
       scan_out changes count too, and faults credited to the chain test are
       graded by a serial chain test from a random start.
     - The stratified verdict check, 100 faults credited to the chain test,
       all detected by the serial chain test from a random start (run A3,
       section 4; run A1, section 8)
   * - D2
     - A force on an instance's input port in the simulator drives the whole
       net, so the verdict check would compare a stem fault with a branch
       fault.
     - serious
     - Each sampled fault is injected in a rewritten copy of the netlist, on
       the pin's connection alone for an input pin.
     - The verdict check's injection test on a net with two loads
   * - D3
     - Random patterns move BIST_EN at the capture pulse or the last shift
       edge while an enable is 1 (704 of 1,888 dsp_clk patterns of the first
       3.0 set), against the macro's rule.
     - minor
     - MEN and BIST_MEN held at 0 for all of test_mode, with the functional
       selects observed.
     - Test-logic check of the 3.1 netlist (r31-synth) and its bad patch
       men_on_test_mode; the bench's test_mode assertion on the 3.1 netlist
   * - D4
     - A scan_out clamp that fails to close shows only at scan_out in
       capture, which was never strobed.
     - minor
     - scan_out is strobed in capture before the pulse.
     - Clamp coverage of the 3.1 final netlist (u_aon.u_clamp_scan_out)
   * - D5
     - A reset pattern of one 40 ns cycle is shorter than the minimum reset
       lengths of the specification.
     - minor
     - The reset is held low for two cycles (80 ns).
     - STIL view of runs R5 and R9
   * - D6
     - The unused class of the program holds input pins that the
       specification's wording would count against coverage.
     - minor
     - The specification gives the program's definition.
     - ``make dft-check`` (the small netlist's dead inverter)
   * - D7
     - A buffer that drives two BIST data pins of one tree cancels in it.
     - minor
     - None in 3.1. The cancelled faults stay untestable and count against
       the coverage, with 360 tree faults that join complementary BIST data
       pins (run A2).
     - Listed; coverage of the 3.1 final netlist counts them
   * - D8
     - The XOR cells read functional nets and switch in function, which no
       document counted.
     - minor
     - Stated in the specification; their power is in sign-off's figure.
     - Sign-off power_mw of runs R5 and R9
   * - D9
     - 200 faults drawn at random hold only about 10 non-detected faults, too
       few to see a verdict error near the target.
     - minor
     - At least 100 faults of each kind (chain test, capture, not detected).
     - The stratified verdict check, 300 of 300 agree (run A3, section 4)

Review of the plan for Sorata-FFT-2K
====================================

The plan for Sorata-FFT-2K (the 2048-point profile on 512-word SRAMs in a
smaller outline, Sorata-FFT Specification, section 14) was reviewed by
reading before any work, from the requirements, the plan, the project at
release 3.1 and the kit's SRAM and technology views. It worked the function,
the register rules, the bench and the floorplan budgets through the
derivative, and it found three serious and five minor faults. Its findings
K1 to K8 are given in the following table, with the fix that the plan took
and the make target or sign-off check that covers each. ``fft2k-bench`` runs
every 2K bench run on the RTL, and the sign-off groups are those of the 2K
part's own configuration. Each covering run was made on the 2K part and
passes: ``fft2k-bench`` (12 of 12 runs) and its bad patches,
``fft2k-side-by-side`` and its bad input, the floorplan check and the global
route of run T1, the clock report of runs T1 and T3, and the bench,
gatesim, power, placement and goals groups of the sign-off runs T2 and T3
(runs/fft2k_first_pass.rst, runs/fft2k_release.rst). The same sign-off runs
fail the mutant group, which no finding covers.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - No run of the locked bench can pass on a 2K part. Its workload frames
       are 1,024 beats, the 2048-point run also streams 4096-point frames,
       every run writes 1,024 octant words, and the resets run expects CTRL
       to read 0. The netlist power-off bench runs the 4096-point workload,
       and no 2048-point run prints the transform_cycles or peak window
       FIGURE lines, so the throughput goal, the peak power and the IR drop
       would have no source.
     - serious
     - A 2K bench patch adds 2048-point cases from the model: a workload of
       512-beat frames with the FIGURE lines, and tone, configuration,
       parity, backpressure, power, fault, reset, BIST and twiddle runs
       without a profile change. The SRAM models take 512 words, the
       netlist benches take the 2K cases and sign-off's power window is the
       2K workload's. The bench record lists each locked expectation that
       the 2K specification changes, with its rule.
     - ``fft2k-bench``; the bench, gatesim and power groups of the 2K
       sign-off
   * - K2
     - A window of 512 words loads the wrong octant with the full part's
       driver, which writes word t as angle t + 1 in steps of 2 pi / 8192.
       Word 0 of the 2K part would get the sine 25 of angle 1 where the sine
       50 of angle 2 is needed, word 511 would get 22.5 degrees where 45 is
       needed, and words 512 to 1023
       would end with ERROR while TW_LOADED still reads 1, so every
       non-unit twiddle is wrong.
     - serious
     - The window and its rules stay release 3.1's. An accepted odd word t
       is stored at table address t[9:1], an accepted even word is dropped,
       and the refusals apply to every word, so one driver and one octant
       serve both parts.
     - ``fft2k-side-by-side`` (release 3.1 and the 2K part on one octant);
       the twiddle run of ``fft2k-bench`` (refusals on words below and above
       512, and a changed even word that changes no output)
   * - K3
     - A die goal of 6.0 mm2 has no margin. The macros take 2.047 mm2, and
       56,000 instances at 18.1 um2 take 1.014 mm2, so the floorplan
       script's rounding and margins give 6.002 mm2, and release 3.1's cell
       area gives 6.046 mm2. The channels come to about 142 um, not 150.
     - serious
     - The die goal is 6.1 mm2, and the channels are planned at about
       140 um and sized first.
     - sign-off goal die_area_um2; ``fft2k-floorplan-check`` (utilization)
   * - K4
     - A table address taken as bits [8:0] of the fold's word index makes
       u = 4 read word 3 instead of word 1.
     - minor
     - The table address is the word index without its lowest bit, t[9:1].
     - ``fft2k-side-by-side``; the bit-exact checks of ``fft2k-bench``
   * - K5
     - Deriving the SRAM clock advance again would be wasted, because the
       512-word macros' setup and hold times equal the 1024-word ones and
       only the read is about 0.85 ns shorter at the slow corner.
     - minor
     - The advance stays at least 0.7 ns slow and 0.3 ns fast.
     - the clock report of ``fft2k-own-checks``, with the extracted wires
   * - K6
     - At 2.88 um the pin band is 1,863 um long, wider than the field
       between the flanks, so a band that stays inside the field can never
       be built, and a closer pitch would bring back the pin-access overflow
       of the full part's early layouts.
     - minor
     - The pitch stays 2.88 um, and the pins at each end of the band lie
       under the flanks' lowest banks, with a routing gap above the strip.
     - ``fft2k-floorplan-check`` (pin order, pitch and edge); the global
       route congestion report
   * - K7
     - The twiddle run checks refusals with word 700, which a 512-word
       window would answer with ERROR as an unused address, so the refusal
       rule would go untested.
     - minor
     - Resolved by K2. The 2K twiddle run also checks refusals on words
       below 512.
     - the twiddle run of ``fft2k-bench``
   * - K8
     - Both RTL trees define the same package and module names, so they
       cannot share one simulation for the side-by-side run, and CTRL
       differs after reset (0x0 against 0x2).
     - minor
     - Two simulations of the same stimulus, whose traces are compared with
       the reads of ID and CTRL left out.
     - ``fft2k-side-by-side`` and ``fft2k-side-by-side-bad`` (a 2K build
       with one twiddle word changed must fail it)

The review found the bank mapping, the even twiddle indices, the slot
length of about 3,676 cycles, the macro sizes and orientations, the routing
capacity of the channels (about 200 wires against about 670 horizontal
tracks) and the fit of the tables in the field sound.
