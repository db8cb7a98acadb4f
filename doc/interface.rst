====================================
Chitral-ULSW interface and behaviour
====================================

Chitral-ULSW takes frames and configuration from the MAC on a 64-bit link,
holds up to eight frames in a replay buffer, and plays them out through two
identical pre-compensation chains, one toward the old satellite and one
toward the new. A cutover moves the frame timeline from one chain to the
other at a programmed sequence number, so that every frame is sent exactly
once. This document states what is seen at the ports and in the registers,
closely enough to verify the block from it. The block plan gives the
structure, clocking and floorplan.

1 Ports
=======

The top level is ``chitral_ulsw``. Every port is listed below. Directions
are seen from the block.

==================  =====  =========  ==========================================
Port                Dir    Clock      Function
==================  =====  =========  ==========================================
clk_dac             in     .          1.125 GHz sample clock from the PHY's PLL
clk_mac             in     .          500 MHz MAC fabric clock, asynchronous
rst_dac_n           in     async      converter side reset, active low
rst_mac_n           in     async      MAC side reset, active low
ing_data[63:0]      in     clk_mac    ingest link word
ing_valid           in     clk_mac    ingest link word valid
ing_ready           out    clk_mac    ingest link ready
sts_data[31:0]      out    clk_mac    status link word
sts_valid           out    clk_mac    status link word valid
sts_ready           in     clk_mac    status link ready
frm_strobe          in     clk_mac    frame strobe, one clk_mac cycle high
tx0_data[23:0]      out    clk_dac    chain 0 sample, I in 23:12, Q in 11:0
tx0_valid           out    clk_dac    chain 0 sample valid
tx1_data[23:0]      out    clk_dac    chain 1 sample, I in 23:12, Q in 11:0
tx1_valid           out    clk_dac    chain 1 sample valid
scan_clk            in     .          100 MHz scan clock from a test pin
test_mode           in     static     1 selects scan_clk for every register
scan_en             in     scan_clk   1 shifts the scan chains
scan_in[15:0]       in     scan_clk   scan chain inputs
scan_out[15:0]      out    scan_clk   scan chain outputs
==================  =====  =========  ==========================================

Both links transfer a word on a rising edge of clk_mac at which valid and
ready are both high. A transmitter may raise valid at any time, and once
raised it holds valid and the word until the transfer. ready may change at
any time. test_mode and scan_en are 0 in functional operation.

2 Ingest link packets
=====================

A packet is one or more 64-bit words on the ingest link. The first word is
the packet header, and bits 63:60 of it give the packet type. The link has
no start or end marker, so the block finds packet boundaries from the headers
and the frame length.

=====  ================  ======  ===============================================
Type   Packet            Words   Contents
=====  ================  ======  ===============================================
0x1    frame             1 + P   frame header, then P payload words
0x2    register write    1       address in 55:48, data in 31:0
0x3    register read     1       address in 55:48
other  unknown           1       dropped with event 0x4
=====  ================  ======  ===============================================

The frame header is stored unchanged as word 0 of the frame in its bank. Its
fields are given in the next table.

=======  ============  =========================================================
Bits     Field         Meaning
=======  ============  =========================================================
63:60    type          0x1
59:50    seq           sequence number, 0 to 1023
49:42    length        payload words P, 1 to 255
41:35    offset        launch offset in clk_qtr cycles after the strobe, 0 to 127
34:33    modulation    0 QPSK, 1 16-QAM, 2 64-QAM, 3 invalid
32:20    symbols       symbol count, 32 to P times the symbols per word
19:0     .             ignored
=======  ============  =========================================================

A frame header with length 0, modulation 3, fewer than 32 symbols, or more
symbols than its payload holds is a bad header. The packet is then taken as
1 + length words, the words are read from the link and discarded, and event
0x3 is sent. A frame is at most 256 words including its header, which is
2 KB.

2.1 Payload and symbol mapping
------------------------------

Symbols are packed from bit 0 upwards in each payload word, and run across
words in order. Symbol i of a frame lies in payload word i / K at bit
position B times (i mod K), where B and K are given below. Bits above
B times K in a word are ignored.

============  ===  ===  =========  ============  ===========
Modulation    B    K    I bits     Q bits        Amplitude A
============  ===  ===  =========  ============  ===========
QPSK          2    32   bit 0      bit 1         724
16-QAM        4    16   bits 1:0   bits 3:2      324
64-QAM        6    10   bits 2:0   bits 5:3      158
============  ===  ===  =========  ============  ===========

Each axis is Gray coded, with the higher bit of each field as its most
significant bit. The level of an axis is given below.

=============  =============================================================
Modulation     Field value and level
=============  =============================================================
QPSK           0: -1, 1: +1
16-QAM         00: -3, 01: -1, 11: +1, 10: +3
64-QAM         000: -7, 001: -5, 011: -3, 010: -1, 110: +1, 111: +3,
               101: +5, 100: +7
=============  =============================================================

The mapper output of an axis is sat12((level * A * gain + 512) >>> 10),
where gain is the chain's 12-bit unsigned gain register (1024 is unity) and
satN clips to the signed N-bit range. The amplitudes give an RMS level of
about 724 per axis at unity gain, 1024 for the complex symbol.

3 Status link words
===================

Every status word has its kind in bits 31:28. A read-back answers each
register read in the order of the requests. An event reports something that
the block did on its own or refused. The block never waits on the status
link. The status FIFO holds 16 words. A word that finds it full is dropped
and counted in the overflow register, and so is a word that finds the merge
queue full
(section 4.1). A read of OVERFLOW whose read-back word enters the merge
queue clears the count. sts_data is 0 while sts_valid is low.

====  =========  ==============================================================
Kind  Word       Contents
====  =========  ==============================================================
0x1   read-back  0 in 27:24, address in 23:16, register value in 15:0
0x2   event      event code in 27:24, detail in 23:16, argument in 15:0
====  =========  ==============================================================

Words that arise in one clk_qtr cycle are sent in the order parser word
(read-back or packet event), strobe result, frame started (0xC) and cutover
done (0x7). The 0x9 of a strobe whose T_s is the T_0 of the frame that it
overruns follows that frame's 0xC and 0x7, one cycle later. The event codes
are given in the next table. The argument is a sequence number in bits 9:0
unless the table says otherwise.

====  ====================  =========  ============================================
Code  Event                 Detail     Argument
====  ====================  =========  ============================================
0x1   frame late            0          seq of the dropped frame
0x2   frame duplicate       chain      seq of the dropped frame
0x3   bad header            0          seq field of the header
0x4   unknown packet        type       bits 15:0 of the header
0x5   arming accepted       chain      N, the new chain in detail
0x6   arming refused        0          N
0x7   cutover done          chain      N, the chain now serving in detail
0x8   strobe without frame  0          0
0x9   strobe overrun        0          seq of the frame already scheduled
0xA   sequence gap          count      first skipped seq, count saturates at 255
0xB   frame aborted         0          seq field of a frame packet cut by a MAC
                                       reset (section 8.2)
0xC   frame started         chain      seq
====  ====================  =========  ============================================

The chain in the detail of 0x2 is the chain that the frame was routed to.

4 Registers
===========

Registers are written by register-write packets and read by register-read
packets. A read returns 16 bits, so the 32-bit frequency registers have a
low and a high read address. A write to a read-only or unknown address is
ignored. An address that the table does not list is unknown, 0x26 to 0xFF
among them, and a read of it returns 0. Values after a converter reset are
given in the table.

=======  ===============  ======  =====  ========  ===============================
Address  Register         Access  Bits   Reset     Meaning
=======  ===============  ======  =====  ========  ===============================
0x00     CH0_FREQ         RW      32     0         NCO frequency word, chain 0
0x01     CH0_FREQ_HIGH    R       16     0         bits 31:16 of CH0_FREQ
0x02     CH0_ADVANCE      RW      14     0         timing advance, unsigned 6.8 samples
0x03     CH0_GAIN         RW      12     1024      mapper gain, unsigned 2.10
0x10     CH1_FREQ         RW      32     0         NCO frequency word, chain 1
0x11     CH1_FREQ_HIGH    R       16     0         bits 31:16 of CH1_FREQ
0x12     CH1_ADVANCE      RW      14     0         as CH0_ADVANCE
0x13     CH1_GAIN         RW      12     1024      as CH0_GAIN
0x20     CUTOVER          RW      10     0         write arms a cutover to N
0x21     STATE            R       16     0x0001    see below
0x22     LAST_SEQ         R       11     0         bit 10 set when L is defined, L in 9:0
0x23     OVERFLOW         RC      16     0         status words dropped since the
                                                     last read that cleared it (4.1)
0x24     SLOTS            R       8      0         bit per slot, 1 when not free
0x25     REVISION         R       16     0x0106    release, major in 15:8 and
                                                     minor in 7:0 (4.2); 0x0107
                                                     in the four-bank derivative
=======  ===============  ======  =====  ========  ===============================

A read of address 0x00 or 0x10 returns bits 15:0 of the frequency word. A
read of CUTOVER returns the last N accepted, 0 after a converter reset.
STATE holds the serving chain in bit 4, 1 while a cutover is armed in bit 5,
chain 0 clocks on in bit 0 and chain 1 clocks on in bit 1. RC marks a register that a read clears. REVISION
is read-only like the other R registers, so a write to it is ignored and a
read of it clears nothing.

The frequency, advance and gain of a chain are taken when one of its frames
is scheduled, at the end of the clk_qtr cycle that T_s begins (section 5.4),
and held for the whole frame, so a write never lands in mid-frame. A write
whose header the parser takes in that cycle or later applies from the next
scheduling, and one taken before it applies to the frame that T_s
schedules.

4.1 OVERFLOW read clear
-----------------------

OVERFLOW counts the status words that are dropped. Words that arise in a
clk_qtr cycle enter a merge queue of four words, whose head leaves for the
status FIFO in every cycle in which the link is not held (section 8.2). A
word is dropped when it finds the queue full, that is, with four words left
in it after that cycle's departure and the cycle's earlier words, and when
it leaves the queue and finds the status FIFO full. The queue fills only
while a MAC reset holds the link, and in the few cycles after it while it
drains. The count saturates at 0xFFFF. A write to OVERFLOW is ignored.

A register read of OVERFLOW takes effect in the clk_qtr cycle in which the
parser takes the packet's header and its read-back word arises:

- The read-back word carries the count as it stood at the start of that
  cycle, and the count is cleared in the same cycle, so that at the next
  clk_qtr edge it holds only the drops of that cycle.
- A word dropped in that cycle counts toward the next read.
- A read-back word that finds the merge queue full is itself lost. It takes
  no value and clears nothing, and its loss is counted.
- A read-back word that entered the merge queue took the value and cleared
  the count. If it finds the status FIFO full when it leaves the queue, it
  is dropped and counted like any other word, and the value that it carried
  is lost with it.
- A read of a saturated count returns 0xFFFF and clears it.
- Of two reads whose headers are taken in cycles T and T+1, the second
  returns the drops of cycle T and none of the first read's value.

A read of any other register clears nothing. The count therefore accounts
for every drop. Take the drops since the converter reset, while the count
has not saturated since that reset and no MAC reset has cleared an OVERFLOW
read-back word from the status FIFO. Once every OVERFLOW read-back word has
reached the MAC or been dropped, their number equals the sum of three parts:

- the values of the OVERFLOW read-back words that reached the MAC;
- the values of the OVERFLOW read-back words that entered the merge queue and
  were dropped at the status FIFO;
- the present count.

While a read-back word is still in the queue or the FIFO, its value is in
none of these parts.

A converter reset clears the count to 0, as before. The status FIFO and the
merge queue are cleared with it (section 8.1), so a read-back word that has
not reached the MAC is discarded, and a read whose header the parser has not
taken is not carried out. A MAC reset leaves the count as it is. What it does
to a read in flight depends on where the read is (section 8.2).

The read clear is the block's behaviour from release 1.3 on. Releases up to
1.2 clear the count only by a converter reset, and a read there returns the
running count, saturating at 0xFFFF, and leaves it unchanged.

4.2 REVISION
------------

REVISION gives the release of the block. Bits 15:8 hold the major release
and bits 7:0 the minor release, each as a binary number, so release 1.5
reads 0x0105. Every release, a metal-only one included, takes a number of
its own. No reset changes the value, and a read of 0x25 is answered by a
read-back word with the timing and order of any other register read.
Software matches a read-back to its read by the address in bits 23:16. A
read of 0x25 whose word is lost in a full merge queue is counted in
OVERFLOW like any other, and can be repeated, since it clears nothing.

The value is metal-programmable. Each of the 16 bits is taken from a tie
connection, and a later change in the metal layers alone can move any bit to
the other value with no further cell. The Chitral-ULSW floorplan, section
8.5, describes how.

Releases up to 1.4 have no register at 0x25, which is an unknown address
there and reads 0. A read of 0 therefore means release 1.4 or earlier. It
does not tell release 1.2 or earlier from releases 1.3 and 1.4, so OVERFLOW's
behaviour must not be inferred from it. Releases 1.3 and 1.4 clear OVERFLOW
on a read, and up to release 1.2 it runs on (section 4.1). Software uses
REVISION as follows:

- A value of 0x0105 or above means that OVERFLOW clears on a read.
- A value of 0 means that OVERFLOW may run on. Two reads of OVERFLOW tell the
  two behaviours apart when the first returns a value other than 0, the MAC
  keeps the status link drained (sts_ready high) and no MAC reset comes
  between them. No word is dropped between the reads then, so the second
  read returns 0 where a read clears the count and the first value where
  the count runs on. A first read of 0 tells nothing.

5 Frame timeline
================

Frames form one timeline across both chains. Each frame strobe releases the
next frame, on the chain whose map holds it, so exactly one chain reads
frames at a time. The rules below were checked in the timeline models
(Chitral-ULSW timeline models, section 6).

5.1 Order
---------

Sequence numbers are compared modulo 1024. A number s is before N when
(s - N) mod 1024 is 512 or more, and at or after N otherwise. L is the
sequence number of the last frame scheduled, and R the newest number
routed. Both are undefined after a converter reset.

5.2 Frame arrival
-----------------

At a frame header with sequence number s, the following steps are taken in
order.

1. If L is undefined, L is set to s - 1, so the timeline starts from the
   first frame received. A bad header is no frame here and leaves L and R
   as they are.
2. The frame is late if s is not after L. It is discarded with event 0x1.
3. The frame is routed. It goes to the serving chain S while no cutover is
   armed. While a cutover to N is armed, it goes to S if s is before N and N
   is still after L, and to the other chain otherwise. R becomes s when R is
   undefined or s is after R.
4. The frame is a duplicate if a slot that is filling, ready or reading
   holds s. It is discarded with event 0x2. The map's valid bits take no
   part in this check.
5. If the routed chain's map holds a valid entry at s mod 64, that entry
   belongs to another number, and the parser waits until its frame has
   started.
6. The parser waits until a slot is free. The frame then takes the lowest
   free slot, and its words are written to that bank from word 0. A slot
   that a reader frees can be taken from the next cycle on.
7. At the frame's last word the late check is made again against L. If s is
   no longer after L, because a strobe has scheduled a later number while
   the frame was written, the slot is freed, no descriptor is written and
   event 0x1 is sent. Otherwise the descriptor {seq, slot, length, offset}
   is written into the routed chain's map at s mod 64, the entry's valid bit
   is set, and the slot is ready.

A discarded frame uses no slot, and its words are still taken from the link.

While the parser waits, the link takes words until the ingest FIFO, which
holds 16 words, is full, and then holds ing_ready low.

5.3 Arming
----------

A write of N to CUTOVER arms a cutover. It is accepted only when no cutover
is armed, a frame has been routed since the converter reset (so L and R are
defined), and N is after R and after L. It then sends event 0x5 and turns
the other chain's clocks on at once, so its pipeline runs on zeros before its
first frame. Otherwise it is refused with event 0x6 and nothing changes. An
arming taken in the cycle in which the previous cutover completes is
refused.

5.4 Strobe and scheduling
-------------------------

The strobe is captured on clk_mac and passed to clk_qtr by a toggle
synchronizer. It is seen by the controller at the third clk_qtr rising edge
after the clk_mac edge that captured it (edge T_s). Strobes must be at least
eight clk_mac cycles apart.

At T_s the controller selects the oldest ready frame, the one with the
smallest (s - L - 1) mod 1024, over both chains, from the sequence numbers
held in the slot table. The valid bits give a number only modulo 64, so they
are not used to choose. A frame whose descriptor is written at edge T_s
counts as ready. A frame whose last word is taken at T_s is checked against
the L that this strobe sets, as in step 7 of section 5.2. A frame header
taken at T_s is checked for lateness (step 2) and routed (step 3) against
that L as well. If no frame is ready, the strobe is dropped with event 0x8.
If a frame is already scheduled and has not started, or starts at T_s, the
strobe is dropped with event 0x9, which in the second case follows that
frame's 0xC (section 3). Otherwise the frame is scheduled. L becomes s,
event 0xA reports any numbers skipped, and the frame's descriptor is read
from its map. The chain's frequency, advance and gain are taken at the end
of this cycle (section 4).

The frame starts at clk_qtr edge T_0, at which its chain issues the bank
read of its word 0. T_0 is the later of T_s + offset + 24 - C and
T_p + n_p, where C is the coarse advance of the chain (section 6), T_p is the
start edge of the frame started before it on either chain and n_p that
frame's symbol count. At T_0 the frame's valid bit is cleared and event 0xC
is sent. Its symbols then enter the chain's mapper on consecutive clk_qtr
cycles, so back-to-back frames follow each other with no gap, also across a
cutover.

5.5 Cutover completion and drain
--------------------------------

When the first frame of the new chain starts, which is the first frame at or
after N, the roles swap and the cutover is no longer armed. Event 0xC of that
frame is sent first, then event 0x7. A frame header taken in that cycle is
routed by the state before the swap, which sends it to the new chain.

A chain's clocks are on while it serves, while a cutover toward it is armed,
and for 64 clk_qtr cycles after the cutover that ends its service. The
cutover comes after the last symbol of the chain's last frame, so the filter
tail of that frame leaves the pipeline in full. The end of a drain
therefore stops the old chain's clocks only when no cutover toward it has
been armed since. Both chains send samples at the same time during a
cutover, each toward its own satellite.

5.6 Slots and banks
-------------------

A slot is free, filling, ready, reading and then free again. A reading slot
is freed when the bank performs the read of the last word that holds a
symbol. Payload words after the last symbol are never read. A bank is
accessed only by the owner of its slot, and a freed slot is taken one cycle
later at the earliest, so the writer and a reader never meet on one bank.
The bank's port still gives a reader priority over the writer. On a map the
writer goes first. A frame has at least one
payload word, so two descriptor writes are at least two cycles apart, and a
scheduling read waits at most one cycle behind a descriptor write, which the
24-cycle launch base absorbs.

6 Timing advance
================

The timing advance A of a chain is the register value in units of 1/256
sample, from 0 to 16383. A larger advance sends the signal earlier. It is
applied in three parts, taken at scheduling.

* The coarse part C = ceil(A / 1024), from 0 to 16, in clk_qtr cycles, moves
  the start 4C samples earlier.
* The remaining delay D = 1024 C - A, from 0 to 1023, is added back in the
  clk_dac domain. Its integer part D >> 8 (0 to 3 samples) selects a tap of
  a delay line ahead of the Farrow filter.
* Its fraction mu = D mod 256 is the Farrow filter's delay in 1/256 sample.

The net effect is that the output moves exactly A / 256 samples earlier than
at zero advance. The integer delay and mu change at the sample that carries
the start of a frame's first symbol, and the valid flag passes through the
same delay as the data.

7 Chain arithmetic
==================

Each chain is bit-exact to the reference model, which follows this section.
Rounding is round half up, written (x + 2^(s-1)) >>> s, where >>> is an
arithmetic shift. satN clips to the signed N-bit range. The coefficient
tables are in chain_coef_pkg, generated with the reference model.

7.1 Sample streams
------------------

The mapper gives one complex symbol x[n] a clk_qtr cycle, with a flag that
is 1 for a frame's symbol and 0 for an idle cycle, whose symbol is 0. The
root-raised-cosine filter gives two samples a symbol, the half-band filter
doubles the rate again, and every later stage runs at one sample a clk_dac
cycle. Symbol n therefore starts at sample 4n of the clk_dac stream.

7.2 Root-raised-cosine filter
-----------------------------

The 21 coefficients h[k] (roll-off 0.25, scale 2^10) are listed below.

    -8, -3, 22, -19, -39, 67, 55, -175, -66, 640, 1100, 640, -66, -175, 55,
    67, -39, -19, 22, -3, -8

With the input zero-stuffed to two samples a symbol, the output is
r[j] = sat14(round(sum over k of h[k] x_up[j - k], 10)), where x_up[2n] = x[n]
and x_up[2n + 1] = 0. I and Q are filtered alike.

7.3 Half-band filter
--------------------

The 23 coefficients g[k] (scale 2^12) are 0 at even offsets from the centre
tap 11, except the centre, which is 4096.

    -4, 0, 30, 0, -108, 0, 288, 0, -706, 0, 2548, 4096, 2548, 0, -706, 0,
    288, 0, -108, 0, 30, 0, -4

The output is u[m] = sat14(round(sum over k of g[k] r_up[m - k], 12)), with
r zero-stuffed as above. Symbol n thus reaches samples 4n to 4n + 62.

7.4 Integer delay and Farrow filter
-----------------------------------

Sample indices m count the half-band output stream. The integer delay D_i,
the fraction mu and the frequency word F in force at sample m are those of
the frame whose first symbol n_f has the largest 4 n_f not above m, and 0
before the first frame. The delay line gives z[m] = u[m - D_i]. The Farrow
filter has four branches of FD_TAPS taps. Branch b gives
v_b[m] = round(sum over t of c[b][t] z[m - t], 12), and the output is

    y3 = v_3
    y2 = ((y3 * mu) >>> 8) + v_2
    y1 = ((y2 * mu) >>> 8) + v_1
    y[m] = sat14(((y1 * mu) >>> 8) + v_0)

The coefficients c[b][t] (scale 2^12) are a cubic least-squares fit in mu of
Lagrange interpolation over the central interval, so the filter delays its
input by FD_TAPS / 2 - 1 + mu / 256 samples (odd FD_TAPS: (FD_TAPS - 1) / 2
+ mu / 256). FD_TAPS is 4 in this design, and the coefficients, an exact
cubic Lagrange interpolator, are given below. The coefficient package holds
the fits for 4 to 8 taps.

======  ======  ======  ======  ======
Branch  t = 0   t = 1   t = 2   t = 3
======  ======  ======  ======  ======
0       0       4096    0       0
1       -1365   -2048   4096    -683
2       2048    -4096   2048    0
3       -683    2048    -2048   683
======  ======  ======  ======  ======

7.5 NCO and mixer
-----------------

The NCO phase p is 32 bits. The phase is 0 at the first valid sample after
an invalid one, and otherwise p[m] = p[m - 1] + F, where F is the frequency
word of the frame in force at sample m - 1. The quadrant q = p[31:30], the
table index i = p[29:24], and the offset d = p[23:14] - 512 (signed) give,
with the 64-entry quarter-wave table S (amplitude 8000, S[i] =
round(8000 sin(pi/2 (i + 0.5) / 64))) and C[i] = S[63 - i],

    s0 = S[i] + round(C[i] * d * 402, 24)
    c0 = C[i] - round(S[i] * d * 402, 24)

Quadrant 0 gives (sin, cos) = (s0, c0), quadrant 1 (c0, -s0), quadrant 2
(-s0, -c0) and quadrant 3 (-c0, s0). The mixer gives

    out_I = sat12(round(y_I cos - y_Q sin, 13))
    out_Q = sat12(round(y_I sin + y_Q cos, 13))

7.6 Output and valid
--------------------

A half-band sample u[m] is covered when a frame symbol n lies within
4n <= m <= 4n + 62. The cover flag passes through the integer delay like the
data, and sample m is valid when any of the FD_TAPS delayed flags ending at m
is set. tx*_valid is high exactly for valid samples, and tx*_data is
{out_I, out_Q} then and 0 otherwise. With FD_TAPS = 4 and D_i = 0, the last
valid sample of a frame comes 65 samples after the start of its last symbol.

7.7 Latency
-----------

The replay latency is counted in clk_dac cycles from the clk_qtr edge T_0
that issues the bank read of a frame's word 0 to the clk_dac edge at which
the frame's first sample is at the tx pins with tx*_valid high, at zero
advance, counted to the edge at which the PHY samples that first sample. It
is 55 cycles in both chains, within the 120 allowed. An advance of A moves the
first sample A / 256 samples earlier.

8 Resets
========

rst_dac_n resets the converter side alone and rst_mac_n the MAC side alone.
Both are asynchronous in assertion and synchronized on release, and the MAC
side takes rst_dac_n on clk_mac edges (section 8.1). No port accepts a
transfer while the logic behind it is in reset. Scan shift leaves
every register at an arbitrary value, so functional operation after test
mode starts with both resets, as after power-up. A converter reset alone is
not enough, because the MAC side keeps its count of a packet's remaining
words through it (section 8.1). After such a reset the MAC side accepts and
discards as many words as the scan load left in that count, up to 255.

8.1 Converter reset
-------------------

While rst_dac_n is low and for a short sequence after it rises, every clk_dac,
clk_half and clk_qtr control register is reset. All slots become free, every
map valid bit is cleared, L and R become undefined, chain 0 serves, no
cutover is armed, and the registers take their reset values. The chains'
data registers have no reset. Both chains' clock gates are open during the
reset, from the first divided edge for a chain whose clocks were stopped,
and for 64 clk_qtr cycles after the release, so that every chain pipeline
runs on zeros before its first frame. STATE shows the chains'
clocks as the controller sets them, without this hold. tx0_valid,
tx1_valid, tx0_data and tx1_data are 0 from the third clk_dac rising edge
after rst_dac_n falls until the reset ends. The status and ingest FIFOs and
both ends of the strobe synchronizer are cleared on both sides.

The MAC side takes rst_dac_n through a synchronizer on clk_mac, so
ing_ready, sts_valid and sts_data change only after clk_mac edges, and the
MAC and the block see each transfer alike. ing_ready and sts_valid are low
from the third clk_mac rising edge after rst_dac_n falls, or from the fourth
where the fall lands close to an edge, until the converter side is
released. A word taken before then is cleared with the ingest FIFO and
counts toward the packet that the reset cuts.

The divider phase is fixed by the release. Let E_r be the first clk_dac
rising edge after rst_dac_n rises. clk_half and clk_qtr are stopped while
the synchronized reset is asserted, and then rise together at clk_dac edge
E_r + 8 and every fourth edge after it (clk_half also at every second edge
between). The clk_half and clk_qtr registers stay in reset for the first
eight clk_qtr edges, and every converter register with a reset leaves it at
clk_dac edge E_r + 40, so every synchronous reset sees clock edges. The phase of
clk_qtr against clk_dac is therefore the same in every run. The converter side
accepts its first packet word at most 64 clk_dac cycles after rst_dac_n
rises. If the MAC was in the middle of a packet when rst_dac_n fell, the MAC
side accepts the rest of that packet after the reset and discards it, then
passes words again from the next packet header. The MAC side keeps its
count of the packet's remaining words through a converter reset for this.

8.2 MAC reset
-------------

While rst_mac_n is low, ing_ready, sts_valid and the captured strobe are 0.
The ingest and status FIFOs and the strobe synchronizer are cleared on both
sides. A frame that the reset cut is aborted on the converter side, its slot
is freed and no descriptor is written. Event 0xB is sent for it if its
header had reached the parser. That includes a frame packet that is being
discarded as late, as a duplicate or as a bad header with payload, whose
0xB carries the header's seq field and follows its 0x1, 0x2 or 0x3. Status
words that arise during a MAC reset
wait in a queue of four words until the status FIFO takes words again, and a
word that finds the queue full is dropped and counted in OVERFLOW. The converter
side otherwise keeps its state, including L and R, so ready frames stay
ready and the frame that is playing plays on. The OVERFLOW count is kept. A
register read in flight at a MAC reset ends in one of three ways:

- still in the ingest FIFO: the FIFO is cleared, the read is not carried out
  and the count is not cleared;
- taken by the parser, with its read-back word in the merge queue: the word
  waits for the link and is sent after the reset, and the count was cleared
  when the word arose;
- with its read-back word in the status FIFO: the word is cleared with the
  FIFO and not counted, as every word that the clear removes. The count was
  cleared when the word arose, so the drops that it reported are lost to
  software.

After a MAC reset, software can therefore not take the sum of its OVERFLOW
read-backs as the total of drops since the converter reset; the count read
after the reset holds the drops since the last read-back word that arose
before it. The MAC restarts with a packet header and continues its
numbering, and a frame whose number is not after L is late.

A strobe in either reset is lost. The table below gives the clk_mac rising
edges from which a strobe is taken after each reset. The crossing into
clk_mac can take one edge more, so the first edge can still lose it.

===========  ======================================  ==========================
Reset        Strobe taken from                       Always taken from
===========  ======================================  ==========================
rst_mac_n    the third edge after rst_mac_n rises    the fourth edge
rst_dac_n    the third edge after clk_dac edge       the fourth edge
             E_r + 40 (section 8.1)
===========  ======================================  ==========================

9 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

==================================  ============================================
Case                                Outcome
==================================  ============================================
writer and reader on one bank       reader first, writer one cycle later
writer and scheduling read on map   writer first, read one cycle later
arming and a routed frame at N      routing at the header decides, arming after
                                    it is refused
two strobes before a start          second dropped with event 0x9
strobe with no ready frame          dropped with event 0x8
status word with the FIFO full      dropped and counted in OVERFLOW
OVERFLOW read and a drop            read returns the count before the cycle;
                                    the drop counts toward the next read
OVERFLOW read with the queue full   read-back lost and counted, no clear
register write during a frame       takes effect at the next scheduling
reads and events                    sent in the order they arise in clk_qtr
==================================  ============================================

10 Four-bank derivative
=======================

The four-bank derivative (Chitral-ULSW block plan, section 11) stores the
eight slots two to a bank, in 128-bit rows of two words, and serves the
readers from rows fetched ahead of time. Its ports, packets, registers,
events and timeline are those of sections 1 to 9 at the 1.125 GHz sample
clock, cycle for cycle, and REVISION reads 0x0107. The only changes are
inside the replay unit: a slot's words reach the bank as whole rows through
a queue of two posted rows, and a read of word w is answered from the
replay unit's registers, not by a bank read in the cycle of the read.

In section 5.4, T_0 is the edge at which the chain issues its read of word
0. The bank reads row 0 of that frame earlier, in the cycle after its
descriptor leaves the map. In section 5.6, two requests can now meet on one
bank, since its two slots have different owners. The order on one bank is
the first-row fetch, reader 0, reader 1 and then the writer, except that a
fetch of a row that the write queue still holds waits for that write. The
outcome of each case is given below. No case changes a port's cycle timing
or ing_ready.

==========================================  ==============================================
Case                                        Outcome
==========================================  ==============================================
both readers fetch from the two slots of    reader 0's fetch first, reader 1's in the
one bank in one cycle                       next free cycle, both before their words are
                                            read; the timeline never has both fetches
                                            waiting at once
writer and a reader on one bank             the reader's fetch first, the queued row one
                                            cycle later; the parser never waits
both chains launching in one cycle on one   cannot occur, since one frame starts in a
bank                                        cycle (section 5.4); the next frame's first-row
                                            fetch goes ahead of the other reader's fetch
frame with an odd word count                the last row holds the last word in its low
                                            half and 0 in its high half, which is never
                                            read
slot rewritten while the other slot of its  rows are disjoint, so the reads return the
bank is read                                frame as written; the fetches go first
fetch of a row still in the write queue     the write goes first, the fetch follows;
                                            the timeline never brings it about, since a
                                            descriptor is read two cycles after its
                                            frame's last row is posted
slot freed at its last read and taken by    the reader already holds its last words, and
the writer in the next cycle                the writer's rows go to the freed slot's rows
reset of the qtr domain (rst_dac_n) with    the queue, the held word and the fetches are
a row half assembled or a write held        dropped as every slot is freed; no held write
                                            lands after the reset
MAC reset with a row half assembled or a    the cut-off frame is aborted and its held word
write held                                  dropped; rows of frames that ended before the
                                            reset are written, none twice
==========================================  ==============================================
