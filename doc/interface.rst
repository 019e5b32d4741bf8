====================
Sorata-FFT Interface
====================

.. sectnum::
   :suffix: .

Ports
=====

Every signal pin is on the south edge, in the order of the following table from
west to east. The reset value is the value that an output takes while the
logic that drives it is in reset or clamped.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Function
   * - rx_samp_data
     - in
     - 128
     - dsp_clk
     -
     - receive samples, eight a beat
   * - rx_samp_valid
     - in
     - 1
     - dsp_clk
     -
     - rx_samp_data holds a beat
   * - rx_samp_ready
     - out
     - 1
     - dsp_clk
     - 0
     - the engine takes a receive sample beat
   * - rx_tone_data
     - out
     - 128
     - dsp_clk
     - 0
     - receive tones, four a beat
   * - rx_tone_valid
     - out
     - 1
     - dsp_clk
     - 0
     - rx_tone_data holds a beat
   * - rx_tone_ready
     - in
     - 1
     - dsp_clk
     -
     - the neighbor takes a receive tone beat
   * - tx_tone_data
     - in
     - 128
     - dsp_clk
     -
     - transmit tones, four a beat
   * - tx_tone_valid
     - in
     - 1
     - dsp_clk
     -
     - tx_tone_data holds a beat
   * - tx_tone_ready
     - out
     - 1
     - dsp_clk
     - 0
     - the engine takes a transmit tone beat
   * - tx_samp_data
     - out
     - 128
     - dsp_clk
     - 0
     - transmit samples, eight a beat
   * - tx_samp_valid
     - out
     - 1
     - dsp_clk
     - 0
     - tx_samp_data holds a beat
   * - tx_samp_ready
     - in
     - 1
     - dsp_clk
     -
     - the neighbor takes a transmit sample beat
   * - dsp_clk
     - in
     - 1
     -
     -
     - datapath and stream clock, 105.984 MHz
   * - dsp_rst_n
     - in
     - 1
     - dsp_clk
     -
     - reset of the dsp_clk logic, active low
   * - hclk
     - in
     - 1
     -
     -
     - bus clock, 50 MHz, asynchronous to dsp_clk
   * - hresetn
     - in
     - 1
     - hclk
     -
     - reset of the bus registers and the sequencer, active low
   * - hsel
     - in
     - 1
     - hclk
     -
     - AHB-Lite slave select
   * - haddr
     - in
     - 14
     - hclk
     -
     - byte address
   * - htrans
     - in
     - 2
     - hclk
     -
     - transfer type
   * - hwrite
     - in
     - 1
     - hclk
     -
     - write transfer
   * - hsize
     - in
     - 3
     - hclk
     -
     - transfer size, only 2 (word) is legal
   * - hwdata
     - in
     - 32
     - hclk
     -
     - write data
   * - hready
     - in
     - 1
     - hclk
     -
     - previous transfer on the bus has ended
   * - hrdata
     - out
     - 32
     - hclk
     - 0
     - read data, 0 outside the data phase of a read
   * - hreadyout
     - out
     - 1
     - hclk
     - 1
     - transfer ends in this cycle
   * - hresp
     - out
     - 1
     - hclk
     - 0
     - 1 for an ERROR response
   * - test_mode
     - in
     - 1
     - static
     -
     - scan test, forces the clamps open and pwr_req to 1
   * - scan_en
     - in
     - 1
     -
     -
     - scan shift enable
   * - scan_in
     - in
     - 16
     -
     -
     - chain inputs, 0 to 13 in SW, 14 and 15 in AON
   * - scan_out
     - out
     - 16
     -
     -
     - chain outputs, 0 to 13 through the clamps and 0 while they are closed
   * - pwr_req
     - out
     - 1
     - hclk
     - 0
     - asks the load switch for VDD_SW
   * - pwr_good
     - in
     - 1
     - async
     -
     - VDD_SW is up

Streams
=======

Handshake
---------

A beat moves at a rising edge of dsp_clk at which valid and ready are both 1.
The engine accepts or sends at most one beat a cycle on each stream. Once the
engine raises rx_tone_valid or tx_samp_valid, it holds the beat and the valid
until the beat is taken, except when a reset or a power-down stops the stream.
The engine may raise and lower its ready without a transfer, and it ignores the
data of an input stream while its ready is 0. The neighbor may lower its valid
or ready at any time.

Frames
------

A frame is 1,024 beats in the 4096-point profile and 512 beats in the
2048-point profile. The streams carry no frame marker. The first beat that an
input stream accepts in its slot is beat 0 of a frame, and the engine counts
beats from there, so a beat is never dropped or repeated. rx_samp_ready is 1 in
receive slots and tx_tone_ready in transmit slots, from the slot start until the
frame's last beat has been accepted. rx_tone_valid and tx_samp_valid rise only
in a slot whose drain buffer holds a finished frame, and fall after its last
beat. The slot order, the neighbor's minimum rate and the throughput are
specified in Sorata-FFT Specification, section 5.

Beat formats
------------

A sample beat carries eight 16-bit two's complement real samples, as given in
the following table. Beat b of a frame holds samples 8b to 8b + 7.

===============  =================
Bits             Content
===============  =================
[15:0]           sample 8b
[31:16]          sample 8b + 1
[47:32]          sample 8b + 2
[63:48]          sample 8b + 3
[79:64]          sample 8b + 4
[95:80]          sample 8b + 5
[111:96]         sample 8b + 6
[127:112]        sample 8b + 7
===============  =================

A tone beat carries four tones, each a 16-bit real part and a 16-bit imaginary
part, as given in the following table. Beat b of a frame holds tones 4b to
4b + 3.

===============  ==============================
Bits             Content
===============  ==============================
[15:0]           tone 4b, real part
[31:16]          tone 4b, imaginary part
[47:32]          tone 4b + 1, real part
[63:48]          tone 4b + 1, imaginary part
[79:64]          tone 4b + 2, real part
[95:80]          tone 4b + 2, imaginary part
[111:96]         tone 4b + 3, real part
[127:112]        tone 4b + 3, imaginary part
===============  ==============================

Tone 0 of a frame carries the DC bin in its real part and the Nyquist bin
(k = 4096, or 2048 in the 2048-point profile) in its imaginary part. This holds
on rx_tone and on tx_tone.

Registers
=========

Bus rules
---------

The registers are an AHB-Lite slave on hclk with a 14-bit byte address. Only
word transfers (hsize = 2) to word-aligned addresses are legal. A transfer is
taken when hsel, hready and htrans[1] are 1, and IDLE and BUSY transfers get
a zero-wait OKAY. An ERROR response takes two cycles, the first with
hreadyout = 0 and the second with hreadyout = 1, and hresp = 1 in both. The bus
never waits on SW that is off, clamped or in reset.

Registers in AON (ID, CTRL, SCALE, POWER, STATUS, the counters and reads of
BIST) always answer with zero wait states. Writes to TWIDDLE, TWCTRL and BIST
are SW accesses, which are sent to SW as commands on a command channel and
follow the rules of section 4.

dsp_clk may stop at any time and for any length, also while a command is on
the channel. It must stop and restart cleanly, so that no high or low phase is
shorter than half the dsp_clk period (4.7 ns). SW answers nothing while the
clock is stopped, and the command is withdrawn as in section 4.2. Each answer
of SW completes only the command that it belongs to. Releases 1.1 and 2.0 need
dsp_clk to run whenever PSTATE is UP or ON, because there a late answer to a
withdrawn command can complete the next command. Release 3.0 keeps the rule of
release 2.1.

Register map
------------

The register map is given in the following table. Every other address, a write
to a read-only register and a read of a write-only register end with ERROR with
no wait state.

===============  ============  ======  =============================================
Offset           Name          Access  Content
===============  ============  ======  =============================================
0x000            ID            R       block identifier
0x004            CTRL          RW      enable, profile, parity injection
0x008            SCALE         RW      output scales of both directions
0x00C            POWER         RW      power request
0x010            STATUS        RW      sequencer, SW, BIST and command status
0x014            TWCTRL        W       octant loaded
0x018            BIST          RW      BIST start, fail map
0x01C            DONE_COUNT    R       transforms completed
0x020            PARITY_COUNT  R       parity errors seen
0x024            FRAME_COUNT   R       input frames accepted
0x1000 - 0x1FFC  TWIDDLE       W       twiddle table word t at 0x1000 + 4t
===============  ============  ======  =============================================

Unused bits read as 0 and are ignored on writes. The reset values below are
those after hresetn.

ID
--

ID is given in the following table.

=======  ======  ===========  ===========  =====================================
Bits     Field   Access       Reset        Meaning
=======  ======  ===========  ===========  =====================================
[31:0]   ID      R            release ID   block identifier of the release
=======  ======  ===========  ===========  =====================================

The ID of each release is given in the following table. Bits [15:8] hold the
revision, which from release 2.0 on comes from one pair of tie cells per bit,
so that a metal-only release can change it. Sorata-FFT-2K has an ID of its
own (section 5.2).

=======  ==========
Release  ID
=======  ==========
1.0      0x5F0F1001
1.1      0x5F0F1101
2.0      0x5F0F2001
2.1      0x5F0F2101
3.0      0x5F0F3001
3.1      0x5F0F3101
=======  ==========

CTRL
----

CTRL is given in the following table. Its fields are sent to SW whenever they
change and whenever SW comes out of reset.

=====  =============  ======  =====  ===============================================
Bits   Field          Access  Reset  Meaning
=====  =============  ======  =====  ===============================================
[0]    ENABLE         RW      0      1 runs slots, 0 stops at the next slot boundary
[1]    PROFILE        RW      0      0 for 4096 points, 1 for 2048 points
[2]    PARITY_INJECT  RW      0      1 inverts the parity bit of lane 0 of every
                                     beat that a fill writes
=====  =============  ======  =====  ===============================================

SCALE
-----

SCALE is given in the following table. A scale of S divides the drained result
by 2^S (Sorata-FFT Specification, section 2.4).

=======  =========  ======  =====  ================================================
Bits     Field      Access  Reset  Meaning
=======  =========  ======  =====  ================================================
[4:0]    RX_SCALE   RW      0      scale of rx_tone, that is of the FFT results
[12:8]   TX_SCALE   RW      0      scale of tx_samp, that is of the IFFT results
=======  =========  ======  =====  ================================================

POWER
-----

POWER is given in the following table.

=====  =====  ======  =====  ===========================================================
Bits   Field  Access  Reset  Meaning
=====  =====  ======  =====  ===========================================================
[0]    ON     RW      0      1 requests power-up, 0 requests power-down. Cleared when
                             a fault is entered.
=====  =====  ======  =====  ===========================================================

STATUS
------

STATUS is given in the following table. RUNNING and the BIST bits are mirrors
of SW state (section 4.7). A write to STATUS ends with OKAY and zero wait
states, clears CMD_REFUSED if bit 11 of the data is 1 and CMD_LOST if bit 12 is
1, and changes nothing else. The hclk edge that enters ON after a power-up
clears TW_LOADED, CMD_REFUSED and CMD_LOST, and the edge that sets FAULT
clears TW_LOADED, so no read that shows PSTATE = ON after UP, or FAULT = 1,
shows a 1 that those events clear.

=======  ===========  ======  =====  =========================================
Bits     Field        Access  Reset  Meaning
=======  ===========  ======  =====  =========================================
[2:0]    PSTATE       R       1      sequencer state: 0 OFF, 1 WAIT_OFF, 2 UP,
                                     3 ON, 4 DOWN, 5 FAULT
[3]      SW_READY     R       0      SW is out of reset, seen on hclk
[4]      TW_LOADED    R       0      the octant is marked as loaded
[5]      FAULT        R       0      sticky supply fault, cleared by the next
                                     power-up request
[6]      RUNNING      R       0      the slot controller is not idle
[7]      BIST_BUSY    R       0      a BIST run is in progress
[8]      BIST_DONE    R       0      the last BIST run has ended
[9]      BIST_PASS    R       0      the last BIST run found no fault
[10]     CMD_BUSY     R       1      a command is on the channel, or a
                                     configuration change waits to be sent
                                     to SW while SW is ready
[11]     CMD_REFUSED  R/W1C   0      sticky, SW has refused a command.
                                     Cleared by writing 1 and by every
                                     power-up (entering ON)
[12]     CMD_LOST     R/W1C   0      sticky, a bus command was withdrawn
                                     without an answer from SW, so its
                                     outcome is unknown. Cleared by writing 1
                                     and by every power-up (entering ON)
=======  ===========  ======  =====  =========================================

CMD_BUSY is 1 during hresetn and falls within three hclk cycles after it while
SW is off. A STATUS read whose address phase is taken at or after the edge that
ends the data phase of a SW access, or of a CTRL or SCALE write, reads
CMD_BUSY = 1 until SW has acknowledged that command and every command before
it, or each of them that got no answer has been withdrawn and seen by SW. When CMD_BUSY reads 0 again, TW_LOADED,
CMD_REFUSED and CMD_LOST already show the outcome of those commands. Release 1.0
has no CMD_LOST, and bit 12 reads 0 there. While dsp_clk is stopped with a
command on the channel, CMD_BUSY stays 1 (section 4.2).

TWCTRL
------

TWCTRL is given in the following table.

=====  ======  ======  =====  ==========================================================
Bits   Field   Access  Reset  Meaning
=====  ======  ======  =====  ==========================================================
[0]    LOADED  W       0      writing 1 sends the LOADED command, which sets
                              STATUS.TW_LOADED once SW has accepted it (section 4.5).
                              Writing 0 sends no command.
=====  ======  ======  =====  ==========================================================

BIST
----

BIST is given in the following table.

=======  =====  ======  =====  ========================================================
Bits     Field  Access  Reset  Meaning
=======  =====  ======  =====  ========================================================
[0]      START  W       0      writing 1 sends a BIST start, writing 0 sends no command
[14:0]   FAIL   R       0      one bit for each macro that failed the last run, with
                               bank j of buffer i at bit 4i + j and twiddle tables 0
                               to 2 at bits 12 to 14
=======  =====  ======  =====  ========================================================

Counters
--------

The counters are given in the following table. Each is a mirror of a 16-bit SW
counter, which SW clears on every SW reset. The mirrors are cleared by hresetn
and by a power-up request, and keep their last value while SW is off, except
after a supply fault (section on mirrors below).

=============  =======  ======  =====  ==============================================
Register       Bits     Access  Reset  Meaning
=============  =======  ======  =====  ==============================================
DONE_COUNT     [15:0]   R       0      transforms completed, wraps
PARITY_COUNT   [15:0]   R       0      parity errors, saturates at 65,535
FRAME_COUNT    [15:0]   R       0      input frames accepted, wraps
=============  =======  ======  =====  ==============================================

TWIDDLE
-------

A write of word t (t = 0 to 1023) to 0x1000 + 4t writes that word into all
three twiddle tables. The word format is given in Sorata-FFT Specification,
section 2.5. The window cannot be read.

Outcomes
========

SW accesses
-----------

A write to TWIDDLE, TWCTRL or BIST is a SW access. SW is ready when STATUS.PSTATE
is ON, SW is out of reset as seen on hclk, pwr_good is seen at 1, no fault has
been seen and the stream stop is open. TWIDDLE writes and BIST starts also need
CTRL.ENABLE = 0 and STATUS.RUNNING = 0. A CTRL write whose data phase falls in
the cycle of the SW access's address phase has not yet taken effect there, so
the access is checked against the previous ENABLE. The outcome of a SW access
is given in the following table, in order of priority.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Condition at the address phase
     - Response
     - Effect
   * - SW not ready
     - ERROR, no wait state
     - none
   * - TWIDDLE or BIST write with CTRL.ENABLE = 1 or STATUS.RUNNING = 1
     - ERROR, no wait state
     - none
   * - a failure report is pending, because an earlier SW command was
       withdrawn or refused (section 4.2)
     - ERROR, no wait state
     - none, and the report is cleared
   * - command channel free and no configuration change waiting to be sent
     - OKAY, no wait state
     - command sent
   * - command channel busy, or a CTRL or SCALE write not yet sent to SW
     - wait states until the channel is free and the configuration has been
       sent, then OKAY
     - command sent
   * - channel still busy after 64 wait states, or SW stops being ready, or
       a failure report arises during the wait, or TWIDDLE or BIST loses its
       condition on ENABLE and RUNNING during the wait
     - ERROR after the wait states
     - none

Every SW access that ends with ERROR clears a pending failure report.
Back-to-back twiddle writes each get a few wait states while the previous word
is still on the channel, so an octant load never fails while SW is ready,
dsp_clk runs, ENABLE is 0 and no slot or BIST run is active in SW. A bus
transfer that ends with OKAY only means that its command has been sent.
Whether SW carried it out is known from STATUS once CMD_BUSY has fallen, or
from the next SW access.

Commands in SW
--------------

Commands reach SW in the order of the bus transfers that caused them. A CTRL or
SCALE write is sent as a configuration command, and a SW access that follows it
on the bus waits until SW has acknowledged the configuration. CTRL and SCALE
writes made while the channel is busy can reach SW as one configuration command
that carries the latest values.

SW carries out a command or refuses it, by its own state when the command
arrives, as given in the following table. A refused command has no effect in
SW. A BIST start that reaches a running BIST is therefore refused and the run
in progress continues.

=============  ===============================  ===================================
Command        Sent by                          Refused by SW while
=============  ===============================  ===================================
TWIDDLE        TWIDDLE write                    a slot is active, ENABLE is 1 in
                                                SW, or a BIST run is in progress
BIST start     BIST write with START = 1        a slot is active, ENABLE is 1 in
                                                SW, or a BIST run is in progress
LOADED         TWCTRL write with LOADED = 1     a BIST run is in progress
configuration  CTRL or SCALE write, and SW      never
               becoming ready
=============  ===============================  ===================================

The checks of section 4.1 use ENABLE and the RUNNING mirror in AON, which can
lag SW by up to 0.6 us while dsp_clk runs, so a command can pass them and still
be refused. A refusal sets STATUS.CMD_REFUSED and arms a failure report. A
command that SW has not answered within 64 hclk cycles, or when SW stops being
ready, is withdrawn. It may or may not have taken effect. It sets
STATUS.CMD_LOST and arms the same report, without setting CMD_REFUSED. The
channel stays busy until SW has seen the withdrawn command and can no longer
answer it, which takes a few cycles while dsp_clk runs and lasts until it runs
again when it is stopped. A late answer to a withdrawn command is dropped. In
both cases the bus transfer of the command has already ended with OKAY. A
command that SW has carried out is never reported as refused, and one that is
reported neither refused nor lost has taken effect in SW. Every bus command has
the same effect when it is repeated, so firmware repeats a lost command.

A pending failure report makes the next SW access end with ERROR. That access
is not carried out, and its ERROR clears the report. If that access is already
waiting behind the failed command, it ends with ERROR as soon as the failure is
seen. hresetn and every power-up (entering ON) also clear the report. Writing 1
to CMD_REFUSED or CMD_LOST clears only the status bit, so the ERROR of the next
SW access still follows.

While dsp_clk runs, SW answers a command and the channel is free again within
a few hclk cycles, well inside the 64-cycle limit. While dsp_clk is stopped, a
command on the channel is withdrawn after 64 hclk cycles and the channel then
stays busy, so CMD_BUSY stays 1 while SW_READY reads 1 and PSTATE reads ON.
CMD_BUSY at 1 for more than 100 hclk cycles after the last bus command
therefore means that dsp_clk has stopped. Firmware that polls CMD_BUSY must
bound the poll, and it recovers in one of the ways given in the following
table.

=================  ==========================================================
Action             Outcome
=================  ==========================================================
dsp_clk restarted  the channel is free within 16 hclk cycles, a late answer
                   is dropped, and CMD_LOST shows a withdrawn command
POWER.ON = 0       CMD_BUSY reads 0 within 6 hclk cycles, and PSTATE reaches
                   WAIT_OFF after the 64-cycle stop timeout. The tables are
                   reloaded after the next power-up
dsp_rst_n          SW_READY reads 0 and CMD_BUSY falls within a few hclk
                   cycles. SW_READY rises again only after dsp_clk runs, and
                   the configuration is then sent again
=================  ==========================================================

Configuration
-------------

Writes to CTRL, SCALE, POWER and STATUS end at once with OKAY, whether SW is
powered or not. The configuration is sent to SW as soon as the command channel
is free and SW is ready, and always ahead of a SW access that follows the CTRL
or SCALE write on the bus. PROFILE, PARITY_INJECT and the scale of the slot's
direction are taken at the dsp_clk edge before the one at which the input's
ready rises for the slot's frame, and stay with that frame through its
transform and its drain. A change therefore applies first to the next frame
whose values are taken after the change has reached SW. ENABLE = 0 takes
effect at the next slot boundary, after which the engine idles, discards its
buffers and lowers RUNNING. ENABLE is sampled only at slot boundaries, so a
pulse to 0 within a slot has no effect. ENABLE = 1 starts the first slot once
TW_LOADED is 1 and no BIST run is in progress, and until then the streams stay
stopped.

Power requests
--------------

A POWER write stores ON and the sequencer acts on the stored value. The outcome
of a write in each state is given in the following table.

==========  ===========================================  =========================================
PSTATE      ON written with 1                            ON written with 0
==========  ===========================================  =========================================
OFF         power-up starts, FAULT and the counter       no effect
            mirrors are cleared
WAIT_OFF    stored, power-up starts once pwr_good is     a stored request is withdrawn
            seen at 0
UP          no effect                                    power-down starts, with no fault
ON          no effect                                    power-down starts
DOWN        stored, power-up starts after the            a stored request is withdrawn
            power-down, once pwr_good is seen at 0
FAULT       stored, power-up starts from OFF once        a stored request is withdrawn
            pwr_good is seen at 0
==========  ===========================================  =========================================

Loaded octant
-------------

A TWCTRL write of 1 that completes with OKAY sends the LOADED command, which
reaches SW after every table word written before it. TW_LOADED is set when SW
accepts that command, at the latest by the time STATUS.CMD_BUSY falls after the
write. SW refuses it while a BIST run is in progress, and TW_LOADED then stays
0 and CMD_REFUSED is set. TW_LOADED is cleared by hresetn, by every power-up
(entering ON), by every BIST start that completes with OKAY, whether or not SW
runs it, and while STATUS.FAULT is 1. No slot starts while it is 0, and a slot
in progress is not stopped by its fall. Firmware writes all 1,024 words after
the last BIST run has ended and before it writes TWCTRL. The engine does not
check that it did.

Parity injection and counters
-----------------------------

A fill that starts with PARITY_INJECT = 1 inverts the parity bit of the word on
lane 0 of every beat, which is the first word of the beat. When that frame's
first pass reads it, every beat gives exactly one parity error, which is
1,024 errors for a 4096-point frame and 512 for a 2048-point frame. The
corrupted words are used as read, and the results written by the pass carry
correct parity again. DONE_COUNT counts each transform at its last write,
FRAME_COUNT counts each input frame when its last beat has been written to the
buffer, at the fifth dsp_clk edge after the one that takes that beat at the
port, and PARITY_COUNT counts every word with a wrong parity bit that a pass
reads, up to four in a cycle.

Mirrors
-------

STATUS.RUNNING, the BIST bits of STATUS, the BIST fail map and the three
counters are copied from SW by a continuous snapshot, so each follows its SW
value within 0.6 us while SW is powered and dsp_clk runs at its rated period. The counters are
consistent with each other, because one snapshot carries them all. The status
clamps close as soon as the sequencer leaves ON, so SW_READY falls two hclk
edges later and the mirrors keep the last values copied before it.

A supply fault closes the status clamps at once, between hclk edges. Each
snapshot is therefore held in AON for three hclk edges before it reaches the
mirrors, and it is dropped if a fault or a power-down is seen in that time.
After a fault the mirrors hold exactly the last snapshot that reached them, and
that snapshot was copied whole before the fault. They keep it until the next
power-up request clears them. In release 1.0 a fault during a copy can leave
zeros or a mix of old bits and zeros in the mirrors.

Requests that meet
------------------

The outcome wherever two requests can meet on one address or resource is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - TWIDDLE write while a transform runs
     - ERROR, because ENABLE or RUNNING is 1. If the slot has started in SW
       but RUNNING has not yet reached its mirror, OKAY, the word is refused
       in SW and the failure is reported (section 4.2)
   * - two TWIDDLE writes to one word
     - the later write wins, because the channel carries commands in bus order
   * - SW access while an earlier one is on the channel
     - wait states, then as in section 4.1
   * - CTRL or SCALE write followed by a SW access
     - SW receives the configuration first, and the SW access waits for it.
       With ENABLE written to 0 and no slot active in SW, a TWIDDLE write or
       BIST start with at least one bus cycle between the two transfers is
       carried out. Directly behind the CTRL write it ends with ERROR, because
       it is checked against the previous ENABLE
   * - TWIDDLE writes followed by a TWCTRL write
     - SW receives LOADED after the last table word
   * - CTRL or SCALE write during a slot
     - applies to the next frame filled, and ENABLE = 0 at the next slot boundary
   * - BIST start while ENABLE or RUNNING is 1
     - ERROR
   * - BIST start while a BIST run is in progress
     - OKAY, refused in SW, TW_LOADED cleared and the failure reported
   * - TWIDDLE write while a BIST run is in progress
     - OKAY, refused in SW and the failure reported
   * - TWCTRL write of 1 while a BIST run is in progress
     - OKAY, refused in SW, TW_LOADED stays 0 and the failure reported
   * - a command is refused while a SW access waits behind it
     - the waiting access ends with ERROR
   * - STATUS write clearing CMD_REFUSED in the cycle in which a refusal is
       seen
     - CMD_REFUSED stays 1
   * - STATUS write clearing CMD_LOST in the cycle in which a withdrawal is
       seen
     - CMD_LOST stays 1
   * - POWER write during a power change
     - as in section 4.4
   * - SW access while SW is off, powering up, powering down or after a fault
     - ERROR at once
   * - power-down or pwr_good fall while a SW access waits
     - ERROR
   * - power-down or pwr_good fall while a command is on the channel
     - the command is withdrawn and not answered, it sets CMD_LOST and it
       arms the failure report of section 4.2
   * - dsp_rst_n while a SW access waits or a command is on the channel
     - the wait ends with ERROR. A command whose answer AON has seen keeps
       that outcome. Any other bus command in flight is withdrawn and sets
       CMD_LOST, whether or not SW carried it out. A configuration command
       is sent again and not reported
   * - dsp_clk stopped while a command is on the channel
     - a command whose answer rose before the stop is answered as usual, and
       CMD_LOST stays 0. Any other TWIDDLE, BIST or LOADED command is
       withdrawn after 64 hclk cycles and sets CMD_LOST, and SW may still
       carry it out after the restart. A configuration command sets no
       CMD_LOST and reaches SW once dsp_clk runs again.
       In both cases the channel stays busy until dsp_clk runs again, so SW
       accesses wait and end with ERROR, and a late answer is dropped. No
       answer ever completes another command
   * - dsp_rst_n or pwr_good fall while dsp_clk is stopped
     - as with the clock running. The command is withdrawn once AON sees SW
       leave, and SW does not execute it after the reset, also when
       dsp_rst_n ends during the stop
   * - POWER.ON = 0 while dsp_clk is stopped
     - CMD_BUSY reads 0 within 6 hclk cycles, a command on the channel is
       withdrawn and sets CMD_LOST, and PSTATE reaches WAIT_OFF after the
       64-cycle stop timeout. If dsp_clk runs again before then, SW may
       still carry the command out
   * - dsp_rst_n during a BIST run
     - the run stops, BIST_BUSY, BIST_DONE and BIST_PASS read 0 and the fail map
       is clear, and TW_LOADED stays 0
   * - hresetn during a transfer
     - the transfer is dropped, hreadyout is 1 at once, a command on the
       channel is not reported, and CMD_REFUSED and a pending failure report
       are cleared. SW may still write word 0 of the tables with 0 before it
       is powered down, which is harmless because the tables are reloaded
       after the next power-up
   * - AON register access during a SW command
     - served at once, the order between the two is free
   * - the fill, transform and drain of one slot
     - no conflict, because each uses its own buffer

Resets at the ports
-------------------

No stream port accepts a transfer while the logic behind it is in reset. After
dsp_rst_n or a supply fault ends, the stream stop opens two dsp_clk edges later.
The state of the ports during each reset and after it is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - During hresetn
     - During dsp_rst_n
     - After the reset ends
   * - rx_samp_ready, tx_tone_ready, rx_tone_valid, tx_samp_valid
     - 0 from the third or fourth dsp_clk edge after hresetn falls
     - 0 at once
     - 0 until a slot starts with ENABLE and TW_LOADED
   * - rx_tone_data, tx_samp_data, scan_out[13:0]
     - 0 from one dsp_clk edge after the handshakes
     - 0 at once
     - 0 until the clamps open
   * - hreadyout, hresp, hrdata
     - 1, 0, 0
     - not affected
     - a transfer in the first cycle after hresetn is served normally
   * - pwr_req
     - 0, or 1 under test_mode
     - not affected
     - 0 until POWER.ON = 1 and pwr_good was seen at 0
   * - SW accesses
     - no transfer
     - ERROR once AON sees SW in reset
     - ERROR until SW is ready again

After dsp_rst_n alone the configuration is sent again by itself, the counters
start from 0 and the buffers are empty, so the first slot is a receive slot
again. After hresetn the sequencer is in WAIT_OFF and SW is off, so firmware
starts with a power-up. The minimum length of each reset is given in
Sorata-FFT Specification, section 6.3.

Release 3.0
-----------

Release 3.0 changes no port, no register and no outcome given in this
document, except the ID value, the power-down time and the clamps after
hresetn, given below. It gates both clocks inside the block. No clock gate is
seen at the ports, and every port's timing is signed off against the same
budgets.

A power-down takes three hclk cycles longer, because the sequencer leaves DOWN
only once SW's clock has been seen stopped. The times of STATUS.PSTATE and
pwr_req are given in the following table, with both clocks running. A range
of edges covers the phase at which a synchronizer samples its input.

=================================================  ===================  ===================
Step                                               Release 2.1          Release 3.0
=================================================  ===================  ===================
POWER.ON written with 0 to DOWN                    1 hclk edge          1 hclk edge
DOWN to the handshakes at 0                        3 or 4 dsp_clk       3 or 4 dsp_clk
                                                   edges                edges
data clamps closed to WAIT_OFF and pwr_req at 0    3 or 4 hclk edges    6 to 9 hclk edges
end of the POWER write's data phase to pwr_req     100.0 ns             160.0 ns
at 0, in simulation
stop timeout with dsp_clk stopped, to WAIT_OFF     64 to 72 hclk        64 to 72 hclk
                                                   cycles               cycles
=================================================  ===================  ===================

In simulation every synchronizer takes two samples, so pwr_req falls at the
third hclk edge after the data clamps close in release 2.1 and at the sixth in
release 3.0, at every phase of dsp_clk. A stop timeout also ends a power-down
in which dsp_clk stops after the handshakes have fallen, while the block waits
for its clock to be seen stopped.

hresetn drops pwr_req at once, and the stream stop that it starts may still be
under way when the load switch cuts VDD_SW. In release 3.0 a fall of pwr_good
then closes the clamps at once, if pwr_good was seen at 1 after hresetn ended.
PSTATE stays WAIT_OFF or OFF and STATUS.FAULT stays 0. In release 2.1 the
clamps stay open until the stop has ended, which with dsp_clk stopped is the
stop timeout.

SW's clock (sw_clk, the output of the root clock gate) follows one rule that a
testbench can check inside the block. With test_mode at 0, sw_clk has no
rising edge while PSTATE is OFF or FAULT, and none while PSTATE is WAIT_OFF
once the gate has been seen closed on hclk. A supply fault and the stop
timeout stop sw_clk at once, and a power-down stops it before PSTATE leaves
DOWN. hresetn is the one case in which sw_clk runs in WAIT_OFF. It puts
PSTATE in WAIT_OFF at once, while the stream stop that it starts needs dsp_clk
edges in SW until the stop has confirmed or timed out. sw_clk then stops
within about 7 hclk cycles after hresetn ends while dsp_clk runs at its rated
period and dsp_rst_n is high, and at the stop timeout when dsp_clk is stopped
or dsp_rst_n is asserted, and PSTATE reaches OFF only after that. A
dsp_rst_n released at any time in ON and a dsp_clk stop at any point after
it keep this rule, and no clamp opens again once PSTATE has left ON. A clamp
that the stream stop opens after such a release, as ON is left, holds PSTATE
in DOWN until it has closed, or until the stop timeout closes it, so every
stream output reads 0 once pwr_req has fallen.
Under test_mode sw_clk always runs. The exact condition is given in
Sorata-FFT Specification, section 10.3.

Sorata-FFT-2K
=============

Ports and streams
-----------------

Sorata-FFT-2K, the derivative part for the 2048-point profile alone, has the
ports, widths, clocks, reset values and pin order of section 1 and the
stream protocol of section 2. Every frame is 512 beats, and tone 0 carries
the Nyquist bin (k = 2048) in its imaginary part. Its function, targets and
floorplan are given in Sorata-FFT Specification, section 14.

Registers
---------

The register map, the bus rules and the outcomes of sections 3 and 4 hold
for the 2K part, with the differences given in the following table.

============  ===================================================================
Register      Difference
============  ===================================================================
ID            reads 0x5F0F1002 in release 1.0
CTRL          PROFILE reads 1 and ignores writes, so CTRL reads 0x2 after
              hresetn
TWIDDLE       the same window and rules, but only odd words are stored
              (section 5.3)
PARITY_COUNT  a frame filled with PARITY_INJECT = 1 gives 512 parity errors
STATUS        a BIST run sets BIST_DONE after about half the time (section 5.4)
============  ===================================================================

CTRL of the 2K part is given in the following table. A CTRL write ends with
OKAY as in the full part, and its bit 1 is ignored.

=====  =============  ======  =====  ===============================================
Bits   Field          Access  Reset  Meaning
=====  =============  ======  =====  ===============================================
[0]    ENABLE         RW      0      as in section 3.4
[1]    PROFILE        R       1      every frame is a 2048-point frame
[2]    PARITY_INJECT  RW      0      as in section 3.4
=====  =============  ======  =====  ===============================================

The fields of the ID are given in the following table. They hold for both
parts.

=======  ========  ==================================================================
Bits     Field     Meaning
=======  ========  ==================================================================
[31:16]  FAMILY    0x5F0F
[15:8]   REVISION  release number, from one pair of tie cells per bit (0x31 in
                   release 3.1 of the full part, 0x10 in release 1.0 of the 2K part)
[7:0]    PART      0x01 for the full part, 0x02 for the 2K part
=======  ========  ==================================================================

Firmware tells the parts apart by the ID alone, from its PART field. CTRL
cannot serve, because the full part also reads 0x2 once PROFILE has been
written with 1.

Twiddle window
--------------

The twiddle window keeps the addresses, checks and command rules of release
3.1, so the full part's driver and its 1,024 words load the 2K part
unchanged. SW stores an odd word t at table address t[9:1] of all three
tables and drops an even word. The outcome of each kind of transfer in the
window is given in the following table, with the conditions taken at the
address phase in the order of section 4.1. A refusal by SW is a command that
SW refuses by its own state (section 4.2), which the bus sees only in
STATUS.CMD_REFUSED and the failure report.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Transfer and condition
     - Response
     - Effect
   * - write of an odd word t, with SW ready, ENABLE and RUNNING at 0 and
       no failure report pending
     - OKAY, with wait states while the channel is busy
     - TWIDDLE command sent. SW stores the word at address t[9:1] of all
       three tables, or refuses it
   * - write of an even word t, under the same conditions
     - OKAY, with wait states while the channel is busy
     - TWIDDLE command sent. SW answers it as for an odd word, or refuses
       it, and no table changes
   * - write of any word while SW is not ready
     - ERROR
     - none
   * - write of any word while CTRL.ENABLE or STATUS.RUNNING is 1
     - ERROR
     - none
   * - write of any word while a failure report is pending
     - ERROR
     - none
   * - read of any word
     - ERROR
     - none, hrdata is 0
   * - transfer in 0x1000 to 0x1FFF that is not a word transfer to a
       word-aligned address
     - ERROR
     - none
   * - transfer outside the window and the registers (0x028 to 0xFFC and
       0x2000 to 0x3FFC)
     - ERROR
     - none

A word write that ends with ERROR clears a pending failure report, as in
section 4.1, and the reads and other transfers leave it. Both parts
therefore give the same response and the same STATUS for the same sequence
of transfers in the window. Two writes to one odd word leave the later
value, and an even word never changes the odd word next to it. The write
of word 0 with 0 that SW may still make after hresetn (section 4.8) is an
even word, so it changes no table. Firmware that knows it drives a 2K part
may write only the 512 odd words before TWCTRL, and the engine does not
check which words were written.

Memory BIST
-----------

A BIST run of the 2K part marches over 512 words and takes 5,131 dsp_clk
cycles (48.4 us) from SW's start to BIST_DONE, against 10,251 cycles
(96.7 us) in release 3.1 (Sorata-FFT Specification, section 14.7). The BIST
register, its fail map and the outcomes of a BIST start are those of
sections 3.9 and 4.
