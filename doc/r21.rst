===============================
Sorata-FFT Release 2.1 ECO Plan
===============================

.. sectnum::
   :suffix: .

Change
======

Release 2.1 is release 2.0 with one metal-only ECO in the command channel
between AON and SW. Release 2.0 has the function of release 1.1, plus spare
cells and a revision field of the ID that can be changed in metal. The ECO
removes the last rule of the register interface on the command channel:
releases 1.1 and 2.0 need dsp_clk to run whenever PSTATE is UP or ON.

After the ECO an answer from SW completes only the request that it belongs
to, for any clean stop of dsp_clk and for any dsp_rst_n or pwr_good event
during the handshake. SW executes only the fields of the request that it
answers, and those fields are stable when it takes them, except after hresetn
(section 3.4). The ID reads 0x5F0F2101.

The change is made only by rewiring spare cells that the 2.0 layout already
holds beside the logic it joins. No cell is added, removed, moved or resized,
and the RTL change is kept as a patch on the 2.0 sources.

Failing case
============

The failing case in releases 1.1 and 2.0 is given below. E is the dsp_clk
edge at which SW executes a command, and d_s is the edge two before it, at
which the first stage of SW's request synchronizer takes the request. SW sets
cmd_accepted[0] at E, and cmd_ack rises at E + 3.

1. AON raises cmd_req for a TWIDDLE write A, and SW executes it at E.
2. dsp_clk stops between E and E + 3, so cmd_accepted holds the command and
   cmd_ack stays low.
3. After 64 hclk cycles AON withdraws A. It sets CMD_LOST, lowers cmd_req and
   goes back to IDLE, because both answer synchronizers show 0.
4. The next SW access ends with ERROR and clears the failure report. A second
   TWIDDLE write B is then sent, and cmd_req rises again with B's fields.
5. dsp_clk runs again. SW's request synchronizer never saw cmd_req low, so
   cmd_armed stays 0 and B is never executed. cmd_ack rises at E + 3 and AON
   takes it as the answer to B.

B then reads as carried out, with CMD_BUSY at 0 and no ERROR on the next SW
access, although its word never reached the tables. A refusal (cmd_nak) is
not affected, because it rises at E and stops the channel in RELEASE until SW
has seen cmd_req low.

A second case has the same cause. If the first stage of SW's request
synchronizer has taken A's request at the last edge before the stop (d_s),
AON can withdraw A and send B during the stop. SW then executes at the second
edge after the restart with the fields present at that edge, which can be
changing to B's at that moment.

Both cases need an hclk-side view of what SW still holds of a request. In
release 1.1 AON sees only the two answer lines, and both are 0 while an
answer is still in cmd_accepted or a request is still in the synchronizer.

Crossing fix
============

Design
------

SW drives one more level to AON, cmd_busy, from a flop of its own. It is 1
while SW's request synchronizer shows the request or an accepted command is
still on its way to cmd_ack. Its next state is:

.. code-block:: text

   cmd_busy <= cmd_req_sync | cmd_accepted[0] | cmd_accepted[1] | cmd_accepted[2]

cmd_busy rises at E, together with cmd_accepted[0] or cmd_nak. It is cleared
by every SW reset, but the request synchronizer resets to 1, so cmd_busy is
also 1 after the first and the second dsp_clk edge that follow the end of
every SW reset, with or without a request. cmd_busy passes its own status
clamp (u_clamp_cmd_busy) and a two-flop synchronizer on hclk
(u_cmd_busy_sync, resetting to 0). The command channel in AON gains the state
WITHDRAWN, in the unused code 3 of channel_state, so no state flop is added.
The states are given in the following table.

===========  ====  =======  =========================================  ===========
State        Code  cmd_req  Leaves when                                To
===========  ====  =======  =========================================  ===========
IDLE         0     0        a command is launched                      REQ
REQ          1     1        cmd_ack or cmd_nak is seen while SW is     RELEASE
                            powered
REQ          1     1        no answer after 64 hclk cycles, or SW      WITHDRAWN
                            is no longer ready
WITHDRAWN    3     1        cmd_busy is seen at 1, or SW is no longer  RELEASE
                            ready
RELEASE      2     0        cmd_ack, cmd_nak and cmd_busy are all      IDLE
                            seen at 0
===========  ====  =======  =========================================  ===========

cmd_req is bit 0 of the next state. Every withdrawal passes through
WITHDRAWN, so cmd_req falls one hclk cycle after the withdrawal at the
earliest, even when cmd_busy is already 1 or SW is no longer ready. A
withdrawal from REQ sets CMD_LOST and arms the failure report as in release
1.1, and the bus side does not wait for it. WITHDRAWN only keeps the request
and its fields in place until SW has seen them. Answers are taken and the
64-cycle count runs only in REQ (code 1), so a late answer to a withdrawn
command is dropped. hresetn puts the channel into RELEASE, as before.

Argument
--------

The fix rests on four steps, which can be checked against the RTL.

1. If cmd_busy is 0 after a dsp_clk edge n, then after edge n - 1 the
   request synchronizer showed 0 and cmd_accepted was 0. So no command
   executes at edge n, and cmd_ack, cmd_nak and cmd_accepted are 0 after
   edge n. Nothing of the kind changes until the synchronizer shows a request
   again, because an execution needs it. A SW reset sets the synchronizer to
   1, but it also clears cmd_armed, so nothing executes until the request has
   been seen low.
2. AON lowers cmd_req only after an answer, after seeing cmd_busy at 1 in
   WITHDRAWN, or when SW is not ready. In the first two cases SW's
   synchronizer has shown this request, and cmd_busy rose no later than the
   edge that raised the answer. In the third case a SW reset has cleared
   cmd_armed and set the request synchronizer to 1, so SW executes nothing
   until it has seen the request low.
3. cmd_req stays high from the launch until AON lowers it. cmd_busy falls
   only after SW has seen it low. A 0 that all three synchronizers show in
   RELEASE therefore comes from a SW state after the request was seen low,
   and by step 1 SW holds nothing of the request from then on. cmd_ack,
   cmd_nak and cmd_busy fall at the same edge, and an answer that is still in
   cmd_accepted holds cmd_busy at 1, so no sample can show all three at 0
   while an answer is still due. The pulse of cmd_busy after a SW reset can
   only make RELEASE last longer.
4. The fields change only at a launch from IDLE. By step 3, SW's
   synchronizer has shown the request low since the previous request (or SW
   was reset with cmd_armed at 0). The next execution therefore needs a new
   rise of cmd_req to pass both synchronizer stages, and the fields were
   loaded at the edge that raised it.

By steps 3 and 4 an answer seen in REQ was raised by the execution of the
fields of the current request. The argument does not depend on the dsp_clk
period or on how long any clock stops. It uses only the order of events, the
synchronizer depth and the fact that a SW reset lowers cmd_ack, cmd_nak and
cmd_accepted and raises cmd_busy only for the two edges after its end.

Clock stop
----------

dsp_clk may stop at any time and for any length, provided that it stops and
restarts cleanly. No high or low phase of dsp_clk may be shorter than half its
period (4.7 ns at 105.984 MHz), because a shorter pulse can upset the
synchronizers, cmd_accepted and the SRAM macros, which no argument on the
order of events can cover. While the clock is stopped, SW executes no command
and every SW level keeps its value. The outcome of a stop at each point of a
bus command's handshake is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - dsp_clk stops
     - While stopped
     - When dsp_clk runs again
   * - before E (cmd_busy still 0), also after d_s
     - withdrawn after 64 hclk cycles (CMD_LOST, ERROR on the next SW
       access) and held in WITHDRAWN, with cmd_req high and the command's
       fields
     - SW executes the command with its own fields at the second edge (stop
       after d_s) or the third. AON lowers cmd_req when it sees cmd_busy,
       and the late answer is dropped. The command may have taken effect, as
       every lost command may
   * - after E, before cmd_ack rises (a command that SW carries out)
     - withdrawn after 64 hclk cycles into WITHDRAWN, and one hclk cycle
       later into RELEASE with cmd_req low, because cmd_busy is already 1.
       Held in RELEASE
     - SW completes the command, the answer rises in RELEASE and is dropped,
       and the channel goes idle once SW has seen cmd_req low
   * - after cmd_ack or cmd_nak has risen
     - answered as usual, so CMD_LOST stays 0. Held in RELEASE
     - the channel goes idle once SW has seen cmd_req low
   * - in RELEASE
     - held in RELEASE
     - as above

The second row does not occur for a refused command, because cmd_nak rises at
E together with cmd_busy. While the channel is held, CMD_BUSY reads 1,
SW_READY reads 1 and PSTATE reads ON, a configuration change waits, and a SW
access waits and ends with ERROR after 64 wait states. No bus transfer waits
longer than in release 1.1. Once dsp_clk runs again the held channel goes idle
within 16 hclk cycles.

Resets and supply faults
------------------------

The outcome of a reset, a power-down or a supply fault during the handshake
is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - dsp_rst_n at any point, dsp_clk running
     - as in release 1.1. AON sees SW not ready and withdraws a command in
       REQ (CMD_LOST) through WITHDRAWN, lowering cmd_req one hclk cycle
       later. RELEASE ends once the three synchronizers show 0. cmd_busy is
       1 after the first two dsp_clk edges after the reset, so RELEASE can
       last about two hclk cycles longer, or until dsp_clk runs again if it
       stops there. After the reset SW waits to see cmd_req low before it
       executes, so a request that was high across the reset is never
       executed
   * - dsp_rst_n while dsp_clk is stopped
     - the reset acts at once, as it is asynchronous. SW_READY stays 0 until
       dsp_clk has run again, also when the reset ends during the stop, so
       AON always sees it. SW executes nothing of the request after the
       reset
   * - pwr_good falls at any point
     - the fault flop closes the clamps and resets SW at once. AON sees SW
       not powered, withdraws the command (CMD_LOST) and reaches IDLE
       through RELEASE. SW stays in reset until the next power-up
   * - POWER.ON = 0 while a command is on the channel
     - the status clamps close at the hclk edge that leaves ON, so AON
       withdraws the command (CMD_LOST) and reaches IDLE on the clamped
       zeros while SW is still running. The stream stop resets SW 4 to 5
       dsp_clk edges later, or after the 64-cycle stop timeout if dsp_clk is
       stopped. Until then SW can still execute a request that its
       synchronizer holds, so the command may take effect. No command is
       launched before SW has been reset, because a launch needs SW_READY
       after the next power-up
   * - hresetn while a command is on the channel
     - the channel goes to RELEASE and cmd_req falls at once. cmd_type,
       cmd_addr and cmd_data reset at the same time to a TWIDDLE write of 0
       to word 0, while SW, not yet reset, can still take them. SW can
       therefore write word 0 with 0 once. This is harmless, because hresetn
       leaves the sequencer in WAIT_OFF, SW is powered down, TW_LOADED is 0
       and firmware reloads the tables after the next power-up

The minimum length of dsp_rst_n is unchanged (Sorata-FFT Specification,
section 6.3), because cmd_busy clears at once with the other SW registers.

Metal-only implementation
=========================

Cells
-----

The new logic is placed in spare cells of the 2.0 layout, one SW cluster
beside the command receiver and two AON clusters beside the command channel.
The cells are given in the following table.

==========  ================================================  =================
Region      Function                                          Spare cells
==========  ================================================  =================
SW          cmd_busy flop, dsp_clk, SW reset, reset value 0   1 flop
SW          OR of cmd_req_sync and cmd_accepted[2:0]          2 NOR2, 1 NAND2
AON         u_clamp_cmd_busy on the status clamp enable       1 AND2, status
                                                              clamp tap
AON         u_cmd_busy_sync, hclk, hresetn, reset value 0     2 hclk flops of
                                                              one cluster
AON         next state of channel_state and cmd_req           1 NAND2, 2 NOR2,
                                                              1 AND2, 1 OAI21,
                                                              1 MUX2, 2 INV
==========  ================================================  =================

The 2.0 netlist keeps channel_state[1] and the synchronizers' stages with
reset value 1 inverted, so the mapped next state of the channel takes one
NAND2, one AND2 and two inverters where the equations below, written on true
values, count two NAND2 and three inverters. r21/edits.tcl gives the mapping
pin by pin.

Both stages of u_cmd_busy_sync must be flops of the same AON cluster, with
the output of the first stage driving only the second stage by the shortest
route. Flops from two clusters would spend part of the hclk period on the
wire and the scan multiplexer, and so shorten the resolution time. The stage
1 to stage 2 setup slack at the slow corner must be at least that of
u_cmd_ack_sync, so that its MTBF is no worse.

Next state
----------

The next state of the channel is changed as follows, where s1 and s0 are the
bits of channel_state, n1 and n0 are the next-state nets of release 2.0, and
link is sw_powered & sw_ready_sync.

.. code-block:: text

   n1' = n1 | s1 & (cmd_busy_sync | s0)
   n0' = s1 & s0 ? ~cmd_busy_sync & link : n0 | channel_abort
   cmd_req <= n0'

channel_abort is 1 only in REQ and never together with an answer. Code 3
never occurs in release 2.0, so its synthesis was free to decode a state from
one bit. Every decode of channel_state that the edit reuses must be exact for
code 3, and each one is read from the 2.0 netlist before the edit. The
decodes that matter and the failure that a loose one causes are given in the
following table.

==============================  ==============================================
Decode in the 2.0 netlist       Failure in code 3
==============================  ==============================================
REQ as s0 alone, in             cmd_nak seen in WITHDRAWN sets CMD_REFUSED for
channel_refusal and             a command already reported lost and re-arms
channel_answer                  the failure report, so a later good SW access
                                ends with ERROR
REQ as s0 alone, in             a late cmd_ack of LOADED sets TW_LOADED
channel_done
REQ as s0 alone, in             the 64-cycle count runs on and re-arms the
channel_count and               report
channel_abort
n0 = 1 in RELEASE               RELEASE with cmd_busy 1 goes to code 3 without
                                CMD_LOST, so a command is neither answered nor
                                reported lost
==============================  ==============================================

Every spare flop is already a scan flop on a chain of its own clock and
region, on the reset tree of its region, so the change adds no chain, clock or
reset branch. The ID revision field changes from 0x20 to 0x21 by moving bit 0
of sfft_id_rev (ID bit 8) from its low tie to its high tie, on the metal layer
that the 2.0 layout brings these ties to.

cmd_busy is a new SW-to-AON net. It is a crossing of the synchronizer kind,
like cmd_ack, and it passes a clamp like every other SW net that AON reads.
The constraints need no exception for it.

Sign-off
--------

The ECO has its own sign-off configuration, with the limits of release 2.0
and a frozen table that starts from the 2.0 layout. It must show the results
given in the following table.

=================  ============================================================
Check              Required result
=================  ============================================================
bench              every bench run passes on the final netlist, the clock stop
                   sweep included
equivalence        the final netlist is proved equal to the synthesized 2.1
                   RTL, with a name map from the spare instances to
                   u_cmd_busy_sync, the cmd_busy flop and the state nets, and
                   with channel_state free in all four codes
crossings          cmd_busy is listed as a synchronized SW-to-AON crossing
                   through u_clamp_cmd_busy and u_cmd_busy_sync. The list
                   names the two spare flops, because they are not inside
                   sfft_sync, and the check reports no violation
timing             setup and hold in the modes func, swoff, shift and capture
                   at the slow and the fast corner. This includes the hold of
                   stage 1 to stage 2 and of cmd_req_sync through the OR to
                   cmd_busy, which only spare cells can mend
frozen layout      placement, ports and pins as in release 2.0, and an empty
                   XOR against the 2.0 layout on every layer below Metal1 and
                   on TopVia1, TopMetal1, TopVia2 and TopMetal2
cells              0 added, 0 removed, 0 moved and 0 resized
scan               the scan shift simulation passes through every chain
=================  ============================================================

The block has no ATPG patterns, so none are regenerated for the changed
captured values of the reused spare flops.

Register change
===============

The ID register reads 0x5F0F2101 in release 2.1. STATUS is unchanged, but
CMD_BUSY now also stays 1 while a withdrawn command waits for SW to see it,
and so stays 1 for as long as dsp_clk is stopped with a command on the
channel. Every other register is unchanged.

Verification
============

The testbench patch of release 2.1 rewrites the clock stop sweep, which must
fail on the release 2.0 RTL and pass on the patched RTL. It runs within the
bench's ``eco_sweeps`` run, so the bench keeps its twelve runs. In each point
a command A is sent, and dsp_clk stops just after one dsp_clk edge of its
handshake, with the request at one of four places between dsp_clk edges. A's
report is read 80 hclk cycles after its request, with dsp_clk still stopped,
and cleared.

In the main kind a TWIDDLE write B follows and is retried after every ERROR
until it ends with OKAY. The cause of each ERROR is told by its latency: a
pending report ends the access after 2 cycles, and a held channel after 66.
dsp_clk starts again in one of the wait states 1 to 63 of B's first attempt
that is not refused for the report, at one of eight phases against hclk, and
every wait state is met across the sweep. An ERROR after a full wait is
accepted only when dsp_clk had run for less than 16 hclk cycles. The kinds of
the sweep are given in the following table.

=======================================  ======  ==========================================
Kind                                     Points  Covers
=======================================  ======  ==========================================
TWIDDLE write, B retried                 64      the held channel, B launched in the cycle
                                                 in which the channel goes idle
restart with its second edge on the      30      the second failing case
rise of B's request
dsp_rst_n during the stop, released      30      resets during a stop
after the restart
pwr_good fall during the stop            30      supply faults during a stop
pwr_good fall at the edge, no stop       30      the supply fault alone
dsp_rst_n asserted and released during   8       SW_READY and cmd_armed across a stop
the stop
POWER.ON = 0 during the stop             8       the recovery from a stop that does not
                                                 end, and the 64-cycle stop timeout
hresetn during the stop                  8       STATUS reset values, reset fields
CONFIG                                   8       SW keeps the latest CTRL
LOADED                                   8       TW_LOADED only for a LOADED reported done
BIST start                               8       the BIST flags against the report
TWIDDLE write while BIST runs            8       a refusal withdrawn before it is seen
=======================================  ======  ==========================================

After each point the bench reads the true outcome from the twiddle tables'
write record, TW_LOADED and the BIST flags. A command that is reported done
must have taken effect, only A's and B's words may reach the tables, at their
own addresses and once each, no report may appear after the restart for a
command that was already withdrawn, and CMD_REFUSED may be set only for the
refused write and never together with CMD_LOST. After POWER.ON = 0 CMD_BUSY
must read 0 within 6 hclk cycles, and with dsp_clk still stopped PSTATE must
reach WAIT_OFF 64 to 72 cycles later. The first POWER.ON = 0 point keeps
dsp_clk stopped for 20 us before the write, and STATUS must not change in
that time. A third write after each point must be carried out and reported
done. The run prints the count of each outcome for A and B, the ERRORs of
each cause, and the longest time from a restart to the held channel going
idle (10 hclk cycles on the 2.1 RTL).

On the 2.0 RTL the main kind gives 15 points at which B is reported done
without reaching the tables, the second kind gives one, and a withdrawn
CONFIG leaves SW with ENABLE = 1, which refuses the write after it. Each part
of the fix is needed: with WITHDRAWN removed the second kind fails, and with
RELEASE not waiting for cmd_busy the main kind fails. Three loose decodes of
code 3 were also put into the 2.1 RTL one at a time: REQ as s0 alone for the
answers, the 64-cycle count running in code 3, and RELEASE going to code 3.
The sweep fails on each, the first through the refused write and dsp_rst_n
kinds. Because the same bench runs on the final netlist, these kinds also
check the decodes of the metal edit. A metastable sample is not simulated,
so the argument of section 3.2 covers the timing between the two clocks.
