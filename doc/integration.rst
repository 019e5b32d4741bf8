=============================
Sorata-FFT Integration Notes
=============================

.. sectnum::
   :suffix: .

Block
=====

Sorata-FFT is a flat hard block in IHP SG13G2 that computes the receive FFT and
the transmit IFFT of one VDSL2 line. Its long edge faces south and carries all
648 signal pins, where the block abuts the line's stream neighbor. The datapath
and the 15 SRAMs are in power region SW on VDD_SW, which the board's load
switch turns off while the line is idle. A strip along the south edge is
region AON on VDD_AON. It holds the AHB-Lite registers, the power sequencer,
the clamps and the stream stop. The behaviour at the ports and registers is
specified in Sorata-FFT Interface, and the design in Sorata-FFT Specification.

The release handed off is 3.1. It has the function, clock gates, ports, pins,
pin order and outline of release 3.0, with the sequencer, handshake and
answer mends (Sorata-FFT Specification, sections 7.2, 7.3 and 10.3), so it drops in for every earlier
release (section 10), and it adds the test logic and the stuck-at scan
patterns that complete the block's test (section 7). The outline and the main
figures below are those of run R15, the layout of release 3.1 with the
three mends, which is handed off. The other figures measured on a layout are those of run R5, release
3.1 before the mends, named as in the table of runs, and are compared with
run R3 of release 3.0 where that helps. R15's figures of the same kinds
differ from R5's by the amounts given in the run records of R12, R13 and
R15. Run R9 rebuilt R5's layout
byte-identical from a later commit and signed it off again, and every own
check passed there, the clock report with the least SRAM clock advance on
bank 8 (0.941 ns at the slow corner, 0.400 ns at the fast corner, against
0.7 and 0.3 ns). The clock report of R5 had timed the tree without the
extracted wires and gave 0.681 and 0.293 ns there. The coverage figures are
those of run R9, on the same final netlist. Section 12 lists
the file that each figure was read from, so that the figures of a later run can
replace them table by table. The figures of the earlier releases stand in their
run records. The test power was measured on R5's layout from the working
tree with R5's pattern set (Sorata-FFT run record of release 3.1, section
5).

The outline of run R15 is given in the following table, beside run R3.

==========================  ==============================  ==============================
Item                        Run R3 (3.0)                    Run R15 (3.1)
==========================  ==============================  ==============================
die                         3,762.24 x 2,362.50 um          3,762.24 x 2,362.50 um
core                        3,742.08 x 2,339.82 um          3,742.08 x 2,339.82 um
macros                      12 two-port and 3 single-port   12 two-port and 3 single-port
                            SRAMs of 1024x32                SRAMs of 1024x32
placed instances            65,115                          68,378 in the final netlist
utilization                 52.3%                           52.8%
==========================  ==============================  ==============================

The main figures of run R15 are given in the following table.

==============================================  ==================  ==================
Figure                                          Run R3 (3.0)        Run R15 (3.1)
==============================================  ==================  ==================
registers on hclk, on dsp_clk                   302, 6,796          309, 7,013
scan flops                                      7,098 in 16 chains  7,322 in 16 chains
setup slack, func, slow                         +0.830 ns           +0.359 ns
hold slack, fast                                +0.118 ns           +0.065 ns
setup slack, shift and capture, slow            +2.074 ns           +2.346 ns
hclk mean arrival slow, typ, fast               1.056, 0.664,       1.101, 0.695,
                                                0.439 ns            0.458 ns
output setup slack, func, slow                  +1.58 ns            +3.15 ns
power, peak window                              173.89 mW           173.82 mW
IR drop VDD_SW, VDD_AON, VSS                    0.90, 0.05,         0.89, 0.06,
                                                1.05%               1.06%
stuck-at test coverage                          96.85% (run A3)     98.38%
scan patterns, tester time at 25 MHz            none delivered      1,145, 22.96 ms
==============================================  ==================  ==================

Supplies and power sequencing
=============================

Supply pins
-----------

The block has three supply pins, all on TopMetal2 at the outline. Both rails
are 1.2 V. The SRAM macros take both their supplies (VDD and VDDARRAY) from
VDD_SW. The taps are given in the following table, with the centre of each tap
along its edge as placed in run R5 (the same as in run R3).

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 10 38

   * - Supply
     - Region
     - Edge
     - Taps
     - Tap centres (um)
   * - VDD_SW
     - SW, switched
     - west and east
     - 2 each
     - y = 843.8 and 1,623.8
   * -
     -
     - north
     - 2
     - x = 1,242 and 2,521
   * - VDD_AON
     - AON
     - south
     - 4
     - x = 451, 1,392, 2,370 and 3,311
   * - VSS
     - both
     - west and east
     - 1 each
     - y = 1,218.8
   * -
     -
     - north
     - 2
     - x = 640 and 3,123
   * -
     -
     - south
     - 2
     - x = 941 and 2,822

The chip grid must connect to every tap. Chip TopMetal2 lines that are wider
than 5 um and run beside a tap for more than 50 um must keep 5 um from it
(rule TM2.bR of the PDK). The static IR drop limit of the block (Sorata-FFT
Specification, section 11) is measured from these taps, and the drop of the
chip grid up to them adds to it (section 5).

Power states
------------

The UPF defines two power states, given in the following table. A state with
VDD_SW on and VDD_AON off is not legal, so the load switch must treat a low or
unpowered pwr_req as off.

=========  ========  =======  ======================================
State      VDD_AON   VDD_SW   Block
=========  ========  =======  ======================================
powered    1.2 V     1.2 V    engine can run
sw_off     1.2 V     off      registers answer, SW outputs clamped
=========  ========  =======  ======================================

Every net from SW into AON passes one clamp (an AND gate in the AON strip) that
holds it at 0 while the clamps are closed. No isolation cell is to be added,
and no level shifter is needed because both rails are at one voltage. The
power-off check of run R5 forced the 66,892 nets that SW cells drive in the
final netlist to an unknown value, with test_mode at 0. No block output and no
AON register became unknown in 314 hclk and 666 dsp_clk checks, and after
power-up and the octant load, 1,024 beats each way were bit-exact. The inputs
that lead into SW are listed in section 9.2.

Releases 3.0 and 3.1 keep these two power states and add no clock gate, clock
pin or enable at the ports. The dsp_clk pin drives one buffer in the AON strip,
and that buffer drives the root gate of SW's clock and the first of two free
gates in series, which clock the stream stop. The root gate stops the clock of
all of SW whenever SW is off or idle, and the gates inside SW stop each unit,
bank port and table while it is not in use. On hclk every register group of the
strip has its own gate, behind the hclk pin's tree (Sorata-FFT Specification,
section 10). The clocks at the pins, their arrival budgets and the modes are
those of release 1.0. The board sees only the power of each state. The power of
each state at the typical corner is given in the following table, for run R5
beside run R3 and the targets of release 3.0, which release 3.1 keeps.

======================================  =========  ================  ===========
State                                   3.0 (R3)   target            Run R5
======================================  =========  ================  ===========
VDD_SW off, bus idle, dsp_clk running   0.337 mW   at most 0.50 mW   0.349 mW
VDD_SW off, STATUS read every 16 hclk   0.344 mW   at most 0.55 mW   0.355 mW
cycles
VDD_SW off, dsp_clk stopped             0.244 mW   reported          0.250 mW
SW powered, transform disabled,         4.069 mW   at most 6.0 mW    4.065 mW
clocks running
peak window, sign-off power             173.89 mW  at most 179.0 mW  172.83 mW
======================================  =========  ================  ===========

From release 3.0 on, a shelved line no longer needs its dsp_clk stopped to
save the power of the dsp_clk tree, because the tree of SW stops with the
root gate. Only the tree up to the root gate and the always-clocked branch
keep running. In run R5 they draw 0.062 mW with VDD_SW off, and stopping
dsp_clk saves 0.099 mW in all. The observation flops and clamp test bits of
release 3.1 sit behind clock gates that only test_mode opens, so they take no
clock in these states. Section 5 gives each state by rail.

Load switch and pwr_good
------------------------

The board's load switch on VDD_SW is driven by pwr_req and answers with
pwr_good. pwr_good is asynchronous to both clocks, and only its wire inside the
block is timed (section 4.1). The switch must follow the rules of the
following table.

=========================  ====================================================
Event                      Rule
=========================  ====================================================
pwr_req rises              rise only once VDD_SW is within its operating range
                           and settled, because the block opens its clamps
                           3 or 4 hclk edges later. The block waits without a
                           time limit.
VDD_SW powered             stay high with no glitch. A low pulse of 2 ns or
                           longer is always taken as a supply fault, and a
                           shorter one may be.
rail fault                 fall no later than VDD_SW leaves its operating
                           range, because the raw fall closes the clamps
pwr_req falls              fall once the rail is off or discharging. It may
                           stay high until then, and the block does not power
                           up again before it has seen pwr_good at 0.
pwr_req low                stay low until pwr_req rises again
test_mode = 1              pwr_req is held at 1 and faults are ignored, so
                           VDD_SW stays on for the whole test
=========================  ====================================================

Power-up and power-down
-----------------------

The sequencer runs on hclk and shows its state in STATUS.PSTATE (Sorata-FFT
Specification, section 7.1). The steps of a power-up are given in the
following table, with their time at the nominal clock periods.

==============================================  ==================================
Step                                            Time
==============================================  ==================================
POWER.ON written with 1, pwr_req rises          one hclk edge after the write's
                                                data phase
pwr_req rise to pwr_good rise                   load switch ramp
pwr_good rise to state ON                       3 or 4 hclk edges (60 to 80 ns)
ON to clamps open                               3 or 4 dsp_clk edges (28 to 38 ns)
clamps open to SW out of reset                  2 dsp_clk edges (19 ns)
SW out of reset to SW_READY in SW               8 dsp_clk edges (75.5 ns)
SW_READY in SW to STATUS.SW_READY               2 or 3 hclk edges (40 to 60 ns)
==============================================  ==================================

STATUS.SW_READY therefore reads 1 within about 0.3 us after pwr_good rises.
The steps of a power-down are given in the following table.

==============================================  ==================================
Step                                            Time
==============================================  ==================================
POWER.ON written with 0, state DOWN             one hclk edge after the write's
                                                data phase
DOWN to stream handshakes at 0                  3 or 4 dsp_clk edges
handshakes to data clamps closed and SW reset   1 dsp_clk edge
data clamps closed to pwr_req fall              6 to 9 hclk edges (3 or 4 in
                                                release 2.1)
pwr_good fall to state OFF                      3 or 4 hclk edges
==============================================  ==================================

In release 3.0 the sequencer also waits until the clock of SW has been seen
stopped, which adds three hclk cycles. With both clocks running, pwr_req falls
160 ns after the end of the write's data phase in simulation, at every phase
of dsp_clk (100 ns in release 2.1), and a synchronizer that takes one sample
more adds one hclk cycle. If dsp_clk is stopped, the stream stop cannot
complete, and the sequencer closes the clamps and drops pwr_req after 64 to
72 hclk cycles (about 1.3 to 1.4 us) instead.

hresetn drops pwr_req at once, while the stream stop that it starts may still
run. In release 3.0 a fall of pwr_good during that stop closes the clamps at
once, so the load switch may cut VDD_SW as soon as pwr_req falls.

A fall of the raw pwr_good while the sequencer is in ON or DOWN is a supply
fault (Sorata-FFT Specification, section 7.2). It closes the clamps, asserts
the SW reset and drops pwr_req through gates alone, without waiting for a clock
edge. The sequencer enters FAULT 3 or 4 hclk edges later and moves to OFF once
pwr_good has been seen at 0. Only a new power-up request clears the fault.

Clocks and resets
=================

Clocks
------

The two clocks are asynchronous to each other and need no phase relation. They
are given in the following table, with the register count of each and the mean
clock arrival at its port registers in run R5. The register counts include
the spare flops (188 on dsp_clk and 26 on hclk) and the test flops of
release 3.1 (217 on dsp_clk and 2 on hclk), which take no clock in the
functional modes. Sign-off computes the arrival with the constraints'
sg13g2_buf_4 driving the clock pin.

=======  ========================  ===========  ===================================
Clock    Period                    Registers    Mean arrival slow, typ, fast (ns)
=======  ========================  ===========  ===================================
dsp_clk  9.4354 ns (105.984 MHz)   7,013        2.836, 1.817, 1.242
hclk     20 ns (50 MHz)            304          1.081, 0.686, 0.456
=======  ========================  ===========  ===================================

dsp_clk is shared with the stream neighbor and hclk comes from the bus fabric.
In scan shift both run at 40 ns (25 MHz). Sign-off uses a setup uncertainty of
0.28 ns, a hold uncertainty of 0.05 ns and a 5% on-chip variation derate, early
and late. The port budgets count from the mean clock arrival at the port
registers, so the chip's clock tree must balance the neighbor's stream
registers against that arrival rather than against the clock pin. In run R5 the
port registers of dsp_clk lie within 0.157 ns of their mean and those of hclk
within 0.034 ns, at the slow corner. The worst clock-pin slew is 103.7 ps at
the typical corner.

hclk must run while VDD_AON is up, so that the sequencer and the bus can act.
From release 2.1 on, dsp_clk may stop and restart at any time, also during a
power-up, a power-down or a dsp_rst_n, as long as no high or low phase is
shorter than half its period (Sorata-FFT Interface, section 3.1). A
power-down with dsp_clk stopped ends at the stop timeout (section 2.4), and a
dsp_rst_n with dsp_clk stopped acts as with the clock running (Sorata-FFT
Interface, section 4.8). Releases 1.1 and 2.0 need
dsp_clk to run whenever PSTATE is UP or ON. Sign-off assumes a 50% duty cycle
on both clocks.

dsp_rst_n
---------

dsp_rst_n is the reset of the dsp_clk logic. It is asserted asynchronously and
may be released at any time, because it reaches only two reset synchronizers on
dsp_clk, the SW reset synchronizer and the stream stop's. Its minimum length is
8 dsp_clk cycles (75.5 ns) with both clocks running (Sorata-FFT Specification,
section 6.3). Only the wire from the pin is bounded, to 9.4 ns.

dsp_rst_n drops the stream handshakes at once. If the neighbor is not reset
with the block, dsp_rst_n must be asserted just after a dsp_clk edge, so that
the neighbor does not sample a handshake that changes between edges. The ports
during and after each reset are specified in Sorata-FFT Interface, section 4.9.

hresetn
-------

hresetn is the AHB-Lite bus reset. It can be asserted at any time, and it must
be released synchronously by the bus system's reset synchronizer, so that the
release arrives at the pin within the bus input budget of 0 to 10 ns after an
hclk edge. The constraints time it like any bus input, with recovery and
removal checks at each of the 303 AON flops that it resets directly, through
three buffers on every path in run R5. The 26 spare flops among them are
timed in shift only, because their clock gates are tied closed in the other
modes. Its minimum length is 3 hclk cycles (60 ns), and no clock needs to run
while it is asserted. A transfer in the first hclk cycle after the release is
served.

hresetn must be held asserted while VDD_AON and hclk come up. pwr_req is 0
during hresetn (1 under test_mode). After hresetn the sequencer is in
WAIT_OFF, the streams stop on dsp_clk edges and SW is reset. Firmware then
starts with a power-up.

In the sign-off timing of run R5, the release of hresetn has a worst recovery
slack of +7.99 ns at the slow corner in modes func and swoff (+27.96 ns in
shift and +27.99 ns in capture) and a worst removal slack of +0.21 ns at the
fast corner in every mode. The reset check of run R5 found no control output
unknown after reset in 412 hclk and 874 dsp_clk checks.

Ports and the neighbor
======================

Port budgets
------------

The port budgets are given in the following table. Each delay counts from the
mean clock arrival at the port registers (section 3.1). Every input is driven
by an sg13g2_buf_4 in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 20 10

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Load
   * - rx_samp, rx_tone, tx_tone and tx_samp (data, valid, ready)
     - dsp_clk
     - 0 to 3.8
     - 0 to 3.8
     - 10 fF
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hresetn
     - hclk
     - 0 to 10
     -
     -
   * - hrdata, hreadyout, hresp, pwr_req
     - hclk
     -
     - 0 to 10
     - 20 fF
   * - scan_in, scan_out, scan_en
     - note 1
     - 0 to 25% of the period
     - 0 to 25% of the period
     - 10 fF
   * - dsp_rst_n
     - dsp_clk
     - 0, wire bounded to 9.4
     -
     -
   * - pwr_good
     - hclk
     - 0, wire bounded to 9.4
     -
     -
   * - test_mode
     - static
     - 10 in shift only
     -
     -

Note 1: scan_in[14] and scan_out[14] are on hclk, and the other scan ports and
scan_en on dsp_clk. In the shift mode all functional ports have a budget of
10 ns.

The stream budgets leave the neighbor 3.8 ns of the dsp_clk period for its
clock-to-output or setup and the abutting wire. It must therefore launch the
stream inputs from registers and capture the stream outputs in registers. The
output margins of run R5 in mode func are given in the following table.

=========================  ========  ========  ========  =======================
Check                      slow      typ       fast      Worst port
=========================  ========  ========  ========  =======================
output setup slack         3.069 ns  3.994 ns  4.504 ns  tx_tone_ready,
                                                         tx_samp_valid (note 2)
output hold slack          0.703 ns  0.388 ns  0.222 ns  hresp
=========================  ========  ========  ========  =======================

Note 2: the worst output setup slack is at tx_tone_ready at the slow and
typical corners, from its stream register in SW, and at tx_samp_valid at the
fast corner, from the stream stop's flop that opens the handshake clamps
(u_aon.u_stream_gate.hs_open). The data outputs behind the data clamps follow
within 0.15 ns at the slow corner. In run R3 the worst was 1.580 ns at
rx_tone_data[112], from the flop that opens the data clamps.

Duty of the neighbor
--------------------

The streams carry no frame marker, and a frame moves only within its slot. The
neighbor must offer each input frame and accept each output frame at an
average of at least one beat in 12 dsp_clk cycles once its slot has started,
and it holds about one frame on each stream (Sorata-FFT Specification,
section 5.3). The stream handshake outputs change only on dsp_clk edges, except
that they fall at once on dsp_rst_n and on a supply fault. After either, the
neighbor restarts its frames with the first slot after ENABLE.

The throughput figures measured by the testbench in the sign-off run of R15
are given in the following table, the same as in R12 and R13. The second is 3 cycles below R3's, because
the mend moves the workload's start after hresetn.

===========================================  ===============  ===============
Figure                                       Limit            Run R15
===========================================  ===============  ===============
longest slot, neighbor at full rate          7,400 cycles     7,260 cycles
two slots, neighbor at one beat in 12        26,496 cycles    24,583 cycles
===========================================  ===============  ===============

Power and IR drop
=================

Power and static IR drop are taken over the overlap window of fill, transform
and drain, in which the engine runs its peak workload (421.3 to 430.9 us of
the workload run). The power of that window in run R5, at the typical corner in
mode func, is given in the following table beside run R3.

==========================  ============  ============
Group                       Run R3 (mW)   Run R5 (mW)
==========================  ============  ============
SRAM macros                 101.8         101.8
sequential cells            36.4          36.1
combinational cells         24.0          23.5
clock tree                  11.7          11.4
total                       173.9         172.8
of which leakage            0.02          0.02
==========================  ============  ============

The activity comes from a simulation without cell delays, so glitch power is
not included.

The power of the block outside the workload was measured on the layout of
run R5 by ``make shelf-power``, with activity from simulations of the final
netlist and the parasitics of the hand-off views (record Release 3.0 power and
sign-off, section 4). It is given by rail at the typical corner in the
following table, beside the peak window. STATUS is polled once every 16 hclk
cycles. With VDD_SW off, SW cells and SRAMs are taken to draw nothing.

==================================  ============  ===========  ===========
State                               VDD_AON (mW)  VDD_SW (mW)  Total (mW)
==================================  ============  ===========  ===========
peak workload window (sign-off)     1.10          172          172.8
powered, idle, clocks running       0.784         3.281        4.065
VDD_SW off, bus idle                0.349         0            0.349
VDD_SW off, STATUS polled           0.355         0            0.355
VDD_SW off, dsp_clk stopped         0.250         0            0.250
==================================  ============  ===========  ===========

At the slow corner the same four states of run R5 draw 3.405, 0.286, 0.291
and 0.208 mW. Most of the shelf power is clock power. With VDD_SW off the hclk
tree draws 0.202 mW, because it still reaches the gate of every register group
and of each of the 13 AON spare clusters along the strip, and the dsp_clk tree
up to the root gate with the always-clocked branch draws 0.062 mW. The shelf
states draw 0.006 to 0.012 mW more than in run R3, and the idle state
0.004 mW less.

The static IR drop limit is 2% at 1.25 times the peak power, which is 1.6%
(19.2 mV) at the power of the peak window (Sorata-FFT Specification,
section 11). The drop is computed with ideal supplies at the taps, and the chip
grid's drop up to the taps adds to it. The power and drop of each rail in
run R5, and what remains of the limit for the chip grid at the block's peak
power, are given in the following table. In run R3 the drops were 0.897%,
0.055% and 1.045%.

========  ==========  ================  ======  =================
Rail      Power (mW)  Worst drop        Limit   Left to the chip
                                                grid
========  ==========  ================  ======  =================
VDD_SW    172         0.897% (10.8 mV)  1.6%    0.70% (8.4 mV)
VDD_AON   1.10        0.052% (0.6 mV)   1.6%    1.55% (18.6 mV)
VSS       173         1.057% (12.7 mV)  1.6%    0.54% (6.5 mV)
========  ==========  ================  ======  =================

Firmware
========

Power-up and twiddle load
-------------------------

The three twiddle tables lose their contents whenever VDD_SW is off and are
overwritten by a BIST run. STATUS.TW_LOADED is cleared by each power-up, BIST
start and fault, and no slot starts while it is 0. Firmware brings the engine
up as follows:

#. Write POWER.ON = 1.
#. Poll STATUS until PSTATE is ON (3) and SW_READY is 1.
#. Write the 1,024 words of the octant (Sorata-FFT Specification, section 2.5)
   to the twiddle window at 0x1000 + 4t, in any order. Each write can take a
   few wait states while the previous word is on the command channel.
#. Write TWCTRL.LOADED = 1, poll STATUS until CMD_BUSY is 0, and check that
   TW_LOADED is 1 and CMD_REFUSED is 0.
#. Write SCALE.
#. Write CTRL with PROFILE and ENABLE = 1.

The engine starts with a receive slot. Writes of ENABLE, PROFILE and the scales
apply from the next slot boundary or the next frame filled (Sorata-FFT
Interface, section 4.3).

Power-down
----------

Firmware takes the engine down as follows:

#. Write CTRL.ENABLE = 0 and wait until STATUS.RUNNING is 0, which follows the
   end of the slot in progress.
#. Write POWER.ON = 0.
#. Poll STATUS until PSTATE is OFF (0).

The first step may be left out. The frames in the buffers are then lost, and
the streams stop on a dsp_clk edge.

After a fault
-------------

A supply fault sets STATUS.FAULT, clears POWER.ON and takes the sequencer to
FAULT (5) and, once pwr_good has been seen at 0, to OFF (0). Firmware recovers
with the whole power-up of section 6.1, since the octant is lost. The frames in
flight are lost too. The status mirrors read after a fault are not reliable
(section 11).

Memory BIST
-----------

The memory BIST runs a March C- test on all 15 macros at once and is started
through the registers in mission mode. Firmware runs it as follows:

#. Write CTRL.ENABLE = 0 and wait until STATUS.RUNNING is 0.
#. Write BIST.START = 1. The write ends with ERROR if SW is not ready, or if
   ENABLE or RUNNING is 1.
#. Poll STATUS until CMD_BUSY is 0 and check that CMD_REFUSED is 0.
#. Wait at least 0.5 us, so that the status mirrors show the new run, then poll
   STATUS until BIST_DONE is 1. A run takes about 10,250 dsp_clk cycles
   (97 us).
#. Read STATUS.BIST_PASS and the fail map in BIST, with bank j of buffer i at
   bit 4i + j and the twiddle tables at bits 12 to 14.
#. Load the octant again (steps 3 and 4 of section 6.1) and enable the engine.

Test
====

Test mode
---------

test_mode is static and is held at 1 for the whole test. It holds pwr_req at
1, disables the supply fault, takes the SW reset from dsp_rst_n alone and
holds the MEN and BIST_MEN pins of every SRAM port at 0, so that no macro is
selected in shift or in capture. In shift every clamp is open, so the chains
of SW reach scan_out. In capture each clamp group follows its functional
enable unless its clamp test bit, loaded through the chains, holds it open,
so a pattern can close the clamps and test them. Both supplies must be on,
and dsp_rst_n and hresetn must be held at 1 except where a reset pattern
drives them. scan_en = 1 selects shift and also opens the clock gates, and
scan_en = 0 selects capture. Both clocks run at 40 ns (25 MHz) in shift and
in capture, the scan ports have a quarter of that period as their budget, and
every other port has 10 ns. Shift and capture are both sign-off modes. In
capture dsp_rst_n reaches the registers without its synchronizers, so the
tester must change it only while the clocks are stopped. The SRAMs are not on
the chains, since the memory BIST tests them.

Scan chains
-----------

There are 16 chains, each within one region and on one clock, all clocked on
the rising edge and none inverting between scan_in and scan_out. The outputs
of chains 0 to 13 pass the clamps in the AON strip. The chains of run R5 are
given in the following table, as written into the scan chain view of its
final netlist.

==============================  ======  =======  ==============
Chains                          Region  Clock    Length (flops)
==============================  ======  =======  ==============
0, 1, 3, 5, 7, 8, 10 and 12     SW      dsp_clk  498 each
2, 4, 6, 9, 11 and 13           SW      dsp_clk  499 each
14                              AON     hclk     304
15                              AON     dsp_clk  35
total                                            7,317
==============================  ======  =======  ==============

Chain 15 holds the six stream stop flops, the two flops of the root gate's
enable synchronizer, the 26 AON dsp_clk spare flops and the clamp test bit of
the handshake and data clamps (u_aon.u_clamp_test), which are in AON but run
on dsp_clk. Chain 14 holds the other flops of the strip, all on hclk, among
them the 26 hclk spare flops, the clamp test bit of the status clamps
(u_aon.u_status_clamp_test) and the observation flop of the terms that
test_mode masks (u_aon.u_observe_ff). The 216 observation flops of the macro
inputs are on chains 0 to 13. The chains are stitched by location after
placement, so their order and lengths change from one layout to the next and
must be taken from the netlist of the same run. ``make handoff`` writes them
as ``build/handoff/sorata_fft_scan_chains.txt``, traced from the final
netlist and checked against the netlist that is handed off. It gives the scan
enable and, for each chain, its scan-in and scan-out port, clock port, edge
and length, and each flop's instance, cell and place in order from scan-in.
The scan shift check shifts a pattern through each chain in a simulation
without cell delays, and it passed on every chain of run R5. The shift mode of
run R5 has a setup slack of 1.368 ns at the slow corner (the 9.4 ns bound
from dsp_rst_n to the open output of a spare cluster's reset tap) and a hold
slack of 0.105 ns at the fast corner (into the scan input of an observation
flop).

Tester protocol
---------------

The tester applies the protocol of Sorata-FFT Specification, section 13.1,
which the pattern view of section 7.4 holds in full. Every tester cycle is
40 ns long and uses one waveform, given in the following table with times
from the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signals
     - Waveform
   * - dsp_clk, hclk
     - low, or a pulse from 30 ns to 35 ns in a cycle that pulses the clock
   * - dsp_rst_n, hresetn, test_mode, scan_en, scan_in, primary inputs
     - driven at 0 ns
   * - scan_out, primary outputs
     - strobed at 25 ns where a value is expected

The clocks rest low between pulses, which the latch-based clock gates need.
The view calls the procedures given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 52

   * - Procedure
     - Cycles
     - scan_en
     - Action
   * - test_setup
     - 1
     - 0
     - both resets and test_mode at 1, clocks low, scan_in and primary
       inputs at 0, nothing strobed
   * - load_unload
     - 499, or 1,002 for the chain test
     - 1
     - both clocks pulse in every cycle, scan_in applied and every scan_out
       strobed, primary inputs held at 0 and primary outputs not strobed
   * - capture_dsp_clk, capture_hclk
     - 1
     - 0
     - primary inputs applied, primary outputs and every scan_out strobed,
       then one pulse of the named clock alone, with scan_in at 0
   * - pulse_dsp_rst_n, pulse_hresetn
     - 3
     - 0
     - clocks stopped, primary inputs applied, the named reset at 0 for two
       cycles and at 1 for the third, nothing strobed

The pattern begins with test_setup and the chain test. The chain test is a
load_unload of twice the longest chain and four more cycles, which shifts
0011 repeated, 0 first, into every chain. Each scan_out is compared from the
cycle after its chain's length, when the chain test's own values arrive, and
the bits before are unknown. Each capture or reset pattern then follows its
own load_unload, which also unloads the pattern before it, and a last
load_unload with scan_in at 0 unloads the final pattern. Every load shifts
for the longest chain, so a shorter chain takes 0 first and passes it out
before its own data.

Pattern view
------------

``make handoff`` writes the patterns as
``build/handoff/sorata_fft_patterns.stil``, in STIL (IEEE 1450), from the
netlist that is handed off. It holds the signals and their groups, the
waveform table tester_cycle, the 16 chains with their scan cells in order
from scan-in, the procedures and the set-up macro of section 7.3 and one
pattern block. Expected values are L and H, and X marks a bit that must not be
compared. The header gives the sha256 of the netlist that the patterns were
made from, which must match the hand-off netlist. The view drives 315
primary inputs and strobes 295 primary outputs besides the scan ports. Like
the other views it is written by make and is not kept in the repository.

The netlist testbench reads the view back and applies it to the final
netlist, every pattern through each flop's scan input in one shift cycle and
a seeded sample of at least 32 patterns serially through the chains, and
compares every unmasked bit. It also fails where a macro enable is 1 while
scan_en or test_mode is 1. On the view of run R5 it compared 369,930 output
bits, 20,064 scan_out bits in capture and 8,657,064 unload bits of every
pattern, and 231,019 scan_out bits of the chain test and 32 patterns applied
in series, with no mismatch, and it saw no macro enable at 1.

Patterns and tester time
------------------------

The patterns come from the project's own fault simulation of the final
netlist (Sorata-FFT Specification, section 13.3). The figures of run R9 on
R5's final netlist are given in the following table, beside those of
release 3.0's final netlist before its test logic (run A3, the pattern set
of run A1 graded by the same program).

==========================================  ==================  ==================
Figure                                      Run A3 (3.0)        Run R9 (3.1)
==========================================  ==================  ==================
stuck-at faults                             453,620             474,910
detected                                    425,992             453,373
of these by the shift of a load             480                 465
test coverage (at least 98.0% for 3.1)      96.85%              98.33%
fault coverage                              93.91%              95.47%
patterns after the chain test               1,212               1,256
of these on dsp_clk, hclk                   1,094, 116          1,128, 126
of these on dsp_rst_n, hresetn              1, 1                1, 1
longest chain                               483                 499
chain test                                  970 cycles          1,002 cycles
tester cycles                               588,065             629,505
tester time at 25 MHz                       23.52 ms            25.18 ms
masked unload bits                          517,376             533,088
masked output strobes                       0                   0
==========================================  ==================  ==================

The tester cycles count the chain test, one load of the longest chain for
every pattern and one final unload, one cycle for each capture and three for
each reset pattern. In run R5 this is 1,002 + 1,257 x 499 + 1,254 + 2 x 3
cycles. The single set-up cycle is left out.

Every masked bit is an unload bit of one of the 480 read capture registers
beside the macros, in a pattern where that register captures a macro output,
whose value is unknown. No strobe of a primary output or of scan_out is
masked. The masks are part of the view, so a tester program that compares
only the L and H values needs no mask of its own.

Test power
----------

The shift and capture power of the patterns is measured by the shelf-power
method (section 5) on the final netlist with the parasitics of the hand-off
views. A seeded sample of eight patterns is simulated serially through the
chains, and the power is taken over one window for every load and one for
every capture. Each average must stay below the peak window's sign-off
power, so that the static IR drop of sign-off covers the test as well. No
macro is selected in test, because the enables are held at 0. The averages of
run R5 are given by rail in the following table.

=======  =======  ============  ===========  ===========
Corner   Phase    VDD_AON (mW)  VDD_SW (mW)  Total (mW)
=======  =======  ============  ===========  ===========
typ      shift    1.127         30.339       31.467
typ      capture  0.897         29.273       30.169
slow     shift    0.945         25.774       26.719
slow     capture  0.718         24.074       24.792
=======  =======  ============  ===========  ===========

The limit is the peak window's sign-off power of run R5, 172.83 mW
(section 5).

Pin order
=========

``make handoff`` writes the pin order from the final layout as
``build/handoff/sorata_fft_pins.csv``. It has one row for each signal pin from
west to east, with the columns name, direction, edge, layer, x_um and y_um,
and its writer fails where a pin lies off the south edge, disagrees with the
LEF abstract, or stands out of the order of the top module's port list.

In run R5, as in run R3, the 648 signal pins form a band centred under the
logic spine (Sorata-FFT Specification, section 9.2), from x = 949.44 to
2,812.80 um. Their centres are 0.5 um above the south edge at a pitch of 2.88
um, on Metal2 and Metal4 in turn, starting with Metal2 at rx_samp_data[0].
Within a bus, bit 0 is the westmost pin. The groups of pins are given in the
following table, in the order of Sorata-FFT Interface, section 1.

===========================================  =====  ====================
Group                                        Pins   x of the first and
                                                    last pin (um)
===========================================  =====  ====================
rx_samp_data, rx_samp_valid, rx_samp_ready   130    949.44 to 1,320.96
rx_tone_data, rx_tone_valid, rx_tone_ready   130    1,323.84 to 1,695.36
tx_tone_data, tx_tone_valid, tx_tone_ready   130    1,698.24 to 2,069.76
tx_samp_data, tx_samp_valid, tx_samp_ready   130    2,072.64 to 2,444.16
dsp_clk, dsp_rst_n, hclk, hresetn            4      2,447.04 to 2,455.68
hsel to hresp (AHB-Lite)                     88     2,458.56 to 2,709.12
test_mode, scan_en, scan_in, scan_out        34     2,712.00 to 2,807.04
pwr_req, pwr_good                            2      2,809.92 to 2,812.80
===========================================  =====  ====================

Hand-off views
==============

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
layout of release 3.1, its constraints and the UPF, after ``make r31`` has
built the layout. The views are given in the following table.

==================================  ============================================
File                                Content
==================================  ============================================
gds/sorata_fft.gds                  merged layout with the SRAM macros and cells
lef/sorata_fft.lef                  abstract of class BLOCK with the outline,
                                    the 648 signal pins in pin order on the
                                    south edge, the supply pins VDD_SW, VDD_AON
                                    and VSS on TopMetal2, and obstructions on
                                    each layer that the block uses (Metal1 to
                                    TopMetal2)
lib/sorata_fft_MODE_CORNER.lib      timing model of power state func (SW on)
                                    or swoff (SW off) at one corner
verilog/sorata_fft.v                final netlist without supply connections
verilog/sorata_fft_pg.v             final netlist with the supply ports VDD_SW,
                                    VDD_AON and VSS connected to the supply pins
                                    of each cell and macro as in the layout
spef/sorata_fft_CORNER.spef         parasitics of the routed design at one
                                    corner (section 9.3)
constraints/MODE.sdc                func, swoff, shift and capture, each
                                    complete in itself, with the port budgets
                                    of section 4.1
upf/sorata_fft.upf                  domains SW and AON, supplies, power states
sorata_fft_pins.csv                 pin order (section 8)
sorata_fft_scan_chains.txt          scan chains (section 7.2)
sorata_fft_patterns.stil            stuck-at scan patterns in STIL, generated
                                    from the hand-off netlist (section 7.4)
==================================  ============================================

Before the target ends, the abstract and each Liberty view are read back. Each
view must hold the abstract's 648 signal pins, and the supply pins of each
Liberty view must agree with the layout.

Timing models
-------------

The corners of the Liberty views are given in the following table.

======  ===============  ===============
Corner  Cells            SRAM macros
======  ===============  ===============
slow    1.08 V, 125 C    1.08 V, 125 C
typ     1.20 V, 25 C     1.20 V, 25 C
fast    1.32 V, -40 C    1.32 V, -55 C
======  ===============  ===============

Each library has pg_pin groups for VDD_SW, VDD_AON and VSS with their voltage
maps. Every signal pin carries a related_power_pin and a related_ground_pin,
which a script takes from the supply of the first cell behind the pin in the
routed layout. In the swoff libraries the VDD_SW pg_pin is present but off,
each output holds its clamp value, and the pins into SW have no arcs or checks.
The supplies that the signal pins relate to in the views of run R5 are given in
the following table. They are those of run R3.

==========  =================================================================
Supply      Signal pins
==========  =================================================================
VDD_SW      rx_samp_data, rx_samp_valid, rx_tone_ready, tx_tone_data,
            tx_tone_valid, tx_samp_ready, scan_in[0] to scan_in[13]
VDD_AON     all outputs, and the inputs dsp_clk, dsp_rst_n, hclk, hresetn,
            the AHB-Lite inputs, test_mode, scan_en, scan_in[14],
            scan_in[15] and pwr_good
==========  =================================================================

Three cases follow a rule of their own. An antenna diode on a port net is
passed over where a logic cell is also on the net, as on 54 port nets of run
R5 (57 in run R3). A port whose net meets buffers on both supplies takes the
supply that every power state of the UPF keeps on, VDD_AON. scan_en did so in
earlier layouts, and in run R5 it meets one buffer, on VDD_AON. htrans[0], which the
block does not read, takes the supply of the nearest cell, a filler on
VDD_AON. Any other pin whose supply is not clear stops the target.

The stream inputs therefore lead straight into the switched region, and the UPF
places no isolation on them. Whether a high level on them while VDD_SW is off
is harmless has not been checked, so the neighbor should hold them at 0 then.

Each view is written in a session of its own from the routed database and its
parasitics, with the constraints of its mode but without the port driving
cell, whose delay would otherwise be counted into every arc. The port checks
include the 5% on-chip variation derate.

The models leave out the exceptions that name registers inside the block.
These are the crossing bounds between dsp_clk and hclk and the hold checks
that they remove. The paths that they cover start and end inside the block, so
a model has no arc for them, and sign-off has closed them on the block. Where a
port path would cross between the clocks, a model times it against the full
relation of the two clocks, which is tighter than the bound. On these paths
the models are therefore tighter than the block, not looser.

Parasitics
----------

The kit's extraction rules hold a single nominal model, and the routed design
is extracted once. The SPEF of each corner is that extraction with its
capacitance unit scaled, as sign-off derives its own corners, and the files
differ in nothing else. The scales are given in the following table.

======  ====================
Corner  Capacitance scale
======  ====================
slow    1.12
typ     1.00
fast    0.88
======  ====================

Each timing view is written with the SPEF of its corner.

Releases and spare cells
========================

Firmware tells the releases apart by the ID register, whose values are given
in the following table. Bits [15:8] are the revision.

=======  ==========  ====================================================
Release  ID          Change
=======  ==========  ====================================================
1.0      0x5F0F1001  first release
1.1      0x5F0F1101  functional ECO of the command and snapshot crossing
2.0      0x5F0F2001  new layout with spare cells, function of 1.1
2.1      0x5F0F2101  metal-only ECO of the command channel on 2.0
3.0      0x5F0F3001  new layout with clock gates, function of 2.1
3.1      0x5F0F3101  new layout with test logic and scan patterns,
                     function of 3.0 with the sequencer mend
=======  ==========  ====================================================

Release 2.0 is a drop-in for 1.0 and 1.1: its ports, pins, pin order and
outline are release 1.0's, and its sign-off checks them against release 1.0's
final layout. It carries spare cells so that a later change can be made in
metal alone (Sorata-FFT Specification, Floorplan). 54 clusters in SW and 13 in
the AON strip sit on a grid of at most 300 um, so that every logic cell lies
within 300 um of a cluster of its own domain. Each holds scan flops on the
domain's clocks and resets and on its scan chains, simple gates with tied
inputs, buffers, inverters, a delay cell and tap buffers on the reset,
scan-enable and clamp-enable nets. Each bit of the ID revision has a tie-high
and a tie-low cell, so that a change of Metal2 sets it.

Release 2.1 changes the command channel in metal alone, from 16 spares of
three clusters and one revision tie pair, and removes the rule that dsp_clk
must run whenever PSTATE is UP or ON. dsp_clk may now stop and restart at any
time, with no high or low phase shorter than half its period, and a command
whose answer a stopped dsp_clk holds back is reported lost and never
completed by a later answer (Sorata-FFT Interface, section 3.1, and section
4.2 for how firmware recovers while dsp_clk stays stopped).

The spares are part of the hand-off netlist and of the scan chains. In run R5
they are 214 of the 7,317 scan flops, 188 on dsp_clk and 26 on hclk (section
7.2), as in run R3. In release 2.0 they drew 1.00 mW of clock power at typ
while the clocks ran, and the AON clock trees that reached them along the strip
raised the power with VDD_SW off from 1.25 to 1.82 mW at typ (run R1).

Release 3.0 is a drop-in for 1.0 to 2.1 with no change of register function,
and it keeps the spare grid of release 2.0. Every spare flop now sits behind a
clock gate of its cluster, whose enable is driven by a tie-low cell, with a
tie-high cell beside it, as each revision bit has. In the base the spare flops
therefore take no clock, except in scan shift. A metal change that uses a
spare flop turns its cluster on by moving the gate's enable from the low tie
to the high tie, or to a functional enable, on Metal2. Both ties of each pair
end on a Metal2 landing, so the change needs no other layer. The AON clusters hold
hclk flops only, and the AON dsp_clk spares stand in two groups of 13 flops
under the spine beside the stream stop, on a branch of dsp_clk that runs
while SW is off. A change to the stream stop or to the enable of SW's clock
gate uses these, because a flop behind that gate would take no clock while it
is closed. In run R3 the spare clusters draw less than 1 uW at typ in each
shelf state and 0.021 mW in the peak window.

Release 3.1 is a drop-in for 1.0 to 3.0 with no change of register function
apart from the ID. It keeps the clock gates, the spare grid and the reset
scheme of release 3.0 and adds test logic alone, which changes nothing while
test_mode and scan_en are 0. The enables of every SRAM port are held at 0
under test_mode or scan_en, every macro input pin that a tie does not drive
feeds one of 216 XOR trees into an observation flop, two clamp test bits let
a capture close the clamps, and the AON terms that test_mode masks feed one
more observation flop. The observation flops and clamp test bits sit behind
clock gates that only test_mode opens. The revision field of the ID stays
on its tie pairs, and the spare flops stay behind their tie-low gates, so
they hold in every capture and their faults count as untestable.

Known limitations
=================

Release 1.0 has two limitations of the register interface, which release 1.1
removes (Sorata-FFT Release 1.1 ECO Plan). They are given in the following
table, each with what firmware must do on release 1.0. Firmware tells the
releases apart by the ID register (0x5F0F1001 for release 1.0, 0x5F0F1101 for
release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Limitation of release 1.0
     - Cause
     - What firmware must do on release 1.0
   * - A SW command can be reported as refused although SW carried it out
       (STATUS.CMD_REFUSED set, and ERROR on the next SW access).
     - dsp_rst_n falls just after SW has acknowledged the command. The reset
       clears the acknowledge and the result bit at once, while AON's
       synchronizer still shows the acknowledge for up to two hclk cycles.
     - After a dsp_rst_n with a SW command in flight, treat the outcome of
       that command as unknown and repeat it.
   * - After a supply fault, the status mirrors can hold zeros or a mix of
       old bits and zeros.
     - The fault closes the status clamps at once, while AON still copies the
       snapshot for up to two hclk cycles.
     - Once STATUS.FAULT is 1, ignore the mirrors until the next power-up
       clears them.

In release 1.1 a refusal is reported only when SW refused the command, and a
command whose answer is lost to a reset, a power-down or a fault sets the new
STATUS.CMD_LOST, so that firmware repeats it. After a fault the mirrors hold
exactly the last snapshot that reached them whole. Releases 1.1 and 2.0 need
dsp_clk to run whenever PSTATE is UP or ON (Sorata-FFT Interface, section
3.1), and release 2.1 removes that rule.

The following checks that concern the integration were not run:

* The kit's density rules were not checked, and the block carries no metal
  fill. The kit's extra DRC rules were run on runs L5, E2, R1, R2 and R3 and
  found nothing, and on R5's layout as rebuilt by run R9 (``make
  r31-drc-extra``), where they pass.
* The patterns test stuck-at faults only. Transition-delay (at-speed) faults
  are not tested, since capture runs at 25 MHz, and the block has no test
  compression and no IDDQ test.
* The check of the fault simulation's verdicts against faults forced in the
  netlist simulation is made on release 3.0's netlist (run A3, 300 of 300
  agree), and it was not run on the final netlist of run R5.

Sources of the figures
======================

Every figure of these notes that was measured on a layout comes from run R5,
except where an earlier run is named. The file that each was read from, under
``build/`` after ``make r31``, ``make r31-test`` and ``make handoff``, is
given in the following table. A later release replaces the folders
sorata_fft_r31, checks_r31 and dft/r31 with its own.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Figure
     - Section
     - File and entry
   * - die, core, placed instances, utilization
     - 1
     - signoff/sorata_fft_r31/report.json, figures die_width_um,
       die_height_um, core_width_um, core_height_um, placed_cells,
       utilisation_pct
   * - setup and hold slack
     - 1
     - signoff/sorata_fft_r31/report.json, figures
       setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns
   * - tap centres
     - 2.1
     - handoff/lef/sorata_fft.lef, PIN VDD_SW, VDD_AON and VSS
   * - power-off checks
     - 2.2
     - checks_r31/power_off/simulation.log, and the line nets forced unknown
       that the check prints in ``make r31``
   * - power of each state
     - 2.2, 5
     - shelf_power.csv in the output folder of ``make shelf-power`` on the
       layout of release 3.1, columns aon_total_mw, sw_total_mw and total_mw
   * - tree and spare power with VDD_SW off
     - 2.2, 5, 10
     - power_breakdown.txt and CORNER_STATE.units.tsv in the same folder
   * - registers of each clock
     - 3.1
     - checks_r31/clock_report/slow_func.log, CLOCK lines, or the chain
       table of handoff/sorata_fft_scan_chains.txt, since every register is
       on a chain of its clock
   * - mean clock arrival
     - 3.1
     - signoff/sorata_fft_r31/report.json, figures
       clock_arrival_CLOCK_func_CORNER_ns
   * - port register skew, clock slew
     - 3.1
     - signoff/sorata_fft_r31/report.json, check clocks, items
       port_skew/func/slow_1p08V_125C/CLOCK and slew/func/typ_1p20V_25C
   * - flops that hresetn resets
     - 3.3
     - signoff/sorata_fft_r31/timing/shift/slow_1p08V_125C/sta.tsv, rows
       slack max recovery that start at hresetn, and the final netlist for
       the buffers on each path
   * - hresetn recovery and removal slack
     - 3.3
     - signoff/sorata_fft_r31/timing/MODE/CORNER/sta.tsv, rows slack max
       recovery and slack min removal that start at hresetn
   * - reset checks
     - 3.3
     - checks_r31/reset_x/simulation.log
   * - output setup and hold slack
     - 4.1
     - signoff/sorata_fft_r31/report.json, check slack, items
       output_setup/func/CORNER and output_hold/func/CORNER
   * - slot and symbol cycles
     - 4.2
     - signoff/sorata_fft_r31/report.json, figures bench_transform_cycles and
       bench_symbol_cycles
   * - peak window
     - 5
     - signoff/sorata_fft_r31/report.json, figures bench_peak_start_ns and
       bench_peak_end_ns
   * - power by group
     - 5
     - signoff/sorata_fft_r31/report.json, figures power_mw, macro_power_mw,
       sequential_power_mw, combinational_power_mw, clock_power_mw and
       leakage_power_mw
   * - power of each rail in the peak window
     - 5
     - signoff/sorata_fft_r31/ir/RAIL.log, line Total power
   * - IR drop
     - 5
     - signoff/sorata_fft_r31/report.json, check ir, items drop/RAIL
   * - chain lengths and clocks
     - 7.2
     - handoff/sorata_fft_scan_chains.txt, chain table, and
       dft/r31/report.txt, section 2
   * - chain contents
     - 7.2, 10
     - handoff/sorata_fft_scan_chains.txt
   * - scan shift check
     - 7.2
     - checks_r31/scan_shift/simulation.log
   * - shift slack
     - 7.2
     - signoff/sorata_fft_r31/report.json, figures
       setup_slack_shift_slow_1p08V_125C_ns and
       hold_slack_shift_fast_1p32V_m40C_ns, and the shift rows of sta.tsv
       for the check that sets each
   * - waveform, procedures, chain test
     - 7.3, 7.4
     - handoff/sorata_fft_patterns.stil, blocks Timing, Procedures,
       MacroDefs and the pattern's chain_test call
   * - ports driven and strobed
     - 7.4
     - handoff/sorata_fft_patterns.stil, signal groups _pi and _po
   * - netlist testbench on the view
     - 7.4
     - checks_r31/patterns, the bench's log
   * - faults, coverage, patterns, tester time, masked bits
     - 1, 7.5
     - dft/r31/report.txt, sections 1 and 2
   * - baseline of release 3.0
     - 7.5
     - record Run A3, shift grading and fault verdicts of release 3.0,
       section 3
   * - test power
     - 7.6
     - test_power_summary.csv in the output folder of ``make test-power`` on
       the layout of release 3.1, with TEST_POWER_LIMIT the power_mw of the
       same layout's sign-off
   * - pin positions and layers
     - 8
     - handoff/sorata_fft_pins.csv
   * - supply of each signal pin
     - 9.2
     - handoff/lib/sorata_fft_func_slow_1p08V_125C.lib, related_power_pin
       of each pin, and handoff_work/supplies.txt for the cells behind each
       pin

Sorata-FFT-2K
=============

Drop-in
-------

Sorata-FFT-2K is a second hard block, for line cards that run only the
2048-point profiles (Sorata-FFT Specification, section 14). Its ports, pin
order and pin pitch, port budgets, modes, supplies, power domains and tap
edges are those of the full part. Its twelve banks and three tables hold
512 words each, and its die is at most 6.1 mm2, estimated at 3,089 x 1,943 um
to 3,100 x 1,950 um against 3,762.2 x 2,362.5 um for release 3.1. The pin
band is 1,863.4 um long and is centred under the block's logic field, as the
full part's is under its spine, so the neighbor abuts the same band of pins.
No layout of the 2K part has been made yet, so its outline, pin positions,
timing views and power figures will come from its first release run, and
the figures of this section are planned or estimated.

Firmware
--------

The firmware driver of the full part runs the 2K part unchanged. The
differences that firmware can see are given in the following table.

==========================  ==================================  ==================================
Item                        Release 3.1                         2K part, release 1.0
==========================  ==================================  ==================================
ID                          0x5F0F3101, PART 0x01               0x5F0F1002, PART 0x02
CTRL after hresetn          0x0                                 0x2, PROFILE fixed at 1
frame on every stream       1,024 or 512 beats by PROFILE       512 beats
octant words kept           all 1,024                           the 512 odd words
BIST run                    about 10,250 dsp_clk cycles         5,131 dsp_clk cycles (48.4 us)
                            (97 us)
parity errors of an         1,024 or 512                        512
injected frame
==========================  ==================================  ==================================

Firmware that serves both parts reads the ID once and takes the part from
bits [7:0]. The octant load of section 6.1 is the same on both parts. A
driver that knows it runs the 2K part may write the 512 odd words alone
before TWCTRL, which halves the load, since the part drops every even word
(Sorata-FFT Interface, section 5.3). The BIST poll of section 6.4 may be
shortened to the 2K run length.
