==============================
Chitral-ULSW reference model
==============================

The reference model is the executable form of the interface document
(Chitral-ULSW interface and behaviour). It computes, for a stimulus program,
every valid sample that each chain sends and every status word that the block
sends, in order. The case generator uses it to write the bench's expected
results. The model is written in Python 3.11 with numpy, from the interface
document alone, and it reads no RTL.

1 What is modelled
==================

The model has two levels. The chain model is bit-exact and works sample by
sample, following Chitral-ULSW interface, section 7: mapper with gain,
root-raised-cosine filter, half-band filter, integer delay, Farrow filter,
NCO, mixer, rounding, saturation and the valid flag. The timeline model works
frame by frame, following Chitral-ULSW interface, sections 2 to 5 and 8:
packet parsing, the register file, status words, routing, arming, the strobe
and scheduling rules, slots, cutover, drain and both resets.

The model does not give cycle times. The bench compares valid samples and
status words in order, so only their order and values are predicted. Latency
and throughput are measured by the bench itself.

The files are listed below.

==============================  ================================================
File                            Contents
==============================  ================================================
model/coefficients.py           fixed filter and NCO tables, and their package
model/chain.py                  chain arithmetic, one chain over one run
model/timeline.py               program, packets, registers, status, timeline
model/test_model.py             property checks of the model
tests/cases/generate.py         the bench cases and their files
tests/cases/\*.hex              generated stimulus and expected results
==============================  ================================================

2 Sample streams
================

A run is a set of frames that the timeline plays back to back, across both
chains, with no idle clk_qtr cycle between them. Symbol 0 of a run is the
first symbol of its first frame, and a frame's start is counted in symbols
from there, so every start within a run is exact. Symbol n starts at
half-band sample 4n. A chain's stream over a run carries the symbols of its
own frames and zeros while the other chain plays, with the pipeline holding
zeros before the run. Runs are separated by at least 300 clk_qtr cycles of
silence (section 5), so no filter tail reaches the next run.

The integer delay, the Farrow fraction and the frequency word in force at a
sample are those of the chain's latest frame whose first symbol starts at or
before it. The frequency, advance and gain of a frame are those held in the
registers when the frame is scheduled. The NCO phase is 0 at the first valid
sample after an invalid one. A chain's tx file lists its valid samples run by
run, in time order, as ``{8'h00, I[11:0], Q[11:0]}``.

The Farrow filter length is a parameter of the model, read from FD_TAPS in
the RTL package, so the model always follows the design. The committed files
are generated for FD_TAPS = 4. Each other length from 4 to 8 gives one valid
sample more or less per tap at the end of every run, so the files are
generated again whenever FD_TAPS changes (``--fd-taps`` overrides it).

3 Timeline
==========

The program is run in two parts. The link part plays the testbench: it issues
each operation after the one before, transfers words on the ingest link,
passes them through the ingest FIFO to the parser, and records strobes,
resets, status holds, test-mode runs and throughput marks. The converter part takes the
resulting events in time order: frame headers, descriptor writes, register
accesses, strobes seen at T_s, frame starts at T_0, slot releases, drains and
resets. Packet events keep program order. Each status word is placed in a
status FIFO of the set depth, which drains one word a clk_mac cycle while
sts_ready is high, and a word that finds it full is dropped and counted.

At a strobe the oldest ready frame is scheduled and its start is computed
exactly as the later of T_s + 4 (offset + 24 - C) and the end of the frame
before. When the second term applies, the frame joins the run of the frame
before. At a frame start the valid bit is cleared and event 0xC is sent,
followed by event 0x7 when the frame completes a cutover.

4 Timing readings
=================

The specification fixes the outcome of every request but not the cycle on
which an access reaches the block, since the testbench, the FIFOs and the
parser add latency that the interface leaves open. The model therefore runs
each program in many readings of that open timing and requires the same
outcome in all of them. A reading takes every value below either at its
early end, at its late end, at a random end, or uniformly between the ends.
The early and late readings are always included. The generator uses 12
readings to place operations and 200 to check each case, and checks each
case in the corner reading of section 12 as well.

The open timing is given in the table below, in clk_dac cycles unless a unit
is stated.

=============================================  ==========  ==========
Quantity                                       Early       Late
=============================================  ==========  ==========
clk_dac period                                 1.0 ns      0.888889 ns
clk_mac cycles per WORD beyond the transfer    0           2
Ingest FIFO depth, words                       32          8
FIFO space seen by the link after a read       1 clk_mac   4 clk_mac
Word transfer to parser                        4           20
Parser overhead at a packet header             0           16
Word taken to header, register access          4           20
Last word taken to descriptor write            4           24
Strobe capture to T_s                          8           12
ing_ready after rst_dac_n rises                8           64
Parser restart after rst_dac_n rises           44          64
ing_ready after rst_mac_n rises                2 clk_mac   6 clk_mac
Status word to the link                        2 clk_mac   4 clk_mac
Status FIFO depth, words                       18          16
Event 0xB after rst_mac_n falls                at once     48 after it rises
Drain beyond 64 clk_qtr after the cutover      0           16
Replay latency                                 20          120
=============================================  ==========  ==========

The clk_dac period row is the envelope of the locked cases. The cases of
the 1.25 GHz grade are generated for periods from 0.8 to 0.888889 ns
(section 12).

The parser takes at most one word a clk_qtr cycle. A reading releases a
slot between the read of the frame's last word at one word a cycle and 16
cycles after its last symbol.

Beyond identical outcomes, each reading must keep the margins below, with a
guard of 24 clk_dac cycles. A program that breaks one is refused with a
timing error that names the operation.

==================================================  ==============================
Rule                                                Margin
==================================================  ==============================
Status words from different sources                 one guard apart
Register read and a change of the value read        one guard apart
Register write and the scheduling on that chain     one guard apart
Strobe and the descriptor write of a frame          one guard, or the selection
                                                    is the same either way
Strobe and the start of the frame before            one guard
Strobe of a back-to-back frame                      at least 40 clk_qtr cycles
                                                    before the frame before ends
Isolated frame                                      at least 300 clk_qtr cycles
                                                    after the frame before ends
Strobes                                             at least 8 clk_mac cycles apart
Converter reset                                     every output and status word
                                                    ended, nothing scheduled
MAC reset                                           status link idle, the cut
                                                    frame's header taken
Throughput window                                   inside one run of the chain,
                                                    120 cycles after its start
Free slot at a frame header                         always
==================================================  ==============================

The generator meets these margins by measuring them in the readings. A strobe
that continues a run is placed in the middle of the window left by the frame
before. An isolated strobe waits until every sent frame is ready, every
packet has been taken and the silence has passed. A register read, an arming
or a frame that sends an event is placed after the shortest wait from a fixed
list that gives one outcome in every reading.

5 Case files
============

Each case NAME has the files NAME.stim.hex, NAME.tx0.hex, NAME.tx1.hex and
NAME.sts.hex in tests/cases, in the formats that the bench reads. The first
line of each file is a comment that names the generator, and $readmemh skips
it. This was checked in each simulator installed on the machine. No case
uses the status entry that matches any word, since every case fixes the
order of its status words. The backpressure case holds sts_ready low until
the status FIFO overflows, so its status file holds the count form only,
0x8_0000_0000 plus the number of status words generated, the final OVERFLOW
read-back included. The form follows from the outcome and not from the hold:
a case whose holds drop no word in any reading keeps the full list, and one
that drops words in some readings only is refused.

A test-mode run ends any status hold, and the words that wait then leave on
scan_clk. Its length in clk_dac cycles is its scan_clk cycles times 10 ns
over the reading's clk_dac period. A MAC reset is refused while a packet is
in flight, except for a write to an address that the block ignores, which
has no effect whether it is taken or lost.

6 Cases
=======

The cases are listed below with what each exercises and the design review
finding or interface rule that it covers. Lengths are in clk_dac cycles at
the late reading, with the bench's 2,000 idle cycles at the end.

.. list-table::
   :header-rows: 1
   :widths: 12 52 22 14

   * - Case
     - Exercises
     - Covers
     - Length
   * - workload
     - Frames 100 to 111 of 300 to 600 symbols, in 64-QAM, 16-QAM and QPSK
       in turn, back to back on chain 0 with a non-zero frequency and zero
       advance. Five register reads are sent while frames play. The
       throughput window opens at the fourth strobe and closes inside the
       last frame before the cutover. Frame 109 is armed, so 109 to 111
       play on chain 1 and both chains give a replay latency.
     - throughput and replay latency targets, activity for power
     - 26,900
   * - modulation
     - Eight isolated frames covering every modulation, gains from 512 to
       4095 (4095 saturates 64-QAM), frequency words of plus and minus 1/256
       and 1/4 of the sample rate, 0x7FFFFFFF and 0x80000000, launch offsets
       of 1 and 3, a spare payload word and set ignored header bits. Then a
       gain write of 0xFFFFF800 reads back 0x800, a write to CH0_FREQ_HIGH is
       ignored and address 0x30 reads 0. Frames 20 to 22 play back to back
       with advance, gain and frequency changed between them, so every
       change lands on a frame boundary inside one burst. Six read-backs
       then wait behind a status hold until a test-mode run of 32 scan_clk
       cycles, which ends the case.
     - Chitral-ULSW interface, sections 1, 2.1, 4, 6 and 7
     - 21,400
   * - cutover
     - Chains with different gain, frequency and advance (300 and 1,700).
       Frame 38 is routed, 40 is armed, and frames 38 to 41 play back to
       back with 40 and 41 on chain 1. STATE reads 0x0023 when armed and
       0x0012 after the drain. A second cutover at 44, with chain 0's
       advance at 2,600, plays 42 to 45 and returns to chain 0.
     - DR-04, SR-1, SR-5, Chitral-ULSW interface, section 5.5
     - 15,700
   * - wrap
     - Frames 1019 to 1023 and 0 to 4 back to back, with 2 armed after 1019
       and 1020 are routed and before 1021 arrives, so 1021 to 1 play on
       chain 0 and 2 to 4 on chain 1.
     - DR-03
     - 17,000
   * - arming
     - A strobe before any frame (0x8), a stale arming at 201 after 201 is
       routed, a late arming at 195, an accepted arming at 204, a repeated
       arming at 206 while armed, and a second strobe while frame 200 waits
       out its offset of 100 (0x9). Frames 200 to 205 then play with the
       cutover at 204. A second cutover back to chain 0 at 207 follows, with
       a strobe that overruns frame 206 (offset 100, chain 1) while 207
       waits on chain 0.
     - DR-07, Chitral-ULSW interface, section 5.4
     - 15,700
   * - reset_mac
     - Frame 300 plays and 301 is ready while rst_mac_n cuts frame 302 after
       three payload words (0xB). Frame 302's header follows in the first
       cycle after the reset, and 300, 301 and 302 play back to back. Four
       more MAC resets each follow a bad frame header of two payload words
       (0x3), 40 writes to address 0x30 and a wait of 0 to 3 clk_mac cycles.
       No frame is cut, so none sends 0xB.
     - DR-08, Chitral-ULSW interface, section 8.2
     - 12,200
   * - reset_dac
     - Frame 512 plays and 530 is left ready. rst_dac_n cuts frame 531
       after four payload words, and the rest of its packet is sent in the
       first cycle after the reset and discarded. Every register reads its
       reset value. Frames 517 and 518 restart the timeline, a third strobe
       finds no frame (0x8) because the stale 530 is gone, and 530 sent
       again is accepted with a gap event for 519 to 529.
     - DR-05, DR-08, SR-2, SR-4, Chitral-ULSW interface, section 8.1
     - 9,500
   * - maxframe
     - A 256-word 64-QAM frame of 2,550 symbols with every ignored header bit
       set, then a 32-symbol QPSK frame back to back. Bad headers with
       modulation 3, 31 symbols, 33 symbols in one QPSK word and length 0
       (0x3), unknown packet types 0x0, 0x7 and 0xF (0x4), a write to STATE,
       and a good frame after them. Frames 20 to 27 of 120 QPSK symbols
       and 70 payload words each take all eight slots (SLOTS reads 0xFF)
       and then play back to back. Then 16 register reads behind a status
       hold, four times, with the status FIFO's read pointer first brought
       to 3, 23, 13 and 29 by single reads. The FIFO holds all 16.
     - DR-13, Chitral-ULSW interface, sections 2, 3 and 5.6
     - 28,400
   * - backpressure
     - sts_ready is held low for 4,500 clk_mac cycles while seven frames
       play back to back and 36 register reads are sent. The final OVERFLOW
       read comes after the status link has drained.
     - DR-14
     - 14,300
   * - advance
     - Timing advance from 0 to 2,048 in steps of 64 (0 to 8 samples in
       quarter samples), one isolated 40-symbol frame for each value.
     - DR-01, SR-6
     - 48,800
   * - timeline
     - Frame 60 arrives before 59 and both play in order. 61 never arrives
       (0xA), 63 arrives twice (0x2), frame 64's descriptor is written next
       to the scheduling read of 63 in the same map, and 61 and 63 sent
       again are late (0x1). Frames 80 and 88 wait together in map entries
       16 and 24. Five more pairs move the strobe by 2 to 6 clk_mac cycles
       after a frame's last word, so that descriptor writes meet scheduling
       reads of entries with index bit 3 set.
     - SR-4, DR-06, Chitral-ULSW interface, section 5.2
     - 27,000
   * - total
     -
     -
     - 236,900

The advance case is longer than the others because each of its 33 frames is
followed by the 300 clk_qtr cycles of silence that every isolated frame
keeps.

7 Property checks
=================

Each check of the model is run once with the right parameter, where it must
pass, and once with a wrong one, where it must fail. The checks are listed
below.

=============================  ==============================================  ==========================
Check                          Property                                        Wrong parameter
=============================  ==============================================  ==========================
Farrow delay                   delay of base + mu/256 samples within 1% of     reference 16/256 sample
                               the peak, tones to 0.16 of the sample rate,     later
                               FD_TAPS 4 to 8
NCO tone                       tone in bin F/2^32 of 4,096, over 99.9% of the  one bin higher
                               power, positive and negative F
Mapper levels                  level times A times gain/1024, every level      gain 1100 against 1024
Unity amplitude                held QPSK symbol leaves the chain at 724 times  gain 1075
                               8000/8192 within 1%
QAM level                      complex RMS of about 1024 at unity gain         724 expected
Whole-sample advance           advance of 256k moves samples and valid flags   3 samples taken as 2
                               exactly k samples earlier
Valid span                     last valid sample 67 after the last symbol's    66 expected
                               start with six taps, 65 with four
Back-to-back frames            one unbroken run of valid samples               30-symbol gap
Direct evaluation              array code equals the formulas evaluated one    parameters switch one
                               sample at a time, across a change of delay,     sample late
                               fraction, gain and frequency
Cutover routing                frames before N on the old chain, from N on     armed at 39 for 40
                               the new, 0x5 first and 0x7 after the 0xC of N
REVISION read-back             0x25 reads 0x0106 before and after a write of   0x0105 expected
                               0xFEFA to it, and 0x26 reads 0
Timing race                    a read sent with a strobe is refused as         not applicable
                               uncertain
=============================  ==============================================  ==========================

8 Running and results
=====================

The commands below are run from the repository root.

===============================================  ==============================================
Command                                          Result
===============================================  ==============================================
python3 -m unittest discover -s model            27 tests pass, and the eleven wrong-parameter
                                                 runs among them fail as they must
python3 tests/cases/generate.py                  sixteen cases, each the same in 200 readings
python3 tests/cases/generate.py --check          exit 0 with the committed files, and 1 for a
                                                 copy with one sample changed
===============================================  ==============================================

Each case was also run with 500 and 600 readings, and every outcome stayed
the same. The cases have not yet been run against the RTL, so the timing
envelope of section 4 is an assumption on the RTL and the bench until they
are.

9 Points the cases avoid
========================

Some situations are given a rule by the interface document that the timeline
models may settle differently, and no case depends on them. No two frames
whose numbers differ by a multiple of 64 are pending in one map at once. No
arming comes before a frame has been routed. No strobe schedules a later
number while a frame is still filling. No bad header arrives before the first
frame, and no frame is cut by a reset while it is being discarded. CUTOVER is
read only after an accepted arming. When event 0xC and event 0x7 arise at one
edge, the model sends 0xC first.

10 OVERFLOW read clear
======================

Release 1.3 changed the model and the generator in a patched copy of the
sources; from release 1.4 on the committed model and generator carry the
change. In the model OVERFLOW is read-to-clear and saturates at 0xFFFF, as
Chitral-ULSW interface, section 4.1, gives it. A reset clears the words that
wait in the status FIFO and the reads that wait in the ingest FIFO, where
release 1.2's model refused such a timing. A read step may carry a marker
that lets it meet a drop, and leaves its value open. The status FIFO is
taken to hold 16 to 18 words, so a few read-back values are bounded by the
drops that the bench sees rather than fixed.

The new cases (clear_link, clear_same_cycle, clear_reset_mac,
clear_reset_dac) write an accounted status file. It lists every status word
with its outcome (arrives, may be dropped, dropped, or cleared by a reset)
and the count that stands at each converter reset and at the end. The
generator writes the base cases in the copy byte for byte as release 1.2's.
Chitral-ULSW testbench, section 11, gives what the bench checks on them.

11 REVISION register
====================

The model returns REVISION, 0x0106 from release 1.6, for a read of address
0x25 (Chitral-ULSW interface, section 4.2). A write there is ignored, as at
every address outside the writable set, and the read clears nothing. No
other register or address changes, so the generator writes the files of the
other fifteen cases byte for byte as before. Release 1.5 carried the same
change at 0x0105 in a patched copy of the model and the generator, and from
release 1.6 the committed model and generator hold it.

The case revision writes the accounted status file of section 10, since
only that form lets a read be the first word after a MAC reset. It reads
REVISION after the power-up reset, after writes to it, beside every address
one bit away from 0x25, among frames that play back to back, as the first
word after each reset and behind a full status FIFO. The model's tests gain
a check of REVISION before and after a write to it and of address 0x26,
with release 1.5's value as the wrong parameter. Chitral-ULSW testbench, section 13,
gives what the bench checks on the case.

12 Speed grade of 1.25 GHz
==========================

The 1.25 GHz grade runs clk_dac at 0.8 ns with clk_mac at 2.0 ns, outside
the envelope of section 4. A status hold, the link's word timing and the
status link are counted in clk_mac cycles, which are 2.5 clk_dac cycles
long at 0.8 ns and 2.25 at 0.888889 ns, so a wait placed for the locked
envelope can end inside a hold at the grade's clock.
``generate.py --grade 1g25`` runs the same builders and seeds with the
period envelope set to 0.8 to 0.888889 ns and writes each case as
NAME_1g25, with the option named in the first line of each file. Every case
could be placed in this envelope, so the grade's cases hold at both clocks.
The grade keeps the locked workload case, since the testbench gives its
figures for that case name alone, and the grade's check requires that
program to give the locked files over the grade's envelope.

The model gained two changes with the grade, listed below. Neither moves a
byte of the locked cases.

* A status word that the words ahead of it push into a later status hold
  now waits out that hold. The model let it leave during the hold before,
  and so accepted the locked maxframe case at 0.8 ns, on which the RTL drops
  five words. The model's tests gain a check of two holds 8 clk_mac cycles
  apart, with its wrong-count run (29 tests).
* A corner reading takes every value at its early end except the clk_dac
  period, which it takes at the late end. It stands for the testbench itself
  at the shortest period, sending a word in every clk_mac cycle while a hold
  lasts longest in clk_dac cycles. The random readings pick the period
  together with the rest and seldom pair it with a fast link over a whole
  program. Every case is checked in the corner reading, and the grade's
  cases are also placed with it. The locked cases were placed without it
  and hold in it unchanged.

The grade's commands are given below.

====================================================  ==============================================
Command                                               Result
====================================================  ==============================================
python3 tests/cases/generate.py --grade 1g25          15 cases written as NAME_1g25 (60 files), and
                                                      the locked workload checked
python3 tests/cases/generate.py --grade 1g25 --check  exit 0 with the committed files, and 1 for a
                                                      copy with one sample of a grade's case or one
                                                      word of the locked workload changed
python3 scripts/grade_design.py --check               exit 0 with design_1g25.json, and 1 for a copy
                                                      that names the locked maxframe case
====================================================  ==============================================

Chitral-ULSW testbench, section 14, gives the runs of both grades and what
the maxframe and backpressure cases of the grade change.
