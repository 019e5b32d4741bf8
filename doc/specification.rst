========================
Sorata-FFT Specification
========================

.. sectnum::
   :suffix: .

Design
======

Sorata-FFT is the DMT transform engine of one VDSL2 line. In every symbol it
computes one 8192-point real FFT for the receive direction and one 8192-point
real IFFT for the transmit direction. Each real transform is carried out as a
4096-point complex transform, in place in one buffer of four SRAM banks, in six
radix-4 passes and one split pass that pairs bins k and M-k. The 2048-point
profile (a 4096-point real transform) uses one radix-2 pass and five radix-4
passes before or after its split pass.

The block is implemented flat as the level ``sorata_fft`` in IHP SG13G2, with
its datapath clock ``dsp_clk`` at 105.984 MHz, three times the 35.328 MHz line
sample rate. The datapath and all 15 SRAMs are in power region SW on VDD_SW,
which the board switches off while the line is idle. A strip along the south
edge is region AON on VDD_AON. It holds the AHB-Lite registers, the power
sequencer, the clamps and the stream stop. Both rails are 1.2 V with a common
VSS.

The RTL is frozen at commit 5338f16. A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, named in its commit.
Release 1.1 keeps that RTL and applies one functional ECO to it as a patch
(Sorata-FFT Release 1.1 ECO Plan). Release 2.0 has the function of release 1.1
and adds spare cells and an ID revision field that can be changed in metal.
Release 2.1 changes the command channel in metal only (Sorata-FFT Release 2.1
ECO Plan). Release 3.0 is a new layout with the function of release 2.1 and
clock gates that recover the power of an idle line (Sorata-FFT Release 3.0
Plan). This document describes release 3.0 and names what earlier releases do
differently. Where it names no release, 3.0 and 2.1 behave alike. Figures
marked *planned* are design targets, and figures marked *estimate* rest on a
model that is not the final layout. Sorata-FFT-2K, a derivative part for the
2048-point profile alone on SRAMs of 512 words, differs from release 3.1 as
section 14 states.

Data flow
---------

Samples and tones arrive on two 128-bit input streams and are converted at
the edge of the datapath into the block's floating sample word. Each frame is
written into the buffer in the fill role. In the next slot the same buffer is
transformed in place, and in the slot after that it is drained through a
converter back to fixed point on an output stream. Three buffers rotate through
these roles, so a fill, a transform and a drain run side by side in every slot.

The units of the design are listed in the following table with their region
and RTL module.

=========================  ======  ====================  ===================================================
Unit                       Region  Module                Function
=========================  ======  ====================  ===================================================
Stream input (2)           SW      ``sfft_stream_in``    fixed to float of rx_samp and tx_tone, fill writes
Stream output (2)          SW      ``sfft_stream_out``   drain reads, float to fixed of rx_tone and tx_samp
Slot controller            SW      ``sfft_slot_ctrl``    buffer roles, slot direction, frame counts
Address generator          SW      ``sfft_addr_gen``     read addresses, lanes and twiddle indices of a pass
Buffer crossbar            SW      ``sfft_xbar``         connects fill, transform and drain to the banks
Datapath                   SW      ``sfft_datapath``     fold, align, butterfly, three multipliers, normalize
Bank (12)                  SW      ``sfft_bank_ram``     2P 1024x32 macro with its read and write registers
Twiddle table (3)          SW      ``sfft_twiddle_ram``  1P 1024x32 macro holding one octant
Memory BIST                SW      ``sfft_mbist``        march test of all 15 macros through their BIST ports
Command receiver           SW      ``sfft_cmd_rx``       commands from AON, counters, status snapshot
AON region                 AON     ``sfft_aon``          AHB-Lite registers, sequencer, clamps, stream stop
=========================  ======  ====================  ===================================================

The top module ``sorata_fft`` holds only the two region instances ``u_sw``
(``sfft_sw``) and ``u_aon`` (``sfft_aon``) and the wiring between them.

Sample word and arithmetic
==========================

This section defines every result bit. A reference model that follows it
agrees with the RTL bit for bit, and the testbench compares against such a
model.

Notation
--------

All values are two's complement integers. ``x >>> r`` is an arithmetic right
shift, which rounds toward minus infinity. ``rnd(x, r)`` is ``(x + 2^(r-1)) >>> r``
for r > 0 and x for r = 0, so halves round up. ``satN(x)`` clamps x to the
range -2^(N-1) to 2^(N-1)-1. ``rsbN(x)`` is the number of redundant sign bits of
x held in N bits, that is the number of leading bits equal to the sign bit
minus one (so ``rsb16(0) = rsb16(-1) = 15``). P is PRODUCT_W and G = P - 14 is
the number of guard bits.

Word format
-----------

A sample word holds one complex value as two 13-bit mantissas that share a
5-bit exponent. Its layout is given in the following table.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
[12:0]   re         real mantissa, signed
[25:13]  im         imaginary mantissa, signed
[30:26]  e          exponent, unsigned 0 to 31
[31]     parity     XOR of bits [30:0], so the whole word has even parity
=======  =========  ==========================================================

The word stands for the value (re + j im) 2^e in units of one input sample
LSB. Every unit that writes a word sets its parity bit. The datapath checks the
parity of every word that a pass reads (section 2.9).

Fixed to float
--------------

The rx_samp and tx_tone converters turn a pair of 16-bit values (xr, xi) into
one word. On rx_samp the pair is two consecutive real samples, so
z[n] = x[2n] + j x[2n+1]. On tx_tone the pair is one tone. With
L = min(rsb16(xr), rsb16(xi)), the exponent is e = 3 - min(L, 3), and each
mantissa is ``sat13(rnd(x, e))``. The parity bit is then set.

Float to fixed
--------------

The rx_tone and tx_samp converters turn a word back into two 16-bit values
with a scale S from the SCALE register (RX_SCALE for rx_tone, TX_SCALE for
tx_samp). With d = e - S, each mantissa m gives ``sat16(m * 2^d)`` for d >= 0,
computed wide enough that every d up to 31 saturates correctly, and
``sat16(rnd(m, -d))`` for d < 0. On rx_tone a word gives one tone (real part
from re, imaginary part from im). On tx_samp the word z[n] gives x[2n] from re
and x[2n+1] from im.

Twiddle table
-------------

The three twiddle tables hold the same octant of the 8192-point circle. An
octant has 1,025 points (0 to 45 degrees) and cos 0 = 1.0 does not fit a
signed 16-bit field, so the tables hold angles 1 to 1024 and angle 0 is made
without a table word. Word t (t = 0 to 1023) holds angle index v = t + 1, with
``round(x) = floor(x + 0.5)``, as shown in the following table.

=======  ========================================================
Bits     Value
=======  ========================================================
[15:0]   c = min(32767, round(32768 cos(2 pi v / 8192)))
[31:16]  s = round(32768 sin(2 pi v / 8192))
=======  ========================================================

Firmware computes these words and writes them after every power-up and every
BIST run (Sorata-FFT Integration Notes, section 6).

Twiddle fold
------------

A twiddle is requested by an index u from 0 to 8191 (angle 2 pi u / 8192) and
a direction. The fold takes the octant o = u[12:10] and r = u[9:0]. For even o
the table angle is v = r, and for odd o it is v = 1024 - r. When v = 0, which
happens exactly when u is a multiple of 2048, the twiddle is a unit and no table
word is read. Otherwise table word v - 1 gives (c, s), and the cosine C and
sine S of the requested angle follow from the octant as shown in the following
table.

======  ======  ======  ======  ======  ======  ======  ======  ======
o       0       1       2       3       4       5       6       7
======  ======  ======  ======  ======  ======  ======  ======  ======
C       c       s       -s      -c      -c      -s      s       c
S       s       c       c       s       -s      -c      -c      -s
======  ======  ======  ======  ======  ======  ======  ======  ======

The forward transform (FFT) uses W = C - jS and the inverse transform (IFFT)
uses W = C + jS. A unit twiddle is (C, S) = (1, 0), (0, 1), (-1, 0) or (0, -1)
for o = 0, 2, 4 or 6, and it is applied exactly by swapping and negating the
operand, with no multiply and no rounding. Every folded value lies within
-32767 to 32767.

Butterfly
---------

One cycle of a pass presents four words x0 to x3 on lanes 0 to 3. Each word is
aligned to the largest exponent emax of its group, ``a = (m * 2^G) >>> (emax - e)``
for each mantissa, in P - 1 bits. In radix-4 mode the group is all four lanes.
In radix-2 and split mode lanes 0 and 1 form one group and lanes 2 and 3
another, and each group has its own emax and result exponents.

In radix-4 mode the decimation-in-frequency butterfly forms
t0 = a0 + a2, t1 = a0 - a2, t2 = a1 + a3 and t3 = a1 - a3, then y0 = t0 + t2 and
y2 = t0 - t2. The FFT takes y1 = t1 - j t3 and y3 = t1 + j t3, and the IFFT takes
y1 = t1 + j t3 and y3 = t1 - j t3. Results are P + 1 bits wide. Outputs y1, y2
and y3 are multiplied by W(u1), W(u2) and W(u3), and y0 is not multiplied.

In radix-2 mode the two groups are independent butterflies, y0 = a0 + a1,
y1 = (a0 - a1) W(u1), y2 = a2 + a3 and y3 = (a2 - a3) W(u3).

In split mode each group is one pair, with lane 0 holding bin k and lane 1
holding bin M - k of the complex transform (M = 4096, or 2048 in the 2048-point
profile). The pair forms E = a0 + conj(a1) and D = a0 - conj(a1), then one
product Pr = D W(u1), and writes E + Pr to lane 0 and conj(E - Pr) to lane 1.
Lanes 2 and 3 do the same with W(u3). Two bins have no partner and are read
alone:

* Bin 0 of the FFT feeds both lanes of its pair (a0 = a1 = Z[0]). Its one result
  word takes re from the real part of the lane 0 result (DC) and im from the
  real part of the lane 1 result (Nyquist), and is normalized as one complex
  value.
* Bin 0 of the IFFT holds DC in re and Nyquist in im. It is unpacked to
  a0 = (DC, 0) and a1 = (Nyquist, 0), the lane 0 result is written and the lane
  1 result is discarded.
* Bin M/2 feeds both lanes, the lane 0 result is written and the lane 1 result
  is discarded.

No stage divides by two. The scale of a transform is carried by the exponent
and removed by the scale S of the drain.

Twiddle multiply
----------------

A non-unit twiddle W = (Cw, Sw), in Q1.15, multiplies a value (xr, xi) with
every real product rounded on its own:

* re = rnd(xr Cw, 15) - rnd(xi Sw, 15)
* im = rnd(xr Sw, 15) + rnd(xi Cw, 15)

A unit twiddle bypasses the products. From release 3.0 the datapath passes
it to the multiplier as Cw = Sw = 0, so that the product array holds still.
The multiplier of y2, which takes a unit twiddle in every radix-2 and split
pass, then does not switch for the whole pass. No result changes.

Normalize and round
-------------------

Each result value v = (vr, vi) is held in P + 2 bits with the base exponent
eb = emax - G, which may be negative. With L = min(rsb(vr), rsb(vi)) in P + 2
bits, the shift is r0 = max(0, P - 11 - L) and the exponent is eb + r0. When
that exponent is below 0 the word gets e = 0 and the shift r = -eb. When it is
above 31 the word gets e = 31 and r = 31 - eb, and the mantissas saturate.
Otherwise e = eb + r0 and r = r0. Each mantissa is ``sat13(rnd(v, r))``, and the
parity bit is set.

A word read with a wrong parity bit raises one parity error event and is used
as read. Each word that a pass reads is checked once, including a word that
feeds both lanes of its pair.

Transform gain
--------------

For an input frame x[n] of the 8192-point profile, the FFT delivers on rx_tone
about 2^(1-S) X[k], where X[k] is the unnormalized DFT of x. Tone 0 carries the
DC bin in its real part and the Nyquist bin (k = 4096) in its imaginary part.
The IFFT of a tone frame X[0] to X[4095] delivers on tx_samp about
2^(-S) times the unnormalized inverse DFT over all 8192 bins of the Hermitian
spectrum built from it. The 2048-point profile behaves alike with 4096 real
points.

Addressing and passes
=====================

Bank mapping
------------

A buffer holds one transform as 4,096 words in four banks of 1,024. A word
address a has 12 bits in the 4096-point profile and 11 bits in the 2048-point
profile. The bank and the address inside the bank follow the rules of the
following table, with digits taken in base 4.

========  ===============================================  ====================
Profile   Bank                                             Address in bank
========  ===============================================  ====================
4096      (sum of the six digits of a) mod 4               a[11:2]
2048      (sum of the five digits of a[9:0] + 2 a[10])      {0, a[10:2]}
          mod 4
========  ===============================================  ====================

Under this mapping the four words of every radix-4 and radix-2 butterfly, and
every four consecutive words of the fill and of the drain, lie in four
different banks. Port A of every bank reads (transform and drain) and port B
writes (fill and transform).

Pass order
----------

All passes work in place. Pass p of the 4096-point profile (p = 0 to 5) is a
radix-4 pass with stride L = 4^(5-p). A butterfly at offset j (0 to L-1) within
its group reads the words at base + j + qL for lanes q = 0 to 3 and writes its
results back to the same addresses. Its twiddle indices are
u_q = (2 q j 4^p) mod 8192 for q = 1 to 3. In general, a pass over groups of
Npass points uses u_q = (q j 8192 / Npass) mod 8192. The 2048-point profile
starts with a radix-2 pass of stride 1024 (u = 4j for j = 0 to 1023) and
follows with radix-4 passes of stride 256, 64, 16, 4 and 1. The radix passes
leave their output in base-4 digit-reversed order. In the 2048-point profile
bin k is then at address ((k & 1) << 10) | rev5(k >> 1), where rev5 reverses
five base-4 digits.

The order of the passes in each direction is given in the following table.

=========  ===============  ===========================  =======================
Transform  Fill             Passes                       Drain
=========  ===============  ===========================  =======================
FFT        z[n] at n        radix passes, then split     X[k] from the address
                            (split reads and writes      of bin k in reversed
                            each bin in place)           order, k = 0, 1, 2 ...
IFFT       X[k] at k        split on natural addresses,  z[n] from the address
                            then radix passes            of n in reversed order,
                                                         n = 0, 1, 2 ...
=========  ===============  ===========================  =======================

The split pass uses u = k + 2048 in the 4096-point profile and u = 2k + 2048 in
the 2048-point profile, for the pair of bins k and M - k. The FFT and IFFT
twiddle directions (section 2.6) give the forward and inverse split.

Fill and drain orders
---------------------

A sample beat carries eight samples, which are four words z[4b] to z[4b+3], so
the fill writes four consecutive addresses per beat, one into each bank. A tone
beat carries four tones, which are four words at consecutive addresses. The
drain reads the four words of a beat from the reversed addresses of four
consecutive indices, which also lie in four different banks. The beat formats
are defined in Sorata-FFT Interface, section 2.

Split-pass schedule
-------------------

The split pass handles two pairs (k, M - k) a cycle, with k < M/2 on lane 0 or
2 and M - k on lane 1 or 3, and it reads four different banks in every cycle.
Lanes 0 and 1 use multiplier 1 and lanes 2 and 3 use multiplier 3, and
multiplier 2 is idle. Under the digit-sum mapping 204 of the 2,047 pairs of the
4096-point profile have both bins in one bank, and no mapping of this kind
avoids it. The pass therefore has two parts.

Direct cycles read two complete pairs, (k, M - k) on lanes 0 and 1 and
(k + 2B, M - k - 2B) on lanes 2 and 3. Adding 2B changes bit 1 of one base-4
digit, which moves both banks by two, so the four banks differ whenever the
banks of a pair are not b and b + 2. The direct pairs are enumerated as
k = qQ + bB + dD with b = 0 or 1 and counters q and d.

Chain cycles carry the other pairs, whose two bins lie in the same bank or in
banks b and b + 2. They are grouped in hold sets of one or two pairs, all on even
banks or all on odd banks. Chain cycle t reads the words M - k of hold set t into
the pairing registers of their lane pairs (``rd_hold``), and the words k of hold
set t - 1, which complete those pairs. The sets alternate between even and odd
banks, so every chain cycle reads four banks. The first chain cycle reads the two
singletons instead of completions, Z[0] on lane 0 and Z[M/2] on lane 2, each
feeding both lanes of its pair (``rd_dup``). The last chain cycle only
completes. The twiddle of a chain pair is given in its completion cycle.

The schedule is generated by ``sfft_addr_gen`` from counters, without a table.
The model's schedule check runs it for both profiles and both directions and
checks exhaustively that no bank is read or written twice in a cycle, that every
word is read and written once in each pass and never before the pass before has
written it, that the lanes and twiddles form the transform, and that every
result is written within 13 cycles of the earliest read that contributes to
it. It also checks that the fill and the drain use four banks a beat. The
lengths of the passes are given in the following table.

============================  ================  ================
Pass                          4096 points       2048 points
============================  ================  ================
radix-2                       none              512 cycles
radix-4, each                 1,024 cycles      512 cycles
radix-4 passes                6                 5
split                         1,025 cycles      513 cycles
chain cycles within split     206               206 (FFT), 411
                                                (IFFT)
============================  ================  ================

The split pass takes one cycle more than M/4, and four of its read slots stay
empty.

Pipeline
========

The datapath is ordered as decimation in frequency: align, add, multiply,
normalize. Edges are counted from the edge that presents the read address to a
bank (edge 0), as shown in the following table.

=====  ==========================================================================
Edge   Stage
=====  ==========================================================================
0      bank and twiddle table read addresses at the macro pins
1      read data captured in registers beside each macro, with no logic before them
2      crossbar select, lane rotation, parity check, twiddle fold, exponent
       differences
3      alignment
4, 5   two add levels in radix-4 mode, one (edge 4) in radix-2 and split mode
6, 7   twiddle multiply
8      product rounding and the add after the multiply in split mode
9, 10  leading-sign count, shift, round, parity
11     results loaded into the write registers beside each macro
12     bank write
=====  ==========================================================================

The result of the word read from bank j, address A, at cycle c is written back
to bank j, address A, at edge c + 12. In split mode the second add level is
bypassed, so the pipeline is one stage shorter. For a same-bank pair read at
cycles c and c + 1, the two results are then written at c + 12 and c + 13,
because port B writes one word a cycle.

The bound from bank read to result write is 13 cycles. It is measured from the
earliest read that contributes to a result word to the write of that word, so a
word whose partner was read a cycle earlier counts from that earlier read. The
bound is met with one cycle to spare in every mode except for same-bank split
pairs, which meet it exactly. It is held by an assertion in ``sfft_datapath``, which tags
every read with its cycle and checks every bank write, and by the model's
schedule check, which covers every pass of both profiles.

A pass starts its reads only after the last write of the pass before it. The
result of every read is written 12 cycles after it, so 12 idle cycles separate
the passes. The length of one real transform,
from the address generator's start to its done, is given in the following
table.

==============================================  ==============  ==============
Item                                            4096 points     2048 points
==============================================  ==============  ==============
radix passes                                    6,144           3,072
split pass                                      1,025           513
turnaround, 12 cycles between passes            72              72
start latency and last write                    17              17
start to done                                   7,258           3,674
==============================================  ==============  ==============

A slot adds a few cycles of launch and end to this, so it is planned at about
7,270 cycles against the limit of 7,400 (*planned*, until the workload measures
it).

Slots and streams
=================

Slot operation
--------------

The engine works in slots. In each slot one buffer is filled, one is
transformed and one is drained, and a slot ends when all three are done. Slots
alternate between the two directions as shown in the following table.

==========  ==========  ==================  ==============  ====================
Slot        Fill from   Transform           Drain to        First slot
==========  ==========  ==================  ==============  ====================
receive     rx_samp     IFFT of the frame   rx_tone         slot 0
                        filled from
                        tx_tone
transmit    tx_tone     FFT of the frame    tx_samp         slot 1
                        filled from
                        rx_samp
==========  ==========  ==================  ==============  ====================

The roles rotate from fill to transform to drain and back to fill, so a frame
filled in slot n is transformed in slot n + 1 and drained in slot n + 2. A role
whose buffer holds no frame is done at once, which is the case in the first
two slots after ENABLE. Each stream moves at most one beat a cycle and only
within its slot, and a beat is never dropped or repeated.

The first slot starts once ENABLE has reached SW, the octant is marked as
loaded and no BIST run is in progress. PROFILE and the scale of the buffer's
direction are latched at the edge that Sorata-FFT Interface, section 4.3,
gives, and travel with the frame through its transform and drain. ENABLE = 0
takes effect at the next slot boundary, after which the engine idles and
discards the contents of all buffers.

Throughput figure
-----------------

The workload of the testbench reports ``FIGURE transform_cycles N`` as the
longest slot of its run, measured at the ports from the first accepted beat of
one input frame to the first accepted beat of the next, while the neighbor
always offers data and is always ready. A slot holds one real transform and
its turnaround, so this is the throughput figure. It must not exceed 7,400.

Duty of the neighbor
--------------------

The symbol of 250 us (the 4 kHz symbol rate) lasts 26,496 dsp_clk cycles and
holds two slots. With transform-bound slots of at most 7,400 cycles, a symbol
uses at most 14,800 cycles, under 56% of it. The streams carry no frame marker
and a frame moves only in its slot, so the neighbor must offer or accept each
frame in bursts.

The neighbor must offer each input frame, and accept each output frame, at an
average of at least one beat in 12 cycles once its slot has started. A 1,024-beat
frame then takes at most 12,288 cycles, two slots take at most 24,576 cycles,
and 1,920 cycles of the symbol remain for slot changes and the drain's own
latency. The 2048-point profile has 512-beat frames and twice that margin.

The neighbor therefore holds about one symbol in each direction, as given in
the following table.

=========  =========  ============  ======================  ===================
Stream     Direction  Frame         Average line rate       Held by the
                                                            neighbor
=========  =========  ============  ======================  ===================
rx_samp    in         1,024 beats   1 beat in 25.9 cycles   one frame, 16 KiB
rx_tone    out        1,024 beats   one frame per symbol    one frame, 16 KiB
tx_tone    in         1,024 beats   one frame per symbol    one frame, 16 KiB
tx_samp    out        1,024 beats   1 beat in 25.9 cycles   one frame, 16 KiB
=========  =========  ============  ======================  ===================

Clocks, resets and modes
========================

Clocks
------

The block has two clocks, which are asynchronous to each other. They are given
in the following table.

=========  ======================  ======  ==============================================
Clock      Period                  Region  Registers
=========  ======================  ======  ==============================================
dsp_clk    9.435 ns (105.984 MHz)  SW      datapath, crossbar, converters, BIST, tables
dsp_clk    9.435 ns                AON     stream stop flops
hclk       20 ns (50 MHz)          AON     AHB registers, sequencer, SW status
                                           synchronizers
=========  ======================  ======  ==============================================

In scan shift and scan capture both clocks run at 40 ns (25 MHz). Capture is
test_mode 1 with scan_en 0, and shift is test_mode 1 with scan_en 1.

In release 3.0 the SW registers take dsp_clk through the root clock gate in
AON as sw_clk, and the stream stop flops, the root gate's enable
synchronizer and the AON dsp_clk spares take it through two free gates in
series as aon_dsp_clk (section 10.1). Both are the dsp_clk of the
constraints.

Crossings
---------

Every control signal that crosses between hclk and dsp_clk passes a two-flop
synchronizer (``sfft_sync``), whose first stage takes the output of exactly one
flop of the other clock. The command request cmd_req is therefore a flop of its
own and not a decode of the channel state. Multi-bit fields are not
synchronized. They are qualified by a four-phase request and acknowledge and
are stable while the request is high. Commands from AON use the command
channel. Status from SW (counters, RUNNING and the BIST result) is captured by a
continuous snapshot loop into a holding register in SW, which AON copies only
after it has seen the acknowledge, so all mirrors come from one capture. The
holding register has no reset, so a SW reset during a copy cannot change it.
AON copies it into a holding register of its own, snap_hold, and commits that
to the mirrors three hclk edges later if SW is still powered then. A commit
needs the fault synchronizer to show 0, and its output at the commit edge is
the value its first stage took one edge after the copy, so every committed copy
was taken with the clamps open. A copy that is not committed is dropped, and no
new copy starts while one is held.

The SW nets that AON reads on hclk (sw_ready, cmd_ack, cmd_nak, cmd_busy,
snap_ack and the holding register) pass status clamps whose enable is the sequencer's ON state,
closed at once by the fault flop. These clamps close at the hclk edge that
leaves ON, before the stream stop resets SW, and so never change between the
edges of their readers except on a fault. AON takes an answer and the holding
register only while SW is powered (state ON, stream stop confirmed, pwr_good
seen at 1 and no fault seen), because its synchronizers still show an
acknowledge for up to two hclk cycles after the clamps have closed. The stream
and scan clamps follow the stream stop on dsp_clk (section 7.3).

On the command channel AON holds cmd_type, cmd_addr and cmd_data stable while
cmd_req is high. SW executes each request once and answers it on one of two
lines. cmd_ack rises three dsp_clk edges after a command that SW carries out
has executed, one edge after a table write has reached the macros, and cmd_nak
rises at the edge at which SW refuses a command. Both fall once SW has seen
cmd_req low. A third level, cmd_busy, is 1 while SW's request synchronizer shows
the request or an accepted command is still on its way to cmd_ack. Each of the
three has its own clamp and its own synchronizer in AON, and AON leaves the
answer state (RELEASE) once all three show 0. A reset or a closed clamp only
lowers cmd_ack and cmd_nak, so it can make an answer lost but never turn one
answer into the other. cmd_busy is cleared by a SW reset, but it is 1 after
the first two dsp_clk edges that follow the reset, because the request
synchronizer resets to 1. That only holds RELEASE longer. In release 2.1 the
cmd_busy flop and the two stages of u_cmd_busy_sync are spare flops, and both
stages come from one AON cluster. A bus command that gets no answer is withdrawn and sets
STATUS.CMD_LOST (Sorata-FFT Interface, section 4.2). The channel then keeps
cmd_req high with the same fields (state WITHDRAWN) until it has seen cmd_busy
at 1 or SW not ready. So SW sees every request before it is lowered, never
executes a request whose fields are changing, and no answer of one request can
complete the next. This holds for any stop of dsp_clk in which no high or low
phase is shorter than half the dsp_clk period (Sorata-FFT Release 2.1 ECO Plan,
section 3). In releases 1.1 and 2.0 the channel lowers a withdrawn
request at once and has no cmd_busy, so dsp_clk must run whenever PSTATE is UP
or ON. In release 1.0 SW answered with cmd_ack
and a result bit cmd_ok, and a SW reset just after the acknowledge could make
a carried-out command read as refused. The commands are given in the following
table.

====  =============  ============================================  ========================
Code  Command        Fields                                        Refused by SW while
====  =============  ============================================  ========================
0     TWIDDLE        cmd_addr table word t, cmd_data its value     a slot is active,
                                                                   ENABLE is 1 in SW, or
                                                                   BIST runs
1     CONFIG         cmd_data [0] enable, [1] profile,             never
                     [6:2] rx_scale, [11:7] tx_scale,
                     [12] parity_inject
2     BIST           none                                          a slot is active,
                                                                   ENABLE is 1 in SW, or
                                                                   BIST runs
3     LOADED         none                                          BIST runs
====  =============  ============================================  ========================

Commands leave AON in the order of the bus writes that caused them. A SW access
that follows a CTRL or SCALE write on the bus waits until SW has acknowledged
the configuration, so SW never sees a table write or a BIST start ahead of an
ENABLE change written before it. TW_LOADED is set in AON only by a cmd_ack
answer to LOADED, which orders it after the table words
and keeps it clear while BIST overwrites the tables. AON checks ENABLE and a
mirror of RUNNING before it sends a command, but the mirror can lag, so only SW
can decide whether a command is safe. A refused bus command and one withdrawn
for lack of an answer are both reported by ERROR on the next SW access. A
refusal also sets the sticky STATUS.CMD_REFUSED, and a withdrawal the sticky
STATUS.CMD_LOST (Sorata-FFT Interface, section 4.2).

No single-cycle pulse and no toggle crosses. Transform ends, parity errors and
frames are counted in SW, and the end of a BIST run is a level held in SW until
the next start. Only these counters and levels cross. A reset or a closed clamp
stops the snapshot instead of changing the mirrors, so neither can make an event
appear.

dsp_rst_n reaches only two reset synchronizers on dsp_clk: the SW reset
synchronizer and the stream stop's own in AON. The fault flop and the stop
timeout join dsp_rst_n ahead of the stream stop's synchronizer, so they still
close the clamps at once, and the stream stop flops leave reset two dsp_clk
edges after all three have gone. hresetn is the AHB-Lite bus reset, which the
fabric releases just after an hclk edge. It clears the AON registers directly
and its release is timed against hclk, so a transfer in the first cycle after it
is served. The raw fall of pwr_good sets the fault flop through its
asynchronous reset (section 7.2).

Release 3.0 adds two crossings for the root gate. root_open, an hclk flop of
the sequencer, crosses to dsp_clk through ``u_aon.u_root_sync``, and its
output root_enable_dsp crosses back to hclk through
``u_aon.u_power_seq.u_root_on_sync``. Both are single bits through two-flop
synchronizers. The first stage of ``u_aon.u_root_sync`` takes root_open ANDed
with gate_rst_n, the stream stop's synchronized reset on aon_dsp_clk, so that
dsp_rst_n closes the gate on dsp_clk edges (section 10.3). gate_rst_n falls
at once on dsp_rst_n and rises on an aon_dsp_clk edge, so the AND can only
move the first stage's sample by one edge, and only while SW is in reset.
The stream stop's handshake clamp flop hs_open crosses to hclk through
``u_aon.u_power_seq.u_hs_open_sync``, beside data_open through
``u_data_open_sync`` (section 7.3).

The asynchronous paths by design are given in the following table, each with
its reason.

===============================  =====================================  ==========================================
Path                             Into                                   Reason
===============================  =====================================  ==========================================
hresetn                          every AON flop (reset)                 bus reset, released on an hclk edge and
                                                                        timed as a bus input
raw pwr_good                     fault flop (reset)                     a falling rail must close the clamps
                                                                        without a clock edge (section 7.2)
fault flop and stop timeout      ``u_aon.u_root_sync`` (clear,          release 3.0. Both close the root gate
(hclk)                           release 3.0)                           without a dsp_clk edge, and VDD_SW goes
                                                                        off after both. The clear is released
                                                                        by a power-up request or hresetn, and its
                                                                        release meets a two-flop synchronizer,
                                                                        so a late release costs one edge
root_cancel and open_cancel      ``u_aon.u_root_sync`` and the stream   a request withdrawn while its answer is
(hclk)                           stop's ``u_open_sync`` (clear)         not seen must not stay in its
                                                                        synchronizer (sections 7.3 and 10.3).
                                                                        The clear is released when the request
                                                                        rises again, into a two-flop synchronizer
===============================  =====================================  ==========================================

root_open, which feeds the root gate's synchronizer, takes the fault through the sequencer's fault synchronizer, so it adds no
asynchronous path.

Resets
------

Each clock domain has its own reset, and the sequencer adds a reset request for
SW. The SW reset is dsp_rst_n combined with that request. It is asserted
asynchronously and released through a two-flop reset synchronizer on dsp_clk,
two edges after both have gone. Under test_mode the SW reset is dsp_rst_n
alone. The effect of each reset and its minimum length are given in the
following table.

===========  ================================================  ===================
Reset        Effect                                            Minimum length
===========  ================================================  ===================
hresetn      AHB registers, mirrors and TW_LOADED cleared,     3 hclk cycles
             command channel released, sequencer in
             WAIT_OFF. The streams then stop, SW is reset
             and the clamps close, as on a power-down.
dsp_rst_n    every SW register and the stream stop flops       8 dsp_clk cycles
             cleared, so the clamps close and SW stays in      (75.5 ns)
             reset until the stream stop has opened again.
             AON sees SW leave, ends a waiting SW access
             with ERROR, withdraws a command in flight and
             sends the configuration again.
sequencer    the SW reset of power-down, fault and hresetn     set by the
                                                               sequencer
===========  ================================================  ===================

The minimum length of dsp_rst_n follows from what it must clear. Every SW
register with a reset clears at once. The two flops that carry BIST_EN to the
macros have no reset and clear within three dsp_clk edges. The AON side must
see the SW reset through its two-flop synchronizers on hclk, which needs the
level held across two hclk edges and the phase between the clocks, so three
hclk periods (60 ns). Rounded up to whole dsp_clk cycles with margin, that is
8 cycles (75.5 ns), with both clocks running. SW_READY also rises only eight
dsp_clk cycles after the SW reset ends, so AON sees even a shorter reset. A
command request that is still high when the SW reset ends is never taken as new,
because the command receiver waits to see it low first.

In release 3.0 dsp_rst_n also closes the root clock gate, on the second or
third dsp_clk edge after it is asserted (section 10.3). BIST_EN follows its
request, which the reset clears at once, through two flops, so the edges that
the gate still passes clear it. The gate opens again four edges after the
release, the stream stop opens at the fifth and the SW reset ends at the
seventh. The BIST_EN flops therefore also take the edges after the release
while SW is still in reset, and the minimum length stays 8 cycles.

The minimum length of hresetn is three hclk cycles (60 ns). It clears every AON
register asynchronously, and the state that it sets (WAIT_OFF) completes the
stream stop and the SW reset on its own after the reset has ended, so no clock
has to run during it. Three cycles leave a wide margin over the flops' minimum
pulse width and let the fabric release hresetn on an hclk edge. In release 3.0
hresetn sets root_open and the stream stop's synchronizer on hclk to 1, so SW
keeps its clock until that stream stop has confirmed or timed out (section
10.3).

Modes
-----

Timing is signed off in three modes, given in the following table.

=======  ===============================================  =========================
Mode     Case analysis                                    Clocks timed
=======  ===============================================  =========================
func     test_mode = 0, scan_en = 0, clamps open          dsp_clk 9.435 ns,
                                                          hclk 20 ns
swoff    test_mode = 0, scan_en = 0, clamps closed        hclk 20 ns, with dsp_clk
                                                          defined so that no SW
                                                          register is unclocked
shift    test_mode = 1, scan_en = 1, clamps forced        dsp_clk and hclk at
         open, pwr_req forced to 1                        40 ns
=======  ===============================================  =========================

Power sequencing
================

Sequencer
---------

The sequencer runs on hclk in AON, and its state is visible as STATUS.PSTATE.
It drives pwr_req to the board's load switch and samples pwr_good through a
two-flop synchronizer that resets to 1. The states are given in the following
table.

=====  ========  =======  ============================  ===========================
Code   State     pwr_req  Clamps and SW reset           Leaves when
=====  ========  =======  ============================  ===========================
0      OFF       0        closed, reset                 POWER.ON is 1
1      WAIT_OFF  0        closed, reset                 pwr_good is seen at 0
2      UP        1        closed, reset                 pwr_good is seen at 1, or
                                                        POWER.ON is written with 0
3      ON        1        open, released                POWER.ON is written with 0,
                                                        or a fault
4      DOWN      1        stream stop, then closed      the stream stop has ended
                          and reset
5      FAULT     0        closed, reset                 pwr_good is seen at 0
=====  ========  =======  ============================  ===========================

The transitions are given in the following table. "Seen" means seen through
the synchronizer.

===========  ==============================================  ==========
From         Condition                                       To
===========  ==============================================  ==========
any          hresetn asserted                                WAIT_OFF
WAIT_OFF     pwr_good seen at 0. In release 3.0 the root     OFF
             gate must also be seen closed, or the stop
             must have timed out (section 10.3)
OFF          POWER.ON is 1                                   UP
UP           pwr_good seen at 1                              ON
UP, ON       POWER.ON written with 0                         DOWN
DOWN         stream stop confirmed, or 64 hclk cycles        WAIT_OFF
             without confirmation. In release 3.0 the
             root gate's request must also be withdrawn
             and the gate seen closed (section 10.3)
ON, DOWN     fault flop set                                  FAULT
FAULT        pwr_good seen at 0                              OFF
===========  ==============================================  ==========

POWER.ON holds the last request. A power-up request made during DOWN, WAIT_OFF
or FAULT is therefore acted on from OFF, after pwr_good has been seen at 0, so a
pwr_good left high by a rail that has not yet discharged is never taken for the
new rail. hresetn enters WAIT_OFF for the same reason, and its pwr_good
synchronizer starts at 1. In release 3.0 UP goes to ON or DOWN only once the
fault synchronizer shows 0, because after a fault it still shows the cleared
fault for two edges of the power-up. Entering ON opens the stream stop
(section 7.3), and the SW reset is released two dsp_clk cycles after the
clamps open. The hclk edge that enters ON also clears TW_LOADED, CMD_REFUSED
and CMD_LOST, so the octant must be loaded after every power-up.

The timing of each step is given in the following table. A range of edges
covers the phase at which a synchronizer samples its input.

==============================================  ============================================
Step                                            Time
==============================================  ============================================
POWER write to UP or DOWN (pwr_req rises on     one hclk edge after the write's data phase
power-up)
pwr_good rise to ON                             3 or 4 hclk edges
ON to clamps open                               3 or 4 dsp_clk edges
clamps open to SW out of reset                  2 dsp_clk edges
SW out of reset to SW_READY in SW               8 dsp_clk edges
DOWN to handshakes at 0                         3 or 4 dsp_clk edges, data clamps and SW
                                                reset one edge later
data clamps closed to WAIT_OFF, pwr_req falls   3 or 4 hclk edges (6 to 9 in release
                                                3.0, section 10.3), or the stop
                                                timeout when dsp_clk is stopped
pwr_good fall to OFF, from WAIT_OFF or FAULT    3 or 4 hclk edges
raw pwr_good fall to clamps closed, SW reset    gate delays only
and pwr_req at 0
fault flop set to FAULT                         3 or 4 hclk edges
==============================================  ============================================

Fault
-----

The fault flop is armed in ON and in a DOWN entered from ON. A DOWN entered
from UP leaves it unarmed, so a power-down written before pwr_good has risen
ends in OFF with no fault. While it is armed, a fall of the raw pwr_good sets
it asynchronously. A low pulse of 2 ns or longer is always
recorded, also when it falls between two hclk edges. The fault flop closes the
clamps, asserts the SW reset and drops pwr_req at once, without waiting for
hclk or dsp_clk. The sequencer then enters FAULT, clears POWER.ON, sets the
sticky STATUS.FAULT and clears TW_LOADED at the same edge, and it moves to OFF
once pwr_good has been seen at 0. The
fault flop and STATUS.FAULT are cleared only by the next power-up request in
OFF. Under test_mode the fault flop is never set.

In release 3.0 the fault flop is also armed during the stream stop that
hresetn starts, while the stop is pending and pwr_good is still seen at 1,
from the third hclk edge after the release of hresetn, when the
synchronizers hold real samples instead of their reset values. hresetn drops
pwr_req at once, so the load switch may cut VDD_SW while that stop is still
under way, and the raw fall of pwr_good then closes the clamps, resets SW and
closes the root gate at once instead of at the stop timeout. PSTATE stays in
WAIT_OFF or OFF, STATUS.FAULT stays 0, and the fault flop is cleared by the
next power-up request. The condition is

.. code-block:: text

   stop_armed = stop_pending & pwr_good_sync & (stop_count > 1)
   armed     <= (state_next == ON) | ((state_next == DOWN) & armed) | stop_armed

Clamps and stream stop
----------------------

Every net from SW to AON passes one clamp gate (``sfft_clamp``, an AND with
the open level) in the AON strip, and is 0 while the clamps are closed. Between
a SW driver and its clamp every cell is in SW, and between the clamp and the
port or AON register every cell is in AON. Nets from AON to SW need no clamp.

The handshake outputs must never change between dsp_clk edges, because the
neighbor samples them on dsp_clk. The sequencer's open level is therefore
synchronized to dsp_clk in AON by two flops and one further stage. That stage
forces rx_samp_ready, rx_tone_valid, tx_tone_ready and tx_samp_valid to 0 on a
dsp_clk edge, and the data clamps and the SW reset request follow one dsp_clk
cycle later. After a power-down or hresetn the handshakes therefore fall at the
third or fourth dsp_clk edge, depending on when the synchronizer samples the
change, and the data clamps close one edge later. When the stop opens again,
the handshake and data clamps open at the same edge, because the SW reset
synchronizer still holds every SW handshake output at 0.

Two events bypass the stream stop. The fault flop closes the clamps at once,
because a falling rail can no longer drive the outputs reliably. If dsp_clk is
stopped, the stop cannot complete, and the sequencer closes the clamps itself
after 64 hclk cycles (1.28 us). No dsp_clk edge samples the handshakes in that
case. In release 3.0 the timeout also counts while the root gate's request is
held or the gate is still seen open, and it closes the root clock gate
(section 10.3). dsp_rst_n clears the stream stop flops asynchronously, as it clears every
other dsp_clk register, and so closes the clamps at once.

When ON is left while data_open is not seen at 1 on hclk, the sequencer
clears the open level's two synchronizer flops at once (open_cancel, an hclk
flop, held until ON is entered again), and the handshake and data clamp
flops close on the next dsp_clk edges as on any stop. The clamps therefore
never open after the sequencer has left ON, also when a dsp_rst_n released
in ON has let the open level enter the synchronizer again and dsp_clk stops
for any length before it reaches the clamps. When data_open is seen at 1 the
open level falls through the synchronizer, with the times given above.

The sequencer sees both clamp flops, each through its own synchronizer
(``u_hs_open_sync`` and ``u_data_open_sync``), and counts the stream stop
open while either shows 1 (data_open_sync). Where open_cancel's clear meets
a dsp_clk edge the two flops may resolve apart, and a stopped dsp_clk could
then hold the handshake clamps alone open. After a dsp_rst_n release the stream stop opens the
clamps at the fifth dsp_clk edge without the hclk side, so a clamp can be
open although data_open_sync, a sample two hclk edges old, still shows 0
when ON is left. The sequencer therefore holds the root gate's request and
DOWN until data_open_sync shows a sample taken after ON was left (section
10.3). A clamp seen open in it holds DOWN until it has closed on dsp_clk
edges, or, with dsp_clk stopped, until the stop timeout closes it. The
clamps are therefore closed in WAIT_OFF and OFF after every power-down, and
pwr_req falls only after they have closed.

Power-off simulation
--------------------

The power-off test forces to X every net driven by a SW cell of the final
netlist, with the set taken from the layout's supply connections rather than
from the RTL hierarchy. With the clamps closed no block output and no AON
register may become X. After pwr_good, the octant load and the resets, the next
transform must be bit-exact.

Memory BIST
===========

The memory BIST tests all 15 macros at once through their BIST ports. Only the
march control (address, operation and data polarity) is broadcast from
``sfft_mbist``. The data background and a sticky compare sit beside each macro,
and each macro sets its own bit of the 15-bit fail map (bank j of buffer i as
bit 4i + j, tables as bits 12 to 14).

The algorithm is March C- over the 1,024 words of every macro, as given in the
following table. Data 0 is the background 0x5555_5555 and data 1 its inverse,
and both are inverted again at odd addresses, which gives a checkerboard.

=======  =========  ======================
Element  Order      Operations
=======  =========  ======================
0        up         write 0
1        up         read 0, write 1
2        up         read 1, write 0
3        down       read 0, write 1
4        down       read 1, write 0
5        up         read 0
=======  =========  ======================

Every operation takes its own cycle, so that the single-port tables keep step
with the banks, which read on port A and write on port B. A run therefore
takes 10,240 march cycles and about ten cycles of entry and exit, about
10,250 dsp_clk cycles or 97 us. BIST_DONE then stays 1 and BIST_PASS shows
whether the fail map is clear, until the next start or SW reset.

A BIST run starts only while the slot controller is idle, ENABLE is 0 in SW and
no run is in progress. MEN and BIST_MEN of every macro are held at 0 for one
cycle on each side of a change of BIST_EN, as the SRAM datasheet requires. A SW
reset during a run drops MEN and BIST_MEN at once and BIST_EN two edges later,
which keeps the same rule. BIST overwrites the twiddle tables and the buffers,
so a BIST start clears TW_LOADED.

Floorplan
=========

Outline
-------

The outline follows from 52% utilization, counting standard cells and macros
against the core area, at an aspect ratio of 1.6 with the long edge south. The
derivation is given in the following table.

=========================================  ========================================
Item                                       Value
=========================================  ========================================
bank macro, 2P 1024x32                     685.49 x 385.37 um, 0.2642 mm2
twiddle macro, 1P 1024x32                  416.64 x 336.46 um, 0.1402 mm2
12 banks and 3 tables                      3.59 mm2
standard cells after scan and repair       0.70 mm2 (*estimate*)
core area, (3.59 + 0.70) / 0.52            8.25 mm2 (*estimate*)
core at 1.6:1                              3,633 x 2,271 um (*estimate*)
die                                        core and a 10 um margin on every side
=========================================  ========================================

The floorplan script takes the cell area from the synthesized netlist, counts
every flop at the size of its scan flop and adds 12% for scan, repair and the
clock tree. The first placed design therefore sets the final outline.

Spine and ribs
--------------

Every SRAM pin is on the macro's long bottom edge on Metal2, and the macros
block Metal1 to Metal4. Over a macro only Metal5 (horizontal) is free for
signals. The floorplan is therefore a vertical spine of logic up the middle,
with horizontal rib channels into each wing, so that no stream or crossbar wire
has to cross a macro northward.

Each wing holds two columns of macros in four rows, and each pair of rows faces
one rib with its pin edges. The placement is given in the following table, from
north to south.

=====  =================================  ===========  ===================================
Row    West wing                          Orientation  East wing
=====  =================================  ===========  ===================================
3      buffer 2, banks 0 and 1            R0           twiddle tables 0 to 2, from the
                                                       spine outward
       rib B                                           rib B
2      buffer 2, banks 2 and 3            MX           free
1      buffer 0, banks 0 and 1            R0           buffer 1, banks 0 and 1
       rib A                                           rib A
0      buffer 0, banks 2 and 3            MX           buffer 1, banks 2 and 3
=====  =================================  ===========  ===================================

R0 macros have their pins facing south into the rib below them, and MX macros
have their pins facing north into the rib above them. Banks 0 and 2 of each
buffer stand in the wing's outer column. The stream converters sit at the south
end of the spine, the crossbar and the address generator in its middle, and the
butterfly and multipliers at the mouth of rib B next to the twiddle tables.

The main sizes follow from the outline, as given in the following table.

=========================================  ========================================
Size                                       Value
=========================================  ========================================
keep-out in front of a pin edge            40 um
gap beside every other macro edge          20 um
AON strip                                  at least 16 rows of 3.78 um (60.5 um),
                                           more if its cells need it
spine, 3,633 - 4 x 685.49 - 4 x 20         811 um (*estimate*)
each rib, (2,271 - 60.5 - 3 x 20           305 um (*estimate*)
- 4 x 385.37) / 2
rib logic between the two keep-outs        225 um (*estimate*)
=========================================  ========================================

AON strip and pins
------------------

The AON strip runs along the whole south edge as an exclusive region. It holds
the clamps, the AHB registers, the sequencer and the stream stop, and no other
cell. It has an even number of rows, so that its north edge lies on a VSS rail
shared by both regions.

All 648 signal pins are on the south edge, west to east in the order of
Sorata-FFT Interface, section 1. Neighbouring pins stand six tracks (2.88 um)
apart and alternate between Metal2 and Metal4, so that each layer has a pin on
every twelfth track. At a closer pitch the strip's vertical tracks overflowed
under the clamps and port buffers of the outputs. The band is about 1,863 um
long and centred under the spine, so that the wires of the bus, test and power
pins do not all run along the strip past one corner of it.

Spare cells
-----------

From release 2.0 the block carries spare cells, so that a later change can be
made in metal alone. They are kit cells instantiated in the RTL
(``sfft_spare_cluster``), so synthesis, the equivalence checks and the size
check all see them. Each domain has one cluster type, whose cells are given in
the following table.

=====================  ===  ===  =============================================
Cell                   SW   AON  Connection
=====================  ===  ===  =============================================
sg13g2_nand2_1         2    2    inputs tied low, output open
sg13g2_nor2_1          2    2    inputs tied low, output open
sg13g2_and2_1          1    1    inputs tied low, output open (a clamp in AON)
sg13g2_xor2_1          1    1    inputs tied low, output open
sg13g2_mux2_1          1    1    inputs tied low, output open
sg13g2_a21oi_1         1    1    inputs tied low, output open
sg13g2_o21ai_1         1    1    inputs tied low, output open
sg13g2_inv_1, inv_4    2    2    input tied low, output open
sg13g2_buf_1, buf_4    2    2    input tied low, output open
sg13g2_dlygate4sd3_1   1    1    input tied low, output open (hold repair)
scan flop, dsp_clk     3    2    D tied low, clock, reset and scan connected
scan flop, hclk        0    2    D tied low, clock, reset and scan connected
sg13g2_buf_2 taps      2    6    input on a reset, scan_en or clamp enable
=====================  ===  ===  =============================================

The scan flops are sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2, the two kinds that
the block uses, and enter the netlist as their non-scan twins like every other
flop. In release 2.0 and 2.1 a spare flop's clock pin is on a leaf of the
clock tree of dsp_clk (SW, ungated) or of hclk or dsp_clk (AON). Its reset pin
is on the reset tree that the domain's flops of that clock use, and its scan
pins on a chain of that clock within the domain. Its Q drives only the next scan input. The kit's fanout
limit of 8 leaves no room for a new load on a reset, scan_en or clamp enable
net, so each cluster has a tap buffer on each of them, whose open output can
take up to eight new loads.

Release 3.0 keeps the clusters and their grid, with three changes. Every spare
flop sits behind a clock gate of its cluster, whose enable is a tie pair, low
in the base, so in function no spare flop takes a clock edge until a metal
change moves its enable. The AON clusters have no dsp_clk flops. Their 26
dsp_clk flops form two groups of 13 in the AON strip under the spine, beside
the stream stop. A SW spare flop is therefore clocked from sw_clk, below the
root gate, an AON cluster's flop from hclk, and a flop of the AON dsp_clk
groups from aon_dsp_clk, the always-clocked branch, each through its
cluster's gate (section 10.4).

The clusters are placed before global placement by one rule. Each
standard-cell region of a domain (the AON strip, the spine, and the west and
east halves of rib A and rib B, where east rib B reaches down into the free
slot of row 2) is cut into the fewest equal rectangles no larger than
300 x 300 um, and one cluster of the region's domain stands at the centre of
each. Every placed logic cell therefore lies within 300 um (Manhattan) of a
cluster of its own domain. No cluster is placed for a known change. The
clusters of each region are given in the following table.

===========================  ========  ========
Region                       Domain    Clusters
===========================  ========  ========
spine                        SW        24
rib A, west and east         SW        5 and 5
rib B, west                  SW        5
rib B, east with row 2 slot  SW        15
AON strip                    AON       13
===========================  ========  ========

Every spare cell is fixed and dont_touch through repair, the tie step and
fill. It lies in its region's power domain and on that region's supply, within
the UPF elements ``u_sw`` or ``u_aon`` of its domain. Gate inputs share the
layout's tie cells, up to eight loads a tie.

The AON strip keeps room for its spares and for later change. During global
placement the part of the strip under the spine is held to a cell density of
40%, so that the rows around the AHB registers and the command receiver are
not filled.

The eight bits of the ID revision field each have a tie-high and a tie-low
cell beside the read gate of that bit, fixed, dont_touch and left out of the
tie step's sharing. The driving tie is reached from Metal2 through Via1, and
the open tie has its own Via1 and a Metal2 stub 1.92 um away, so that a bit is
set by a change of Metal2 alone.

Power grid and layers
---------------------

Signals use Metal1 to Metal5, and the router starts at Metal2. TopMetal1
(vertical) and TopMetal2 (horizontal) carry power. The Metal4 supply pins of
every SRAM are crossed by Metal5 stripes. The VDD_SW grid covers only the SW
region and the VDD_AON grid only the AON strip, while VSS covers both and is
joined in metal. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for more than 50 um (rule TM2.bR of the PDK), in straps and rings
too.

The supply taps are TopMetal2 pins, placed as given in the following table.

========  =====  ==================================================
Supply    Taps   Edges
========  =====  ==================================================
VDD_SW    6      north, east and west, two on each
VDD_AON   4      south, within the AON strip
VSS       6      two north, one east, one west, two south
========  =====  ==================================================

The VDD_SW taps are on three edges only, so the south part of the SW region,
next to the AON strip, is furthest from them and sets the IR drop of VDD_SW.

Clocking
========

dsp_clk drives the SW region and the stream stop flops in AON, and hclk drives
AON only. From release 2.1 on, dsp_clk may stop and restart at any time
(Sorata-FFT Interface, section 3.1), but never with a high or low phase
shorter than half its period (4.7 ns). Every clock buffer is placed in the
region of the registers it drives, so the branch to the stream stop flops stays
in the strip. Clock gates are ``sg13g2_slgcp_1`` behind the
``sfft_clock_gate`` wrapper, with scan_en on their test enable. In releases
1.0 to 2.1 only the datapath and the four stream converters have a gate, and
every other register of both clocks is clocked on every edge. Release 3.0
gates both clocks at the root of every branch (sections 10.1 to 10.5).

The SRAMs' read access is 7.3 to 7.6 ns at the slow corner, about 80% of the
9.435 ns period, so read data is captured in registers beside each macro with
no logic between. The macros' input hold is large, about 1.0 ns on DIN and
0.85 ns on ADDR at the slow corner and 0.4 ns and 0.35 ns at the fast corner.
With registers beside the macro at zero skew, hold would fail by about 0.68 ns
at slow and 0.28 ns at fast. The clock pins of every macro are therefore
advanced against the registers beside it, by at least 0.7 ns at the slow
corner and 0.3 ns at the fast corner. The advance serves the input hold and
gives the read capture the same time back. Any hold that the advance does not
cover is mended with delay cells, which are counted in the cell budget. The
project's skew script reports the advance of every macro.

Clock gates
-----------

Release 3.0 recovers the power of a line that carries no traffic. dsp_clk
enters the AON strip through one port buffer, which drives the root gate and
the first of two free gates, all three of the same cell and placed side by
side. The root gate ``u_aon.u_root_gate`` drives ``sw_clk``, which is the
dsp_clk input of ``u_sw``, so every SW register, SRAM and SW clock gate hangs
below it. The free gates ``u_aon.u_free_gate`` and ``u_aon.u_free_gate_2``
are in series, and the second drives ``aon_dsp_clk``, the always-clocked
branch (section 10.2). On hclk each register group of the AON strip has its
own gate. In SW the gates of the datapath and the converters take sw_clk, and
gates are added for the units that hold while the engine is disabled, for
each port of every bank and table, and for BIST.

Every gate is an ``sfft_clock_gate`` with scan_en on its test enable, and it
sits at the root of its branch, so no register of the branch is clocked ahead
of it. The clock-gating checks time every enable in every mode and at every
corner. Every enable keeps three rules.

* An enable of a gate in AON is formed from AON registers, AON tie cells and
  bus inputs alone, never from a SW net. The power-off simulation forces every
  SW net to X, so such a dependence would show there as an unknown enable.
  Each free gate's enable is therefore driven by a kept tie cell of its own
  in the AON strip (``u_aon.u_free_tie`` and ``u_aon.u_free_tie_2``), never by
  a tie that synthesis shares with SW cells.
* A synchronizer, and every register that waits on it, is never gated while
  its input can change.
* A gate is open whenever the next value of any register behind it can differ
  from its present value. A gated register keeps its asynchronous reset, so
  every reset acts whether its gate is open or not.

The gates of the AON strip are given in the following table. A state is the
sequencer's state shown in STATUS.PSTATE (section 7.1). The signals of the
root gate's enable are defined in section 10.3, and the other names are those
of ``u_aon.u_power_seq`` and ``u_aon.u_ahb_regs``. address_phase is
hsel & htrans[1] & hready.

.. list-table::
   :header-rows: 1
   :widths: 17 7 24 22 14 16

   * - Instance
     - Clock
     - Branch
     - Enable
     - Open in
     - Reason
   * - u_aon.u_free_gate
     - dsp_clk
     - u_aon.u_free_gate_2
     - 1, from u_aon.u_free_tie
     - every state
     - matches the root gate (section 10.2)
   * - u_aon.u_free_gate_2
     - output of u_aon.u_free_gate
     - aon_dsp_clk: the six stream stop flops, u_aon.u_root_sync and the
       gates of the AON dsp_clk spares
     - 1, from u_aon.u_free_tie_2
     - every state
     - matches a SW unit gate below the root gate (section 10.2)
   * - u_aon.u_root_gate
     - dsp_clk
     - sw_clk: all of u_sw
     - root_enable_dsp | test_mode
     - from UP until the stream stop has ended and the gate is seen closed,
       after hresetn until its stop has ended, and scan
     - section 10.3
   * - u_aon.u_power_seq.u_seq_gate
     - hclk
     - state, pwr_req_held, seq_open, armed, mirror_clear,
       power_on, fault_status, supply_ok, stop_count, forced_close,
       root_open, root_acked, root_off_seen, root_cancel, open_cancel,
       open_check, and the synchronizers of
       pwr_good, hs_open, data_open, fault and root_enable_dsp
     - (state != OFF) | power_on | power_write | stop_pending | ~root_closed |
       test_mode
     - every state but OFF, and OFF on a POWER write, with a stored request,
       while a stop is pending and until the root gate is seen closed
     - a supply fault in ON with the bus idle must reach FAULT, and neither
       the stop timeout nor the gate's handshake may freeze half way
   * - u_aon.u_ahb_regs.u_address_gate
     - hclk
     - phase_index, phase_address, access_kind
     - address_phase & hreadyout & ~waiting
     - a selected transfer is taken
     - these registers change only when a transfer is taken
   * - u_aon.u_ahb_regs.u_response_gate
     - hclk
     - hreadyout, hresp, waiting, wait_count, read_phase, write_phase,
       sw_phase
     - hready | ~hreadyout | hresp | waiting | read_phase | write_phase |
       sw_phase | (wait_count != 0)
     - any state, whenever the bus moves or a response is under way
     - the phase flags must clear on another slave's transfer, and the
       first cycle of ERROR has hready at 0
   * - u_aon.u_ahb_regs.u_config_gate
     - hclk
     - ctrl_enable, ctrl_profile, ctrl_parity_inject, rx_scale, tx_scale
     - config_write, that is write_phase & (phase_index == CTRL |
       phase_index == SCALE)
     - the data phase of a CTRL or SCALE write
     - written only by the bus
   * - u_aon.u_ahb_regs.u_channel_gate
     - hclk
     - channel_state, cmd_req, channel_count, config_dirty, cmd_type,
       cmd_addr, cmd_data, channel_from_bus, cmd_failed, cmd_refused,
       cmd_lost, tw_loaded, snap_req, snap_age
     - sw_powered | sw_commit | (channel_state != IDLE) | ~config_dirty |
       write_phase | sw_error | power_up | (tw_loaded & (fault_entry | fault_status)) |
       (~snap_req & ~snap_ack_sync) | (snap_age != 0)
     - ON with SW ready, and whenever a command, a bus write or a flag
       still has to change
     - with SW off and the channel idle every register of the group holds
   * - u_aon.u_ahb_regs.u_snapshot_gate
     - hclk
     - snap_hold, and the mirrors of RUNNING, the BIST bits and the counters
     - snap_copy | snap_commit | mirror_clear
     - a snapshot copy or commit, and a power-up request
     - these registers change only on a copy, a commit or a clear

The gates of SW are given in the following table. Every one of them hangs
below the root gate, so all of them stop when the root gate closes. The terms
of their enables are given after the table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Instance
     - Branch
     - Enable
     - Open while
   * - u_sw.u_xform_gate
     - datapath, address generator and the transform's pipeline registers
     - xform_active | reset_flush
     - a transform runs
   * - u_sw.u_rx_samp_gate, u_sw.u_tx_tone_gate
     - input converters
     - rx_samp_active | reset_flush, tx_tone_active | reset_flush
     - the stream's fill runs
   * - u_sw.u_rx_tone_gate, u_sw.u_tx_samp_gate
     - output converters
     - rx_tone_active | reset_flush, tx_samp_active | reset_flush
     - the stream's drain runs
   * - u_sw.u_slot_gate
     - slot controller, except its loaded-octant synchronizer
     - enable | running | ~quiet | reset_flush
     - the engine is enabled or running
   * - u_sw.u_xbar_gate
     - crossbar role history
     - the slot gate's enable | ~settled
     - the engine runs, and two edges after
   * - u_sw.u_mbist_gate
     - memory BIST control, the BIST enable stage and the guard
     - bist_start | bist_busy | reset_flush
     - BIST runs
   * - u_sw.g_bank[i].u_bank.u_read_gate (12)
     - A_CLK and A_BIST_CLK of the bank, the read capture register,
       read_en_q and the BIST compare
     - transformed | (drain_active & role_drain == b) | bist_open |
       reset_flush | read_en_q
     - its buffer is transformed or drained, and BIST
   * - u_sw.g_bank[i].u_bank.u_write_gate (12)
     - B_CLK and B_BIST_CLK of the bank, and the write registers (enable,
       address and data)
     - transformed | (fill_active & role_fill == b) | bist_open |
       reset_flush | write_en_q
     - its buffer is transformed or filled, and BIST
   * - u_sw.g_twiddle[q].u_twiddle.u_read_gate (3)
     - A_CLK and A_BIST_CLK of the table, the read capture register,
       read_en_q and the BIST compare
     - tw_rd_en[q] | bist_open | reset_flush | read_en_q | write_en_q
     - the table is read, each word of an octant load, and BIST
   * - u_sw.g_twiddle[q].u_twiddle.u_write_gate (3)
     - the octant load registers (enable, address and data)
     - tw_wr_en | bist_open | reset_flush | write_en_q
     - an octant load, and BIST
   * - u_sw.g_spare[k].u_spare.u_gate (54)
     - the three dsp_clk flops of the cluster
     - the low tie (section 10.4)
     - scan shift only

The terms of the SW enables are given in the following table. b is the
buffer of bank i (i / 4).

==================  ==============================================================
Term                Definition
==================  ==============================================================
enable              CTRL.ENABLE as SW holds it
reset_flush         ~sw_ready, from a SW reset until sw_ready rises in SW
quiet               slot controller idle, with the roles and buffer flags back at
                    their slot 0 values
settled             the crossbar's role history equals the roles
bist_open           bist_busy | bist_en | bist_guard
transformed         xform_active & (role_xform == b)
fill_active         rx_samp_active | tx_tone_active
drain_active        rx_tone_active | tx_samp_active
read_en_q           a flop of the wrapper on its read gate, 1 for the edge after
                    a read or BIST read, so that the read is captured
write_en_q          the wrapper's write enable register, 1 while a write is on
                    its way to the macro
==================  ==============================================================

Every SW gate but the spare gates is open from a SW reset until sw_ready
rises, eight edges after the reset ends (reset_flush). Registers without
reset behind a gate, such as the address generator's pipeline, would
otherwise keep the values that the power-up left in them until the gate first
opened, and the first transform after a power-up would read one bank twice in
the split pass. In release 2.1 the ungated clock cleared them during the
reset.

The command receiver ``u_sw.u_cmd_rx`` with its request synchronizers, the SW
reset synchronizer, the sw_ready counter and the slot controller's
synchronizer of the loaded octant flag stay on sw_clk without a gate of their
own. Firmware loads the octant and sends the configuration while the
engine is disabled, so these registers must run whenever SW is powered, and
the root gate then runs them.

Each bank has one gate for each port. A port's gate stands ahead of the split
between the port's macro clock pins and the registers beside them, so the
macro's clock advance over those registers (section 10) is built below the
gate and is the same as without it. A table has a single macro port, which
its read gate clocks, and its octant load registers drive that port's address
and data from the write gate. The advance of a table therefore spans two
sibling gates, and the clock tree must build it from the common root of the
two.

In the workload's overlap window (section 11) no register is clocked, and no
macro is selected, without use. The read side of the buffer being filled and
the write side of the buffer being drained stand still, and so do the octant
load registers. A table that a pass does not read stands still, as table 1,
which serves W(u2), does in the split pass.

RTL assertions hold the gates to these rules in every bench run. Each AON
group has one that its next value equals its value on every hclk edge on which
its gate is closed (``sequencer_holds``, ``response_group_holds``,
``address_group_holds``, ``config_group_holds``, ``channel_group_holds``,
``snapshot_group_holds``). pwr_good is left out of the sequencer's check,
because a rail that has not yet discharged can rise again in OFF, where
nothing waits on it. The address and configuration groups take their next
value only under the condition that also forms their enable, so their checks
catch only an enable that drifts from that condition.
``sequencer_inputs_settled`` checks that no gated synchronizer's input differs
from its output. The answer synchronizers take no gate. In each bank and table wrapper,
``read_while_gated`` and ``write_while_gated`` fail when a port is selected (a
functional or BIST access, a compare or a clear) or a register beside the
macro is loaded while that port's gate is closed, and
``capture_while_gated`` fails when the read gate is closed on the edge that
captures a read.

Always-clocked branch
---------------------

The always-clocked branch carries the dsp_clk registers that must run while
the root gate is closed. They are given in the following table.

=====================================  =====  ===============================================
Instance                               Flops  Why it runs while SW's clock is closed
=====================================  =====  ===============================================
u_aon.u_stream_gate                    6      stops the handshakes on dsp_clk edges before
                                              the root gate may close, and opens the clamps
                                              after a power-up
u_aon.u_root_sync                      2      carries root_open to dsp_clk, so it cannot sit
                                              behind the gate that it opens
u_aon.g_dsp_spare[j].u_spare (j = 0,   26     only the two gates run, and the flops behind
1)                                            them are spares for a change to the stream
                                              stop or the root gate's enable (section 10.4)
=====================================  =====  ===============================================

The stream stop flops drive the four handshake outputs and the data clamps, so
they are registers on port paths, like the converter registers of SW, which
sit behind the root gate and a converter gate. Sign-off's clocks check holds
the port registers of a clock within 500 ps of their mean arrival at every
corner, the limit for a block with macros. A short ungated branch would clock the stream stop about 2 ns ahead of
the SW port registers, and it would fail that check and output hold. The
branch therefore passes two gates of the same cell as the root gate in
series, as the SW port registers pass the root gate and a converter gate.
Both paths then hold two gate cells at each corner, and only the tree between
and below the gates has to be matched. The free gates are kept with their
ties, because synthesis would otherwise remove a gate whose enable is
constant.

Root gate enable
----------------

The root gate's enable is a request on hclk in the sequencer, passed to
dsp_clk by two flops of the always-clocked branch and returned to hclk by two
flops of the sequencer. The signals are given in the following table.

=================  ==============================  ===========  ====================================
Signal             Flop                            Reset value  Function
=================  ==============================  ===========  ====================================
root_open          u_aon.u_power_seq, hclk         1 (hresetn)  the sequencer's request for sw_clk
root_acked         u_aon.u_power_seq, hclk         0 (hresetn)  the request has been seen answered
root_enable_dsp    u_aon.u_root_sync, two flops    0            enable of the root gate, on dsp_clk
                   on aon_dsp_clk
root_on_sync       u_aon.u_power_seq.              0 (hresetn)  root_enable_dsp seen on hclk
                   u_root_on_sync, two flops on
                   hclk
root_off_seen      u_aon.u_power_seq, hclk         0 (hresetn)  root_open and root_on_sync were
                                                                both 0 at the last edge
data_open_sync     u_aon.u_power_seq.              1 (hresetn)  the stream stop's clamp flops seen
                   u_hs_open_sync and                           on hclk, the OR of the two outputs
                   u_data_open_sync, two flops
                   each
fault_sync         u_aon.u_power_seq.              0 (hresetn)  the fault flop seen on hclk
                   u_fault_sync, two flops
forced_close       u_aon.u_power_seq, hclk         0 (hresetn)  the stop timeout, cleared only when a
                                                                power-up request leaves OFF
root_cancel        u_aon.u_power_seq, hclk         0 (hresetn)  root_open fell with root_on_sync at
                                                                0, until root_open rises again
open_cancel        u_aon.u_power_seq, hclk         0 (hresetn)  ON was left with data_open_sync at
                                                                0, until ON is entered again
open_check         u_aon.u_power_seq, two flops    0 (hresetn)  ON was left with data_open_sync at
                   on hclk                                      0 at one of the last two edges
=================  ==============================  ===========  ====================================

The request, the gate's clear and the stop timeout are given below.

.. code-block:: text

   stop_pending    = data_open_sync & ~forced_close
   root_acked_next = root_open & (root_acked | root_on_sync)
   root_acked     <= root_acked_next
   open_unseen     = seq_open & ~seq_open_next & ~data_open_sync
   open_check     <= {open_check[0], open_unseen} & {2{~fault_sync}}
   root_open      <= ~fault_sync & ((state_next == UP) | (state_next == ON) | stop_pending
                                    | open_unseen | open_check[0] | open_check[1]
                                    | (root_open & ~root_acked_next & ~forced_close))
   root_off_seen  <= ~root_open & ~root_on_sync
   root_closed     = root_off_seen & ~root_open & ~root_on_sync

   root_cancel    <= ~root_open_next & (root_cancel | (root_open & ~root_on_sync))
   open_cancel    <= ~seq_open_next & (open_cancel | (seq_open & ~data_open_sync))

   data_open_sync  = u_hs_open_sync Q | u_data_open_sync Q
   u_root_sync D   = root_open & gate_rst_n
   u_root_sync RN  = ~((fault | forced_close | root_cancel) & ~test_mode)
   u_open_sync RN  = gate_rst_n & ~(open_cancel & ~test_mode)

   stop_waiting    = ~seq_open & (state != UP) & (data_open_sync | root_on_sync | root_open)
                     & ~forced_close
   forced_close   <= 1 after 64 hclk edges of stop_waiting in a row

root_open rises at the hclk edge that enters UP, and the first sw_clk edge is
the third or fourth dsp_clk edge after it, well before the clamps open and the
SW reset ends in ON. After a fault it rises only once fault_sync shows 0, at
the third hclk edge after the one that enters UP, and UP waits for the same
before it goes to ON or DOWN.
After ON the request stays 1 as long as the stream stop is open. It falls
only when the stream stop has confirmed (data_open_sync at 0) or timed out
(forced_close), never on the state alone, so a power-down or hresetn never
stops sw_clk while a handshake can still move. The request is a four-phase
handshake. Once raised, it is also held until root_on_sync has shown 1
(root_acked), so that a gate that has not opened yet is never taken for one
that has closed again. A POWER.ON written with 1 and then with 0 at once
therefore holds DOWN until the gate has opened and closed, or until the stop
timeout.

When ON is left with data_open_sync at 0, the edge that leaves ON and the
next two also hold the request (open_check). data_open_sync then shows a
sample taken at the first hclk edge after ON was left before the request can
fall, and DOWN cannot be left before the fourth edge. A clamp that the
dsp_clk side opened as ON was left is seen in that sample and holds the
request through stop_pending, with the stop timeout counting. DOWN is
therefore left only once the stream stop is seen ended in a sample taken
after ON was left, or at the stop timeout, and root_open cannot rise again
after it. With both clocks running and dsp_rst_n asserted, a power-down
drops pwr_req at the fifth hclk edge after the end of the POWER write's data
phase in simulation.

The sequencer waits for the gate in DOWN and in WAIT_OFF, as given in the
following table, so SW takes no clock edge in OFF.

==========  ==================================================================  ==========
From        Condition                                                           To
==========  ==================================================================  ==========
DOWN        fault_sync = 0, and (root_open = 0, data_open_sync = 0 and          WAIT_OFF
            root_on_sync = 0) or forced_close
WAIT_OFF    pwr_good seen at 0, and root_closed or forced_close                 OFF
==========  ==================================================================  ==========

root_closed needs root_open and root_on_sync at 0 on two hclk edges in a row.

A dsp_rst_n clears root_enable_dsp and data_open under requests that stay
raised, and its release lets both requests enter their synchronizers again
without the hclk side. A request that the sequencer withdraws while its
answer is not seen may therefore still be on its way, and with dsp_clk
stopped it can wait there for any length. root_cancel and open_cancel clear
such a request from its synchronizer at the edge that withdraws it, so it
can never open the root gate or the clamps later, at any dsp_clk period and
any stop. An answered request is withdrawn through the synchronizer as
before. root_open falls with root_on_sync at 0 only on the way to OFF or
FAULT, and VDD_SW goes off after it. On the way to OFF it falls only once the
clamps are seen closed in a sample taken after ON was left, and no clamp can
open after that, so root_cancel never closes the gate under open clamps.

The steps of a power-down in release 3.0 are given in the following table,
with both clocks running.

===============================================  =================================
Step                                             Time
===============================================  =================================
DOWN to handshakes at 0                          3 or 4 dsp_clk edges, data clamps
                                                 and SW reset one edge later
data clamps closed to root_open at 0             3 or 4 hclk edges
root_open at 0 to root_enable_dsp at 0, the      2 or 3 aon_dsp_clk edges
last sw_clk edge
root_enable_dsp at 0 to WAIT_OFF, pwr_req falls  3 or 4 hclk edges
===============================================  =================================

In simulation every synchronizer takes two samples and root_enable_dsp falls
before the next hclk edge, so pwr_req falls at the sixth hclk edge after the
data clamps close, which is 160.0 ns after the end of the POWER write's data
phase. The testbench measures this at each of eight dsp_clk phases (release
2.1: the third edge, 100.0 ns). In silicon each of the three synchronizers on
the path can take one sample more, and the enable's fall can pass an hclk edge
by the delay of the branch, so the time is 6 to 9 hclk edges.

The stop timeout counts outside UP and ON while the stream stop is pending,
the request is held or the gate is still seen open. A dsp_clk that stops
anywhere in the stream stop or in the gate's handshake therefore still ends in
WAIT_OFF with pwr_req at 0, 64 to 72 hclk cycles after the event, and the
timeout then closes the gate without a dsp_clk edge. forced_close stays 1
until a power-up request leaves OFF, so the request cannot rise again on the
stale data_open_sync of a stop that timed out.

A supply fault and the stop timeout clear ``u_root_sync`` asynchronously, so
they close the gate at once, with no dsp_clk edge, and VDD_SW goes off after
both. The latch of the gate cell lets a high phase that has started finish. A
clear that falls within the latch's setup time before a rising edge can still
give one short pulse on sw_clk. The fault asserts the SW reset at the same
moment. The timeout normally fires with dsp_clk stopped. If dsp_clk runs again
just before the count ends, the timeout can fire with the clock running, but
it closes the clamps and resets SW at the same moment too, and SW is powered
off after it, so the pulse is harmless. root_open itself falls two or three
hclk edges after the fault, through fault_sync.

dsp_rst_n closes the gate synchronously. It clears gate_rst_n at once, so
u_root_sync's D falls, and root_enable_dsp falls at the second aon_dsp_clk
edge after dsp_rst_n is asserted, or the third where the first stage samples
late. The gate passes no edge after that. SW is in reset from the assertion
on, and the registers that drive the macro enables are cleared at once, so no
clock pulse is cut short at a selected SRAM. This matters because dsp_rst_n
does not clear TW_LOADED, and the tables must keep their contents. After the release gate_rst_n rises at the second edge,
the request passes u_root_sync in two more, and the first sw_clk edge is the
fifth, the edge at which the stream stop opens. The SW reset synchronizer
therefore has its clock when the stop opens, and SW leaves reset at the
seventh edge. The RTL assertion ``sw_clock_handshake`` fails when the
handshake clamps are open on an aon_dsp_clk edge while root_enable_dsp is 0,
because a gate that closed one edge before the stream stop would drop the
last handshake edge in SW, which the ports do not show.

hresetn sets root_open and data_open_sync to 1 and root_acked and
root_on_sync to 0, so the request after hresetn is raised and not yet
answered. The stream stop that hresetn starts in mid-traffic completes with
SW's clock running, and the request falls only once the stop has confirmed
and root_on_sync has shown 1, or at the stop timeout. The gate then closes as
on a power-down. If SW was already off, the request opens the gate for a few
cycles into SW held in reset, which changes nothing. With dsp_clk at its rated
period and dsp_rst_n high, the last sw_clk edge comes about 7 hclk cycles after
hresetn ends, and PSTATE reaches OFF by the tenth hclk edge after hresetn
ends, or after dsp_rst_n ends if that is later. While dsp_clk is stopped or dsp_rst_n is asserted the gate gives
no answer, and the stop timeout ends the request and clears u_root_sync 64 to
72 hclk cycles after hresetn, so a request that waits in u_root_sync never
reaches the gate later. If the load switch cuts VDD_SW during that stop, the
fault flop closes the gate at once (section 7.2).

Under test_mode the gate is forced open, and the clear of u_root_sync and
the stream stop's reset ignore the fault flop and the stop timeout, so every
SW register shifts and captures.

Every input of the enable is an AON register, an AON synchronizer or
test_mode, so no gate enable depends on a SW net. With test_mode at 0, sw_clk
has no rising edge while PSTATE is OFF or FAULT, and none while PSTATE is
WAIT_OFF once root_closed is 1. The stop that hresetn starts is the one case
in which sw_clk runs in WAIT_OFF. The rule holds for a dsp_rst_n released at
any time in ON and a dsp_clk that stops at any point after it. The RTL
assertion ``sw_clock_stopped`` on sw_clk in ``sfft_aon`` checks this rule in
every bench run.

Spare gates
-----------

Every spare flop of release 3.0 sits behind a clock gate of its own cluster,
whose enable comes from a tie pair, low in the base, as the revision field
does. The clusters and their gates are given in the following table.

================================  =====  ===========  =====================  ===============
Cluster                           Count  Gate clock   Flops behind the gate  Flop reset
================================  =====  ===========  =====================  ===============
u_sw.g_spare[k].u_spare           54     sw_clk       3 on dsp_clk           SW reset
u_aon.g_spare[k].u_spare          13     hclk         2 on hclk              hresetn
u_aon.g_dsp_spare[j].u_spare      2      aon_dsp_clk  13 on dsp_clk          gate_rst_n
================================  =====  ===========  =====================  ===============

The gate of each cluster is its ``u_gate``. Its enable is driven by the low
tie ``u_gate_tie_lo`` (sg13g2_tielo, L_LO), and the high tie
``u_gate_tie_hi`` (sg13g2_tiehi) stands beside it with L_HI open. A metal
change that uses a spare flop moves the enable to the high tie, or to a
functional enable, on Metal2. Both ties are fixed, dont_touch and out of tie
sharing, as the revision ties are (section 9.4). Scan shift clocks every spare
flop through the gate's test enable, so the spares stay on their chains, and in
scan capture and in function they hold.

The AON clusters have no dsp_clk flops in release 3.0. Their 26 flops of
release 2.0 form the two groups ``u_aon.g_dsp_spare[0]`` and
``u_aon.g_dsp_spare[1]`` of 13 flops each, sg13g2_dfrbpq_1 and
sg13g2_dfrbpq_2 alternating so that the two groups hold 13 of each, as the
clusters of release 2.0 did. The floorplan places them under the spine beside
the stream stop. Their gates are on the always-clocked branch, and their flops
are reset by the stream stop's own reset (gate_rst_n). A change to the stream
stop or to the root gate's enable can therefore use them while the root gate is
closed. Behind the root gate such a flop would hold 0 while the gate is closed
in OFF, and a gate enable built from it would never open.

Power states
------------

The clocks that run in each power state are given in the following table. The
bus is idle unless stated, and dsp_clk runs at the port unless stated.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - State
     - PSTATE
     - dsp_clk branches running
     - hclk groups running
     - Stopped
   * - VDD_SW off, bus idle
     - OFF
     - the two free gates and aon_dsp_clk (8 flops and 2 closed spare
       gates), and the clock pin of the closed root gate
     - response group (hready is 1)
     - sw_clk, every other hclk group
   * - VDD_SW off, STATUS read every 16 hclk cycles
     - OFF
     - as above
     - response group, address group at each read
     - sw_clk, every other hclk group
   * - VDD_SW off, dsp_clk stopped
     - OFF
     - none
     - response group
     - every dsp_clk branch
   * - SW reset, until sw_ready rises in SW
     - UP, ON
     - aon_dsp_clk, sw_clk and every SW gate but the spare gates
       (reset_flush)
     - sequencer, response, answer and channel groups
     - spare gates
   * - SW powered, transform disabled
     - ON
     - aon_dsp_clk, and sw_clk to the command receiver with its request
       synchronizers, the SW reset synchronizer, the sw_ready counter and
       the slot controller's loaded-octant synchronizer
     - sequencer, response, answer and channel groups, snapshot group at each
       copy and commit
     - every SW unit gate, bank and table port gate, BIST and spare gate
   * - transform running
     - ON
     - as above, each unit gate while its unit runs, each bank port gate
       while its buffer's role uses that port, and each table read gate
       while the table is read
     - as above
     - BIST and spare gates
   * - scan shift
     - any
     - every branch (test_mode forces the root gate, scan_en every gate)
     - every group
     - none

The targets of release 3.0 are given in the following table, at the typical
corner (1.20 V, 25 C). They are the specification's targets for release 3.0,
and the figures measured on the 3.0 layout are given in the record Release
3.0 power and sign-off.
The first four are measured as in the project's shelf power record (Shelf and
idle power of releases 1.0 and 1.1, section 1), by simulation of the final
netlist, with the layout's parasitics and with every SW cell counted as zero
while VDD_SW is off. The peak is sign-off's power over the workload's overlap
window. The 2.1 figures are those of its layout (run R2).

=========================================  ==========  ==========================
State                                      2.1         3.0 target
=========================================  ==========  ==========================
VDD_SW off, bus idle, dsp_clk running      1.82 mW     at most 0.50 mW
VDD_SW off, STATUS read every 16 hclk      1.82 mW     at most 0.55 mW
cycles
VDD_SW off, dsp_clk stopped                1.12 mW     reported
SW powered, transform disabled, clocks     18.05 mW    at most 6.0 mW
running
peak window, sign-off power                180.8 mW    at most 179.0 mW
=========================================  ==========  ==========================

The baseline of release 2.1 (B1: baseline power of release 2.1, section 4)
splits its 1.82 mW with VDD_SW off into 0.56 mW in the 42 cells of the dsp_clk
tree in the AON strip, 0.15 mW in the 32 AON flops on dsp_clk, 0.48 mW in the
hclk tree and 0.64 mW in the 295 hclk flops, at about 4.6 uW for a dsp_clk
flop and 2.2 uW for an hclk flop. Release 3.0 keeps only the parts given in the
following table running in the first state (*estimate*).

==============================================================  =============
Part still clocked with VDD_SW off and the bus idle             Power (typ)
==============================================================  =============
dsp_clk: the two free gates, the root gate's clock pin, the     0.08 mW
balanced always-clocked branch and its 8 flops
hclk: tree from the port to about 20 gates along the strip      0.15 to 0.25 mW
hclk: gate cells, at most 1.6 uW each                           0.04 mW
hclk: response group, 12 flops                                  0.03 mW
leakage                                                         below 0.001 mW
total                                                           0.30 to 0.40 mW
==============================================================  =============

The hclk trunk must still reach the spare gates at both ends of the strip, and
the always-clocked branch must be as deep as the gated tree, so these two parts
leave a margin of 0.1 to 0.2 mW under 0.50 mW. A STATUS read every 16 cycles
clocks the 16 flops of the address group once and moves hrdata, which adds
about 0.01 mW. With dsp_clk stopped the hclk part alone remains, about 0.25 to
0.30 mW.

With SW powered and the engine disabled, the 2.1 layout draws 16.2 mW on
VDD_SW, of which 7.1 mW is the dsp_clk tree with the SRAM clock lag cells and
9.1 mW is flops. The banks, tables, address generator, slot controller,
crossbar, BIST and SW spares (8.2 mW of those flops) stop in release 3.0. The
command receiver (0.83 mW), the few flops of the SW reset synchronizer, the
sw_ready counter and the loaded-octant synchronizer, the gate cells (about
0.15 mW), the gated tree above the gates (1.5 to 2.5 mW) and the AON strip
with its groups in ON (about 0.8 mW) remain, about 3.5 to 4.5 mW in all
(*estimate*). After each SW reset every SW gate runs for the reset and eight
edges more, which is too short to count in this state.

In the peak window of release 2.1 the SW spares draw 0.76 mW, the AON spares
0.18 mW and the idle BIST 0.27 mW, and the AON registers outside the
sequencer, response, channel and answer groups about 0.3 mW, so gating them
recovers about 1.2 to 1.5 mW. The port gates of the banks and tables stop
the flops that the window of release 2.1 clocks without use: the read capture
registers of the four banks being filled (0.64 mW), the write registers of
the four banks being drained (0.84 mW), the octant load registers of the
three tables (0.60 mW) and, in the split pass, the capture register of table
1 (0.15 mW), 2.2 mW in all before their clock tree and the idle macro clock
pins, taken from the instance power of that window. Less about 0.3 mW for the
new gate cells and flops, about 3.1 to 3.4 mW is recovered against the 1.8 mW
that the target needs (*estimate*). The product array of the multiplier of
y2, which holds still in the split pass, is not counted.

Budgets
=======

The main budgets are given in the following table.

==============================================  ================================
Budget                                          Figure
==============================================  ================================
dsp_clk and hclk uncertainty                    0.28 ns setup, 0.05 ns hold
on-chip variation                               5% early and late
stream port delays, input and output            3.8 ns of 9.435 ns
time left to a stream output after uncertainty  5.35 ns, of which clamp and
                                                output buffer about 0.6 ns
AHB and power port delays                       10 ns of 20 ns
bank read to result write                       12 cycles planned (13 for
                                                same-bank split pairs), 13 at
                                                most
one real transform with turnaround              about 7,270 cycles planned,
                                                7,400 at most
SRAM clock advance over its registers           at least 0.7 ns slow,
                                                0.3 ns fast
static IR drop on each VDD                      2% at 1.25 times peak power,
                                                1.6% at peak power
cells                                           about 32,000 instances
==============================================  ================================

Peak power is estimated at 150 to 200 mW (*estimate*), mostly SRAM access at
about 48 pJ a read and 59 pJ a write at the typical corner. The peak is the
part of a slot in which fill, drain and transform all run, with 19 SRAM
accesses a cycle against 11 once the bursts end. Static IR drop scales with
current, so 2% at 1.25 times the peak is 1.6% at the peak itself, which is
19.2 mV of 1.2 V. Power and IR drop are taken over that overlap window alone,
which the workload marks with ``FIGURE peak_start_ns`` and
``FIGURE peak_end_ns``, because the average over the whole slot is 1.24 to 1.35
times lower than the peak.

Sizing parameter
================

PRODUCT_W (P) sets the kept columns of the multipliers, the aligner, the adders
of the butterfly and their registers, and it moves the cell count more than any
other choice. Its legal range is 14 to 18. After the first synthesis it is set
to the value within that range whose cell count comes nearest 32,000
instances. The trial synthesis at 14, 16 and 18 gave 53,136, 55,763 and
58,689 instances, so P is 14, and the block stays about 21,000 instances above
the planned size. The widths that follow from P are given in the following
table.

====  ======  ===========  ==============  ================  ==================
P     Guard   Aligned      Radix-4 result  Normalize input   Status
====  ======  ===========  ==============  ================  ==================
14    0       13 bits      15 bits         16 bits           *chosen*
15    1       14 bits      16 bits         17 bits
16    2       15 bits      17 bits         18 bits
17    3       16 bits      18 bits         19 bits
18    4       17 bits      19 bits         20 bits
====  ======  ===========  ==============  ================  ==================

Test
====

The block has full scan in 16 chains, each within one domain and on one
clock, and release 3.1 adds the stuck-at patterns that test it, with test
logic where the patterns need it. The memory BIST (section 8) tests the
macros themselves. The patterns are a hand-off view in STIL (IEEE 1450), and
the integration notes give the chain lengths, pattern count and tester time
of the release handed off.

Protocol
--------

test_mode is 1 for the whole test and both supplies are on. dsp_clk and hclk
run at 40 ns (25 MHz) in shift and in capture. dsp_rst_n and hresetn are 1
except in a reset pattern. Every tester cycle has the waveform given in the
following table, with times from the start of the 40 ns cycle.

===========================  ==================================================
Signal                       Waveform
===========================  ==================================================
dsp_clk, hclk                low, a pulse from 30 ns to 35 ns where the cycle
                             pulses the clock
test_mode, scan_en, resets,  set at 0 ns
scan_in, primary inputs
scan_out, primary outputs    strobed at 25 ns, before the cycle's clock pulse
===========================  ==================================================

The clocks rest low, which the latch-based clock gates need, so a gate's
enable settles while its latch is open. The steps of a capture pattern are
given in the following table.

====  =======  ================================================================
Step  scan_en  Action
====  =======  ================================================================
1     1        load every chain, both clocks pulsing, one bit a cycle, with the
               primary inputs at 0 and the outputs not strobed
2     0        apply the primary inputs
3     0        strobe the primary outputs and every scan_out, in the same cycle
               as step 4
4     0        one capture pulse of dsp_clk or of hclk
5     1        unload every chain, overlapped with the next load
====  =======  ================================================================

A capture pulses one clock only. The capture mode of the constraints takes
no hold check between dsp_clk and hclk, and a pulse of both could race on
the crossings, so the flops of the other clock hold their loaded values.
scan_out is strobed in capture, so that a data clamp on the scan_out path
that fails to close is seen.

A reset pattern loads the chains, stops both clocks, holds dsp_rst_n or
hresetn low for two cycles (80 ns, longer than the minimum lengths of
section 6.3) and high again for one, and strobes no output before the
unload. Under test_mode each reset synchronizer passes its port straight to
the flops (section 6.3), so a reset pattern tests the reset pins and trees.
A flop whose reset pin is low is cleared, in a reset pattern and in any
other.

The first pattern is the chain test. It shifts 0011 repeated into every
chain, 0 first, for twice the longest chain and four more cycles (970 cycles
with chains of 483), and compares every scan_out bit from the cycle in
which the chain test's own values reach scan_out. Chains shorter than the
longest are shifted for the same cycles.

Capture rules
-------------

A flop captures its D (or its scan input, where its test enable is stuck) at
the capture pulse only when every clock gate on its clock path is enabled.
scan_en is the test enable of every gate and is 0 in capture, so a gate is
enabled when its functional enable is 1 in that pattern, and its flops hold
their loaded values otherwise. test_mode forces the root gate open. The gates
of the spare flops have their enables tied low, so the spare flops hold in
every capture. A reset pin is never an observed point. An unload bit is
masked where its value cannot be known: a read capture register that
captures in that pattern, and any flop that captures an unknown from one.
The following rules apply to the macros.

* The macros are black boxes. Their outputs are unknown at the capture pulse,
  so the read capture registers beside each macro unload unknown bits, which
  the patterns mask, and the faults at those registers' D pins cannot be
  tested by scan.
* The macro input pins observe nothing by themselves. Every input pin that a
  tie does not drive, other than the clock pins, feeds an observation tree
  (section 13.4).
* While test_mode is 1, every MEN and BIST_MEN pin is held at 0 by a gate in
  front of the pin, so that no macro is selected in shift or in capture and
  BIST_EN never changes beside an active enable (section 8). A pattern's
  scan-loaded BIST state may move BIST_EN at the capture pulse or at the last
  shift edge, which is harmless only because no enable is 1.
* Nothing is added on the path from a macro's outputs to its read capture
  registers, because the read takes about 80% of the period at the slow
  corner (section 10).

Fault model
-----------

The fault list holds a stuck-at 0 and a stuck-at 1 at every input and output
pin of every logic cell of the final netlist, fanout branches included. Ties,
clock gates, flops, hold buffers and the test logic hold faults. Fill, decap,
tap and antenna cells and the macro pins hold none. Each fault falls into one
of the classes given in the following table, and every report gives the
uncollapsed and the collapsed counts of each.

=====  ==================  =====================================================
Class  Name                Meaning
=====  ==================  =====================================================
DT     detected            a known output or unload bit differs in some pattern
DB     detected by BIST    detected only by a memory BIST run with the fault
                           forced, given apart from the scan figure
AU     ATPG-untestable     the pattern search shows that no pattern of this
                           protocol detects it
UD     undetected          neither detected nor shown untestable, including a
                           difference that reaches an output only as unknown
TI     tied                the net of a tie cell, stuck at the tie's own value
UU     unused              on a cell whose outputs drive no load, or with no
                           path to a flop, an output port or a macro pin
BL     blocked             untestable because of tie-cell constants alone
=====  ==================  =====================================================

TI and BL come from tie cells alone. A fault that only test_mode, scan_en at
0 in capture, an unpulsed clock or a black-box macro makes untestable is AU,
and it counts against the coverage. The figures are computed as follows.

* Test coverage is DT divided by all faults less TI, UU, BL and those proven
  redundant. No fault is claimed redundant.
* Fault coverage is DT divided by all faults.
* A fault counts as detected by the chain test when, in a shift cycle from
  the chain test's values, it changes the next state of some flop or a
  scan_out value. The rest of that flop's chain shifts the wrong bit out to
  scan_out. The other faults that can act in a shift cycle are then graded
  by a serial three-valued simulation of the chain test from an all-X start
  and of the loads, captures and unloads of the first patterns, compared at
  every known strobe. Such a fault is detected in the chain test, or in the
  pattern whose capture or unload first shows a known difference, and one
  that changes a shift cycle without being detected is UD, not AU. The
  sample check below grades the faults credited to the chain test by a
  serial chain test from a random start, because a fault that feeds back
  through its own chain can, in principle, hide.

The figures come from the project's own pin-level, three-valued fault
simulation of the final netlist with the capture rules above. It also
generates the patterns, by random patterns and a deterministic search on the
capture model, because the registry's pattern generator cannot be built on
this machine (Tools, section 4). Before a figure is taken, the netlist
testbench must give the same values as the fault simulation's good machine
on every pattern, and the same verdict on a random sample of at least 300
faults forced in the netlist, at least 100 of them credited to the chain
test, 100 to a capture and 100 not detected. A fault credited to the serial
load or unload of pattern k is checked by the chain test and patterns 1 to
k applied through the chains. A fault on an input pin is
injected in a copy of the netlist on that pin's connection alone, so that it
stays a branch fault.

Patterns are delivered as a STIL view written from the final netlist. The
netlist testbench reads that view back, applies every pattern by loading
each flop through its scan input in one shift cycle, and a seeded sample of
at least 32 patterns serially through the chains, and compares every
unmasked bit. The coverage target, the pattern count, the tester time and
the test power of the release are given in the integration notes.

Test points
-----------

Release 3.1 adds the test logic given in the following table. With test_mode
at 0 and scan_en at 0 every output and macro pin behaves as in release 3.0,
which equivalence with release 3.0 and the locked testbench show.

=================================  ============================================================
Test point                         Function
=================================  ============================================================
macro enable gates                 MEN and BIST_MEN of each port held at 0 while test_mode or
                                   scan_en is 1, with the functional selects in the trees
observation trees                  every untied macro input pin feeds an XOR tree of about
                                   eight inputs, and each tree feeds one observation flop
observation gates                  one clock gate for each wrapper's observation flops, whose
                                   functional enable is test_mode, so that they never toggle
                                   in function
clamp test bits                    two scan-loaded bits, one on aon_dsp_clk for the handshake
                                   and data clamps and one on hclk for the status clamps; at
                                   0 a bit lets its clamps follow their functional enable in a
                                   capture, so a pattern can close them, while scan_en keeps
                                   every clamp open in shift
masked terms                       the AON terms that test_mode masks (close request, supply
                                   request, sequencer activity) feed one observation flop on
                                   hclk
=================================  ============================================================

An XOR tree passes a change of any single input to its flop whatever the
other inputs are, so no input needs a set value. A fault that changes an
even number of inputs of one tree cancels, so pins that share a driver are
dealt to different trees. The XOR cells read functional nets, so they
switch in function, and their power is part of sign-off's power figure. No tree input depends on a
macro output in the same cycle, since an unknown input would mask the whole
tree. In the layout each tap is moved onto the macro pin's own net after hold
repair, so that the hold buffers in front of the macros are observed too.

Not in this release
-------------------

Transition-delay (at-speed) faults are not tested, since capture runs at
25 MHz. Test compression and IDDQ are not done.

Sorata-FFT-2K
=============

Design
------

Sorata-FFT-2K is a derivative part for line cards that run only the
2048-point profiles. It has the function of release 3.1 restricted to that
profile, on twelve two-port and three single-port SRAMs of 512 words, in an
outline of its own. Its clocks, ports, port names, pin order, register map
and stream protocol are those of release 3.1, so one neighbor and one
firmware driver serve both parts. It is implemented flat as the level
``sorata_fft_2k`` with the top module ``sorata_fft_2k``, and its first
release is 1.0. Sections 1 to 13 hold for the 2K part except where this
section states otherwise. The full part and its releases are not changed by
it.

Clock gating (section 10), the spare cells and revision ties of release 2.0
and the test logic of section 13 carry over. The spare clusters follow the
rule of section 9.4 over the regions of the 2K floorplan, and the
observation trees take the pins of the new macros, which have one address
pin fewer on each address bus.

Function
--------

Each slot holds one 4096-point real transform in the 2048-point profile of
section 3: a radix-2 pass of stride 1,024, five radix-4 passes of stride 256,
64, 16, 4 and 1, and the split pass, in the order of section 3.2. Every frame
is 512 beats on every stream. The arithmetic, the pipeline, the 13-cycle
bound from bank read to result write, the slot rotation, the resets and the
power sequencing are those of sections 2 to 7.

The length of a slot follows from the pass table of section 3.4 and the
pipeline of section 4, as given in the following table. The two cycles of
launch and end are those that the workload of release 3.1 measured (7,260
cycles against 7,258 from start to done).

==============================================  ===================
Item                                            Cycles
==============================================  ===================
radix-2 pass                                    512
radix-4 passes, 5 x 512                         2,560
split pass                                      513
turnaround, 6 x 12 cycles between passes        72
start latency and last write                    17
start to done                                   3,674
launch and end of the slot                      2
slot, the workload's transform_cycles           3,676 (*planned*)
==============================================  ===================

The workload's ``FIGURE transform_cycles`` must not exceed 3,700. The
neighbor's duty is that of section 5.3 for the 2048-point profile.

Equivalence with release 3.1
----------------------------

With the same octant, the same input streams and the same bus commands, the
2K part gives every output beat with the same data on the same dsp_clk cycle
as release 3.1 running the 2048-point profile (CTRL.PROFILE written with 1
before the first fill), and every register read returns the same value
except ID and CTRL. Both RTL trees define the same package and module names,
so the check is made by two simulations of one stimulus whose traces are
compared: every output beat with its cycle, and every register read with its
response. This holds for every stimulus without a BIST start, because a
BIST run of the 2K part ends earlier (section 14.7) and moves the status and
the slots that follow it. Equivalence of the 2K RTL with its netlists is
checked as for the full part.

Memories
--------

The macros of the 2K part are given in the following table.

======  ===================================  =====  ===================  ==========
Role    Macro                                Count  Size                 Area
======  ===================================  =====  ===================  ==========
bank    ``RM_IHPSG13_2P_512x32_c2_bm_bist``  12     685.49 x 219.77 um   0.1507 mm2
table   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  3      416.64 x 191.34 um   0.0797 mm2
all                                          15                          2.047 mm2
======  ===================================  =====  ===================  ==========

A buffer holds one transform of 2,048 words in four banks of 512. The bank
mapping is the 2048-point rule of section 3.1. Word a (11 bits) lies in bank
(sum of the five base-4 digits of a[9:0] + 2 a[10]) mod 4, at the 9-bit bank
address a[10:2]. The schedule is therefore the full part's 2048-point
schedule, which the model's schedule check proves conflict-free in every
pass, fill and drain and within the 13-cycle bound.

Twiddle tables
--------------

Every twiddle index of the 2048-point profile is even. The radix-2 pass uses
u = 4j, the radix-4 passes use multiples of 8, and the split pass uses
u = 2k + 2048. The fold of section 2.6 then gives an even angle v, and the
table word t = v - 1 that it reads is odd. A 2K table holds the 512 odd words
of the octant of section 2.5, word t at table address t[9:1], which is the
fold's word index without its lowest bit. For example, u = 4 gives v = 4,
word 3 and table address 1. The fold itself is unchanged.

The twiddle window keeps the addresses and rules of release 3.1 (word t at
0x1000 + 4t for t = 0 to 1023), so the full part's driver loads the 2K part
with the same 1,024 words. Every write passes the checks and the command
channel of release 3.1 (Sorata-FFT Interface, section 4). SW stores an
accepted odd word t at address t[9:1] of all three tables and drops an
accepted even word, which changes no table. A write while CTRL.ENABLE or
STATUS.RUNNING is 1 ends with ERROR on every word, and SW refuses a TWIDDLE
command on every word by the rules of section 6.2. Even words therefore
answer on the bus and in STATUS exactly as in release 3.1. The interface
gives the outcome of each kind of write (Sorata-FFT Interface, section 5.3).

Registers
---------

CTRL.PROFILE reads 1 and ignores writes, so CTRL reads 0x2 after hresetn.
The ID reads 0x5F0F1002 in release 1.0. Bits [7:0] of the ID name the part
(0x01 the full part, 0x02 the 2K part), and bits [15:8] hold the revision on
tie pairs as from release 2.0. Firmware tells the parts apart by the ID
alone (Sorata-FFT Interface, section 5.2).

Memory BIST
-----------

The memory BIST runs the March C- test of section 8 over the 512 words of
every macro, with the same background, broadcast control and fail map. From
the edge at which the controller takes the start to the edge at which
BIST_DONE rises, a run over N words takes 10N + 11 dsp_clk cycles. These are
3 cycles of entry while BIST_EN rises, 10N march cycles, 4 cycles until the
last compare has landed and 4 while BIST_EN and its guard fall. The
controller of release 3.1 takes 10,251 cycles (96.7 us) for N = 1,024, and
the 2K part takes 5,131 cycles (48.4 us) for N = 512.

Floorplan
---------

The outline follows from 52% utilization at an aspect ratio of 1.6, with the
long edge south, and from the site and row rounding and the margins of the
floorplan script (section 9.1). The derivation is given in the following
table. The cell area runs from the estimate of 56,000 instances at 18.1 um2
each, which is release 3.1's placed area for each synthesized instance
(1.035 mm2 for 57,328), up to release 3.1's placed area itself.

=============================================  ==========================================
Item                                           Value
=============================================  ==========================================
12 banks and 3 tables                          2.047 mm2
standard cells after scan and repair           1.014 to 1.035 mm2 (*estimate*)
core area, (2.047 + cells) / 0.52              5.886 to 5.927 mm2 (*estimate*)
core at 1.6:1 on the site and row grid         3,069.1 x 1,920.2 to 3,079.7 x 1,927.8 um
                                               (*estimate*)
margin, 21 sites east and west, 3 rows north   10.08 um and 11.34 um
and south
die                                            3,089.3 x 1,942.9 um (6.002 mm2) to
                                               3,099.8 x 1,950.5 um (6.046 mm2)
                                               (*estimate*), at most 6.1 mm2
=============================================  ==========================================

Two columns of banks in each wing, as in the full part, would leave a spine
of 3,069.1 - 4 x 685.49 - 4 x 20 = 247 um, too narrow for the datapath and
the rib wires. The banks therefore stand in two flanks, one bank wide, at the
west and east edges, with the logic field between them. Each flank holds
three pairs of banks whose pin edges face a horizontal channel, and each
channel opens onto the field, so no wire crosses a macro. The placement is
given in the following table, from north to south.

===  ==================  ==================  ======================================
Row  West flank          East flank          Orientation
===  ==================  ==================  ======================================
5    buffer 2, bank 0    buffer 2, bank 2    R0, pins south into channel 2
4    buffer 2, bank 1    buffer 2, bank 3    MX, pins north into channel 2
3    buffer 1, bank 0    buffer 1, bank 2    R0, pins south into channel 1
2    buffer 1, bank 1    buffer 1, bank 3    MX, pins north into channel 1
1    buffer 0, bank 0    buffer 0, bank 2    R0, pins south into channel 0
0    buffer 0, bank 1    buffer 0, bank 3    MX, pins north into channel 0
===  ==================  ==================  ======================================

Every buffer reaches the field equally from both sides, so its fill and
drain do too. The three twiddle tables stand in a row at the north of the
field, R0 with their pins down, beside the multipliers and the butterfly.
The stream converters sit at the south of the field over the pin band, and
the crossbar and the address generator in its middle. Each read capture
register stands at its own DOUT pin, and no repair cell is placed on those
nets. Supply taps, grids and layers follow section 9.5.

The main sizes are given in the following table, at the smaller core of the
estimate. The channels are sized first, and the outline grows only as far
as the die limit allows.

===============================================  ==========================================
Size                                             Value
===============================================  ==========================================
keep-out in front of a pin edge                  40 um
gap beside every other macro edge                20 um
AON strip                                        16 rows of 3.78 um (60.5 um), the whole
                                                 south edge
field, 3,069.1 - 2 x 685.49 - 2 x 20             1,658 um (*estimate*)
three pairs, 6 x 219.77                          1,318.6 um
channels and the routing gap above the strip,    481.1 um (*estimate*)
1,920.2 - 60.5 - 1,318.6 - 3 x 20
each channel                                     about 140 um (*planned*)
rows in a channel, between the two keep-outs     about 60 um (*planned*)
routing gap between the strip and the lowest     about 60 um (*planned*)
banks
tables in their row, 3 x 416.64 + 2 x 20         1,290 um
===============================================  ==========================================

The pin band keeps the full part's order and pitch of 2.88 um, because a
closer pitch overflowed the strip's vertical tracks (section 9.3). Its 648
pins take 647 x 2.88 = 1,863.4 um, centred on the die, which is 205 um more
than the field. About 103 um of band at each end, or about 36 pins, therefore
lies under the gap and the lowest bank of each flank (*estimate*), and the
routing gap above the strip carries their wires to the field. The height of
each channel and the width of each corridor are set from a count of its
wires and cells at the trial floorplan, and the congestion map and the
layout picture of the first placement judge the floorplan before the flow
goes on.

Targets
-------

Every target of the requirements holds for the 2K part at its own sizes,
with SIGNOFF PASS of its own sign-off configuration. The main targets are
given in the following table beside the figures of release 3.1 in run
R12, which come from its sign-off and records. The 2K figures measured on
its layout are given in its run records.

=============================  ===============================  ==================  ====================
Item                           2K target                        2K plan             Release 3.1
=============================  ===============================  ==================  ====================
dsp_clk, hclk, shift and       105.984, 50 and 25 MHz, with                         the same
capture                        the budgets of section 11
slot (transform_cycles)        at most 3,700 cycles             3,676 (*planned*)   7,260
die                            at most 6.1 mm2                  6.00 to 6.05 mm2    8.89 mm2
                                                                (*estimate*)
cells after synthesis          under 64,000                     about 56,000        57,357
                                                                (*estimate*)
static IR drop, each rail      at most 1.6% at the peak                             0.92% VDD_SW,
                               window's power                                       0.05% VDD_AON,
                                                                                    1.05% VSS
peak window power              at most 179.0 mW                                     172.92 mW
energy per symbol              reported                         at most 12.5 uJ     23.7 uJ
shelf, idle and disabled at    at most 0.50, 0.55 and 6.0 mW,                       0.389, 0.397 and
typ                            dsp_clk stopped reported                             4.211 mW, 0.281 mW
stuck-at test coverage, scan   at least 98.0% of the final                          98.37%
alone                          netlist
SRAM clock advance             at least 0.7 ns slow and                             0.941 and 0.423 ns
                               0.3 ns fast
=============================  ===============================  ==================  ====================

The limit of 1.6% is 2% at 1.25 times the peak power (section 11). The
peak window is the overlap of fill, drain and transform in the 2K workload,
marked by its ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` lines, and
its power is reported beside release 3.1's. A slot takes about half the
cycles of the full part's, so energy per symbol is reported as well. It is
the peak window's power times the length of the symbol's two slots,
2 x transform_cycles x 9.435 ns, which bounds it from above because fill and
drain end before the transform. For release 3.1 that is 172.92 mW over
137.0 us, and for the 2K part the limits give at most 179.0 mW over 69.8 us.
The shelf, idle and disabled figures are measured by the shelf-power method
on the final layout, as for release 3.0 (section 10.5). The cell estimate is
release 3.1's logic with one bank and table address bit fewer, without the
4096-point sequencing, and with its observation trees over fewer macro pins.

The SRAM clock advance keeps the full part's limits, because the macros'
input timing that sets it is unchanged. The kit's Liberty views of both
macro kinds give the figures in the following table, taken over every slew
and load of their tables.

===========================================  ===============  ===============  ===============
Figure                                       Slow             Typical          Fast
===========================================  ===============  ===============  ===============
largest difference of setup or hold between  3.9 ps           6.3 ps           0.2 ps
512 and 1024 words, any input pin
read, clock to DOUT, 1024 words              7.14 to 7.71 ns  4.27 to 4.63 ns  2.63 to 2.84 ns
read, clock to DOUT, 512 words               6.27 to 6.86 ns  3.75 to 4.10 ns  2.30 to 2.51 ns
read shortened by                            0.85 to 0.88 ns  0.52 to 0.53 ns  0.32 to 0.33 ns
===========================================  ===============  ===============  ===============

The advance covers the macros' input hold against the registers beside them
(section 10), and that hold is the same, so the advance stays at least
0.7 ns at the slow corner and 0.3 ns at the fast corner. The shorter read
only adds setup slack at the read capture registers. The clock report
measures the advance on the 2K layout with the extracted wires.
