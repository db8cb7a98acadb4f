=============================
Chitral-ULSW testbench
=============================

The testbench ``chitral_ulsw_tb`` (tb/chitral_ulsw_tb.sv) plays one case of
tests/cases through the block, instantiated once as ``dut``, and checks it
against the reference model's expected results and against the rules of the
interface document (Chitral-ULSW interface and behaviour) that need no
model. It treats the block as a black box with the ports of Chitral-ULSW
interface, section 1. It runs from the repository root in the open simulator
(two-state, ``--binary --timing``) and in the four-state simulator, which is
the one that sees unknown values. It uses no DPI, writes no file and sets no
parameter of the design.

A run passes when its last line is ``BENCH PASS``. Any difference, extra or
missing sample or status word, or broken rule prints an ``ERROR`` line with
the simulation time, and the run ends with ``BENCH FAIL`` and the first
error. The run stops at the tenth error.

1 Options
=========

The bench takes the options below.

==================  ==========================================================
Option              Meaning
==================  ==========================================================
+case=NAME          case to play, read from tests/cases/NAME.*.hex
+period_ns=P        clk_dac period in ns, 0.888889 when absent
+seed=N             0 to 2 idle clk_mac cycles after each word, in a sequence
                    seeded by N
==================  ==========================================================

The idle cycles of ``+seed`` lie inside the reference model's open timing,
which allows up to two clk_mac cycles beyond each transfer, so a case keeps
its expected results. A missing or empty case file fails the run.

2 Clocks, drive and sampling
============================

clk_dac runs at the period of ``+period_ns`` and clk_mac at 2.0 ns, with its
rising edges 0.37 ns after the clk_dac grid, so that no edges of the two
clocks meet. Edges are placed at absolute times, so the rounding of each half
period to 1 ps never drifts. scan_en and scan_in are held at 0, and
test_mode and scan_clk are held at 0 except in the TEST_MODE operation.

The clk_mac inputs (ing_data, ing_valid, sts_ready, frm_strobe) change 0.1 ns
after a clk_mac rising edge, and the clk_mac outputs are sampled 0.05 ns
before it. In the two-state simulator the design's flip-flops can take a
value that the bench assigns at their own edge, so no input changes at an
edge. The tx outputs are sampled at the clk_dac falling edge and counted at
the next rising edge, the edge at which the PHY takes them. Resets change at
least 0.1 ns away from every edge of both clocks.

At time 0 both resets are low. After 20 clk_mac cycles rst_mac_n and
rst_dac_n rise together, and the program starts at the first clk_mac edge at
which ing_ready is high. E_r, the first clk_dac rising edge after rst_dac_n
rises, fixes the clk_qtr phase for the bench. clk_qtr rises at E_r + 8 and
every fourth clk_dac edge after it (Chitral-ULSW interface, section 8.1).

3 Stimulus operations
=====================

The program in NAME.stim.hex is played one operation at a time, each after
the one before has completed. Every operation other than a reset and
WAIT_DAC starts just after a clk_mac edge. The operations are given below.

====  ===========  ==========================================================
Op    Name         Played as
====  ===========  ==========================================================
0x00  END          ing_valid low, then wait until both tx valid flags have
                   been low for 2,000 clk_dac cycles and sts_valid for 500
                   clk_mac cycles, then check the totals
0x01  WORD         ing_valid high with the word until a clk_mac edge at which
                   ing_ready is high, the next operation starting at that edge
0x02  WAIT_MAC     wait the given number of clk_mac cycles
0x03  STROBE       frm_strobe high for one clk_mac cycle, captured at the
                   edge after it rises
0x04  RESET_DAC    rst_dac_n low for the given number of clk_dac cycles
0x05  RESET_MAC    rst_mac_n low for the given number of clk_mac cycles
0x06  STATUS_HOLD  sts_ready low at the given number of clk_mac edges while
                   the program goes on
0x07  WAIT_DAC     wait the given number of clk_dac cycles
0x08  MARK         open (aux 1) the throughput window on the chain in data
                   bit 0, or close it (aux 2)
0x09  TEST_MODE    end any status hold with sts_ready high, raise test_mode
                   and run scan_clk for the given number of 10 ns cycles,
                   then lower test_mode. Aux gives the status words that
                   wait in the status FIFO
====  ===========  ==========================================================

test_mode and scan_clk change only while clk_dac, clk_mac and scan_clk are
all low, so the root multiplexers make no clock edge. In test mode the
status link is sampled just before each scan_clk rising edge. The divider
counts scan_clk edges in test mode, so the clk_qtr phase that the timeline
rests on is not known after it, and only END may follow.

The bench follows the packets that it sends. It notes each frame whose last
word has been taken (sequence number, offset and symbol count), each write
of CH0_ADVANCE or CH1_ADVANCE, and the capture edge of each strobe. A frame
cut by a MAC reset is not noted. After a converter reset the bench counts the
rest of a cut packet, as the MAC side does, and starts its records of frames
and advances again.

4 Checks
========

The checks are listed below with the rule that each holds. Section numbers
are those of Chitral-ULSW interface and behaviour.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Check
     - When
     - Rule
   * - Every valid sample of each chain equals the next word of
       NAME.tx0.hex or NAME.tx1.hex, and the counts agree
     - every clk_dac cycle after the first release, and at the end
     - section 7, through the reference model
   * - Every status word equals the next entry of NAME.sts.hex (flag 0x1),
       or is only counted (flag 0x2), and the counts agree
     - every status transfer, and at the end
     - sections 3, 4 and 9, through the reference model
   * - With the count form of NAME.sts.hex, the last word is the OVERFLOW
       read-back, OVERFLOW is not 0, and the words received plus OVERFLOW
       equal the count
     - at the end
     - section 3
   * - tx0_data and tx1_data are 0 while their valid flag is low
     - every clk_dac cycle after the first release
     - section 7.6
   * - ing_ready, sts_valid, tx0_valid and tx1_valid are never unknown
     - from 100 clk_dac cycles after the first release
     - DR-10, seen in the four-state simulator only
   * - ing_ready is low while rst_dac_n or rst_mac_n is low
     - every clk_mac edge, from the fourth edge of the first reset, except
       the first three edges after a fall of rst_dac_n while rst_mac_n is
       high (DAC_FALL_EDGES)
     - sections 8, 8.1 and 8.2
   * - sts_valid is low while rst_mac_n is low
     - every clk_mac edge, from the fourth edge of the first reset
     - section 8.2
   * - tx0_valid and tx1_valid are low during a converter reset
     - from the third clk_dac edge after rst_dac_n falls, in every reset
       after the first
     - section 8.1
   * - ing_ready is high within 64 clk_dac cycles of rst_dac_n rising
     - after every converter reset
     - section 8.1
   * - ing_ready is low at the first two clk_mac edges after clk_dac edge
       E_r + 40
     - after every release of rst_dac_n
     - section 8.1
   * - Every status word that waits when TEST_MODE starts leaves at a
       scan_clk edge in it
     - in TEST_MODE
     - section 1 (test_mode)
   * - Both chains are valid at once only within 68 samples of the later
       chain's first sample
     - every clk_dac cycle
     - sections 5.4 and 5.5, DR-04
   * - Every first sample after a silence on a chain belongs to a frame
       start of the rebuilt timeline, at the run's latency
     - at the end
     - sections 5.4, 6 and 7.7
   * - At every cutover the new chain's first sample lands where the
       timeline puts it
     - at the end
     - sections 5.4, 5.5 and 6, DR-02, SR-5
   * - The run ends within its watchdog bound
     - always
     - a hang of the block or of the bench

The overlap bound follows from Chitral-ULSW interface, section 7.6. The old
chain's last valid sample comes 61 + FD_TAPS samples after the start of its
last symbol, and the new chain's first sample comes one symbol (4 samples)
after that start, so the two overlap by at most 57 + FD_TAPS plus the
difference of the integer delays. With FD_TAPS at its largest accepted value
of 8 and integer delays of 3 and 0, that is 68.

The MAC side takes a fall of rst_dac_n on clk_mac edges, through a
synchronizer of two flip-flops, so ing_ready is low from the third clk_mac
edge after the fall, or from the fourth where the fall lands close to an
edge. The check therefore skips the first three edges after the fall.

The converter side leaves reset at clk_dac edge E_r + 40. Its release reaches
clk_mac through a synchronizer, whose two flip-flops take it at the first two
clk_mac edges after that edge, so ing_ready can first be high at the third.
The check counts from the edge that Chitral-ULSW interface, section 8.1,
fixes, so a release that comes early fails it even where ing_ready stays
inside its 64-cycle bound.

The watchdog bound is twice the sum of every wait, reset and test-mode run
of the program, two clk_mac cycles for each word and strobe, the playing
time of every frame sent (4 samples a symbol, its offset and the launch
base, and 512 samples), and the drain of END, plus 5 us.

5 Frame timeline and cutover landing
====================================

The bench rebuilds the frame timeline of Chitral-ULSW interface, section
5.4, from what it drove and what the block reported, and places every frame
start on a clk_dac edge. Edges below are counted in clk_dac cycles.

A strobe captured at a clk_mac edge is seen at T_s, the third clk_qtr edge
after that edge. Each strobe is paired with its outcome on the status link.
Event 0x8 or 0x9 drops it. Otherwise it schedules the frame named by the next
start event (0xC) not yet paired, and that frame starts at

    T_0 = max(T_s + 4 (offset + 24 - C), T_p + 4 n_p)

where C = ceil(A / 1024) for the chain's advance A in force at the strobe,
and T_p and n_p are the start and the symbol count of the frame started
before it on either chain. A strobe that comes while a frame is scheduled
and not started must be dropped, and its event must come before that
frame's start event, since events leave in the order in which they arise. A
strobe seen at the start edge itself is dropped too, and its event may
leave on either side of the start event. A pairing that breaks these rules
fails the run. Each converter reset starts
a new timeline.

The first sample of a frame reaches the tx pins at T_0 + L + D_i, where L is
the replay latency of Chitral-ULSW interface, section 7.7, and
D_i = (1024 C - A) >> 8 is the integer delay of its section 6. L is taken
from the first frame of the run. Every later first sample after a silence
on either chain must then be the first sample of a rebuilt frame start at
the same L. At a cutover the new chain's first frame follows the old chain's
last frame, which started at T_p, so its first sample must come at

    T_p + 4 n_p + L + D_i,new

which is 4 n_p + D_i,new - D_i,old samples after the old chain's last frame
started at the pins. Because L comes from the run's first frame, the check
also holds the two chains' latencies equal. The bench prints a NOTE line for
each cutover with that distance.

Where the status FIFO overflows and words are dropped, a pairing that fails
ends the rebuilt timeline there with a NOTE, and the first samples after
that point are not checked. Everywhere else a failed pairing fails the run.

6 Figures
=========

The workload run alone prints the figures below. It fails if it has no
closed throughput window, or no frame start on either chain.

==================================  ===============================================
Figure                              Value
==================================  ===============================================
FIGURE samples_per_kcycle N         valid samples of the window's chain per 1,000
                                    clk_dac cycles between MARK open and MARK close,
                                    rounded down
FIGURE replay_latency_cycles N      the larger of L0 and L1, where Lc is the edge of
                                    chain c's first valid sample less T_0 and D_i of
                                    that chain's first frame
FIGURE latency_mismatch_cycles N    the magnitude of L0 - L1
==================================  ===============================================

7 Runs
======

The runs of the bench are listed below with what each case drives and the
rules and design review findings (DR, SR) that it covers, with the section
numbers of Chitral-ULSW interface and behaviour. Every run also holds the
checks of section 4.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - Case
     - Covers
   * - +case=workload
     - Frames of 300 to 600 symbols back to back in all three modulations,
       register reads in flight, the throughput window on chain 0, and one
       cutover to chain 1
     - throughput, latency of both chains, activity for power
   * - +case=modulation
     - Isolated frames in each modulation with gains up to 4095, NCO
       words across the range, offsets, a spare payload word and spare header
       bits; register widths, read-only and unknown addresses. At the end six
       read-backs wait behind a status hold and leave in 32 scan_clk cycles
       of test mode
     - sections 1, 2.1, 4, 7
   * - +case=cutover
     - A cutover to chain 1 at 40 and back to chain 0 at 44, with unequal
       advances, gains and frequencies
     - DR-02, DR-05, SR-1, SR-5
   * - +case=wrap
     - Frames 1019 to 4 with a cutover to 2 armed before 1021 arrives
     - DR-03
   * - +case=arming
     - A strobe with no frame, stale, late, accepted and repeated arming,
       an overrun strobe during a long offset. Then a cutover back to chain
       0, with a strobe that overruns the old chain's last frame while the
       oldest ready frame waits in the other chain's map
     - DR-07, sections 5.3 and 5.4
   * - +case=reset_mac
     - A MAC reset in mid-packet while a frame plays, a header in the first
       cycle after it, the cut frame sent again. Then four MAC resets at
       packet boundaries, each after a whole frame packet (a bad header) and
       40 writes to an unused address, with a wait one clk_mac cycle longer
       each time, so that one meets the parser on a write's header. None may
       send 0xB
     - DR-08, section 8.2
   * - +case=reset_dac
     - A converter reset in mid-packet, the rest of the packet in the first
       cycle after it, registers read after it, a stale frame number
     - DR-05, DR-08, SR-2, SR-4, section 8.1
   * - +case=maxframe
     - A 256-word frame of 2,550 symbols followed back to back by a
       32-symbol frame, bad headers and unknown packets. Eight frames of 70
       payload words take every slot and play back to back, so that every
       bank is written above word 64. Then the status FIFO is filled to its
       depth of 16 words behind a status hold four times, with its read
       pointer at 3, 23, 13 and 29, and no word may be lost
     - DR-13, sections 2, 3 and 5.6
   * - +case=backpressure
     - sts_ready held for 4,500 clk_mac cycles while frames and reads go on,
       the status FIFO overflowing
     - DR-14, section 3
   * - +case=advance
     - 33 frames with advances from 0 to 2,048 (0 to 8 samples) in
       quarter-sample steps
     - DR-01, SR-6, section 6
   * - +case=timeline
     - Frames out of order, a missing number, a duplicate, a descriptor
       write meeting a scheduling read in one map, late frames
     - DR-04, DR-06, SR-4, section 9
   * - +case=timeline +seed=5
     - The timeline case with idle clk_mac cycles between words, which moves
       the map write against the scheduling read
     - DR-06

8 Results
=========

Every run was played on the RTL of the block in both simulators, with the
kit's cell models in the four-state simulator. The two-state runs are those
of ``signoff run signoff/chitral_ulsw.toml --only bench,mutants -j 4``, and
their times are the wall times of its logs, on one thread each with other
jobs on the machine. The results are given below.

=======================  =========  ==========  ========  ==========================
Run                      Two-state  Four-state  Time, s   Cutover landing, samples
=======================  =========  ==========  ========  ==========================
+case=workload           pass       pass        1.2       1,944 (486 symbols)
+case=modulation         pass       pass        0.5
+case=cutover            pass       pass        0.7       1,359 and 1,400
+case=wrap               pass       pass        0.8       1,244
+case=arming             pass       pass        0.7       1,360 and 1,280
+case=reset_mac          pass       pass        0.4
+case=reset_dac          pass       pass        0.3
+case=maxframe           pass       pass        1.0
+case=backpressure       pass       pass        0.3
+case=advance            pass       pass        1.2
+case=timeline           pass       pass        0.7
+case=timeline +seed=5   pass       pass        0.7
=======================  =========  ==========  ========  ==========================

The workload run gives a throughput of 1,000 samples per 1,000 clk_dac
cycles, a replay latency of 55 cycles on both chains and a mismatch of 0.
In the cutover run the first landing is 4 x 340 + 1 - 2 samples, since
chain 0's advance of 300 leaves an integer delay of 2 and chain 1's advance
of 1,700 one of 1. The backpressure run checks its timeline up to the first
strobe whose event the full status FIFO dropped.

Each check was seen to fail on a bad input: case files with one sample,
status word or count changed, the workload case without a cutover, a design
that holds ing_ready high, sts_valid high or a tx valid flag high in reset,
one whose chain tail overlaps the other chain beyond the drain, one whose
ing_ready never rises (the watchdog), a tx valid flag unknown in the
four-state simulator, and a timeline one sample off at a cutover. The two
checks added for the mutants of section 10 fail on the mutants that they
answer: the converter release check on the early release flag in every run,
and the test-mode check on the stuck clk_mac test select in the modulation
run. The test-mode check also fails in the four-state simulator on a copy of
the modulation case that declares seven waiting words instead of six.

9 Known misses
==============

The points below are not checked by the bench.

* The shift mode is not exercised. scan_en and scan_in are held at 0, and
  the RTL has no scan chains. Test mode is run with scan_en at 0 only, at the
  end of the modulation run, where it checks the status link on scan_clk.
* The cycle at which status words held through a MAC reset leave is not
  checked, since the interface document does not bound it.
* The clk_mac phase is fixed, so the reset simulation over random clk_mac
  phases asked for by DR-09 is not part of the bench.
* Unknown values are seen only in the four-state simulator.
* Where the status FIFO overflows, the timeline is checked only up to the
  first strobe whose outcome is missing (the backpressure run).
* The advance in force at a scheduling is taken as the last advance write
  taken on the link before the strobe's capture. The cases keep every write
  a guard away from the scheduling on its chain.
* The bench holds the replay latency to its specified 55 cycles at every
  first sample after a silence, so a moved clk_qtr phase or a changed
  pipeline depth fails it. The limit of 120 cycles is a sign-off goal on the
  latency figure.

10 Mutants
==========

The sign-off mutants check was run on the final bench with the default draw
(``signoff run signoff/chitral_ulsw.toml --only bench,mutants -j 4``) and
with a second draw (the same command with ``--seed 2``). The figures are
given below. Before the tests of section 10.1 the default draw was caught at
26 of 30 over all modules and 17 of 20 in control logic.

==================  ======================  ======================  ===================
Draw                All modules             Control logic           Survivors
==================  ======================  ======================  ===================
default, 1.0        29 of 30 (96.7%)        18 of 20 (90.0%)        5, 91, 98
seed 2, 1.0         28 of 30 (93.3%)        18 of 20 (90.0%)        8, 22, 97, 101
default, 1.1        30 of 30 (100%)         18 of 20 (90.0%)        91, 98
seed 2, 1.1         28 of 30 (93.3%)        19 of 20 (95.0%)        5, 8, 97
default, 1.4        30 of 30 (100%)         18 of 20 (90.0%)        91, 97
==================  ======================  ======================  ===================

The row of release 1.4 is run r16_new_base's mutants check, on the RTL with
the read clear and the memory clock gates. Its survivor 91 is the read
pointer clear of default 91 below, and its survivor 97 is the drain counter
mutant of default 98 below; the other numbers moved with the RTL.

In the second draw of release 1.0 one further mutant was proved equivalent
by the check and replaced. Mutant numbers are those of each draw's own list.
The rows of release 1.1 were run on the RTL of commit 6df3f5f, in which the
chains' data registers have no reset (``--only coverage,mutants`` and
``--only mutants --seed 2``). Release 1.2 keeps that RTL and bench, and its
sign-off runs (r12_derivative, r13_release) gave the default draw's row of
release 1.1 again; the second draw was not rerun on it. Release 1.0's survivors default 5 and seed 2,
22 and 101 were resets of such registers and are no longer drawn. The other
survivors of 1.1 change the same text as those of 1.0 with the same number.

10.1 Mutants caught by added tests
----------------------------------

The mutants below survived the bench before, and each is now caught by the
run and the check given.

.. list-table::
   :header-rows: 1
   :widths: 10 36 14 40

   * - Mutant
     - Change
     - Run
     - How it is caught
   * - default 12
     - Bit 1 of the divider phase register's next value inverted, so the
       count runs 2, 1, 0, 3
     - every run
     - The enables and the clk_qtr phase are unchanged, but the release
       flag rises at E_r + 38. ing_ready is then high at the second clk_mac
       edge after E_r + 40 (section 4)
   * - default 25
     - Bit 1 of the status FIFO's read pointer, as the write side sees it,
       stuck at 0
     - maxframe
     - With the read pointer at 3 the FIFO counts itself full at 13 words,
       and three of the 16 read-backs are lost
   * - default 26
     - The test select of the clk_mac root multiplexer stuck at 0
     - modulation
     - The clk_mac domain has no clock in test mode, so none of the six
       waiting read-backs leaves there
   * - default 108
     - Bit 0 of the converter side's count of the packet words passed to
       the parser inverted
     - reset_mac
     - The count never returns to 0 after a frame packet, so a MAC reset
       that meets the parser on a write's header aborts it and sends 0xB
       (three of the four resets)
   * - seed 2, 17
     - Bit 6 of the writer's address stuck at 0 for one bank
     - maxframe
     - A frame of 70 payload words in that bank writes words 64 and up over
       its first words, and its samples differ
   * - seed 2, 98
     - The free flag of slot 5 inverted
     - maxframe
     - The eighth frame of the full-slot test finds no free slot and the run
       stops at the watchdog
   * - seed 2, 100
     - The map read's valid flag stuck at 1
     - arming
     - After the overrun strobe the scheduled frame's descriptor is loaded
       again from the other chain's map, and frame 206 starts as 203

10.2 Survivors
--------------

The survivors below were each traced. Those marked equivalent change
nothing at the ports or in the registers under any input. The others
change only a timing that the interface document leaves open, so no test of
that document can tell them from the design.

* Seed 2, 5 of release 1.1 (clock gating only). The post-reset flush
  inverted at the clk_half enables. Chain 1's clk_half then stops in the
  reset and the flush and runs after it. Its half-band filter is cleared
  from the moment its clock runs, long before chain 1 can be armed, so no
  sample changes, and STATE does not show the flush. The four-state run
  (Chitral-ULSW own checks) counts every chain clock's edges in and after
  the flush and rejects this change, as its bad input
  sim/inverted_half_flush.patch. The survivor is listed in tb/pending.
* Default 5 of release 1.0 (equivalent). The synchronous reset of chain 0's half-band
  delay line stuck inactive. The line has seven clk_half stages. While the
  converter side is in reset the chain's clk_half runs from E_r + 8 and the
  serializer ahead of the line is held at 0, so at least 16 edges fill the
  line with zeros before the release.
* Seed 2, 101 and 22 (equivalent). The reset value of chain 0's half-band
  delay line, and bit 5 of the reset value of chain 0's clk_dac serializer
  output, inverted. The wrong values are held only in reset. After the
  release the chain runs on zeros, and they leave the pipeline within its
  depth while tx0_valid is low, when tx0_data is 0 (Chitral-ULSW
  interface, section 7.6). The first frame after a converter reset starts
  hundreds of clk_qtr cycles later at the earliest, since its words, its
  strobe and the launch base of 24 cycles come first.
* Seed 2, 8 (equivalent). Chain 1's mapper holds its first-symbol flag at 1
  in reset, which gives one false frame-start marker after the release.
  The stages that take a frame's integer delay, fraction and frequency at
  that marker load the chain's frame registers, which the reset has
  cleared, so they keep the values that they hold, and the samples are
  zeros with valid low. Every real frame loads its own values at its own
  marker.
* Default 98 (equivalent). Bit 6 of the drain counter's decrement inverted.
  From 64 the count runs 127, 62, 125, 60 and so on to 67, 2, 65 and 0,
  which it reaches at the 64th step as the design does. Only the test
  drain != 0 is used, for the chain clock enables, so the old chain's
  clocks stop at the same edge, and a second cutover reloads 64 in both.
* Default 91 (timing only). The status FIFO's read-pointer clear is held
  for the whole of the read side's reset request instead of one cycle, so
  after a MAC reset the status words that wait leave later. In the
  reset_mac run sts_valid rises with event 0xB 22 ns after rst_mac_n
  instead of 16 ns, three clk_mac cycles later. Their order and contents are unchanged, and a
  word would be lost only if a fifth arose in those cycles while four wait.
  Chitral-ULSW interface, section 8.2, holds the words until the status
  FIFO takes words again and sets no bound on that.
* Seed 2, 97 (timing only). For one slot, a frame whose descriptor is
  written at the strobe edge T_s does not count as ready. This moves by
  one clk_qtr cycle the first strobe that finds a frame still being
  written. The interface document fixes the outcome at T_s, but leaves open
  the cycle at which the descriptor is written after the frame's last word
  is taken (4 to 24 clk_dac cycles in the timing model), so no case can
  place a strobe on that edge with a known outcome.

11 OVERFLOW read clear
======================

Release 1.3 makes OVERFLOW clear when it is read (Chitral-ULSW interface,
section 4.1). Release 1.3 made the change in the model, the case generator
and the bench of a patched copy; from release 1.4 on the committed bench,
model and generator carry it, and tests/cases/ holds the four new cases
that the generator writes. Every check of the base bench stays.

11.1 Changes
------------

* The model's OVERFLOW is read-to-clear and saturates at 0xFFFF. A reset
  clears the words that wait in the status FIFO and the reads still in the
  ingest FIFO, where release 1.2's model took them as a timing error.
* The plusarg ``+then=A,B`` runs further cases after the first, each from
  both resets with its own records and watchdog. The sign-off takes twelve
  runs at most, so the four new cases run after the backpressure case, in
  one run.
* The bench reads the cases from the ``tests/cases`` folder beside its own
  ``tb`` folder, which is the copy's. The base cases generated there are
  byte for byte release 1.2's.
* The new cases use an accounted form of the status file. It lists every
  status word with its outcome (arrives, may be dropped, dropped, or
  cleared by a reset) and the count at each converter reset and at the end.
  An OVERFLOW read-back value is checked exactly where the timing fixes it,
  and otherwise against the words that the bench saw go missing since the
  read before. At each converter reset and at the end, the invariant of
  Chitral-ULSW interface, section 4.1, is checked.

11.2 Cases
----------

The table below lists the added cases.

===================  ========================================================
Case                 Checks
===================  ========================================================
clear_link           a read-back dropped at the full status FIFO takes and
                     clears the count and is counted (the next read returns
                     exactly 3); two reads back to back return 3 and 0;
                     invariant
clear_same_cycle     back-to-back OVERFLOW reads behind a full FIFO with
                     strobe events between them; 4 drops fell in clearing
                     cycles; the last two values (1 and 1) and the drop
                     counts are checked, the invariant is not
clear_reset_mac      MAC reset while a frame plays, with a read-back waiting
                     in the status FIFO (cleared, not counted) and a read in
                     the ingest FIFO (not carried out); the first word after
                     the reset is a read, which returns 0; a second MAC
                     reset keeps a count of drops; invariant
clear_reset_dac      converter reset with a read-back waiting and an
                     OVERFLOW read in the ingest FIFO; the first word after
                     the reset is a read, which returns 0; later reads
                     return the drops, then 0; invariant in both periods
===================  ========================================================

Each case fails on release 1.2's RTL. With the patched RTL, the bench's
twelve runs pass (8.8 s of simulation against 8.4 s), and mutants and
coverage are those of release 1.2: 30 of 30 and 18 of 20 mutants, the same
two survivors (section 10), and 97.6% of lines and 98.5% of branches. The
default draw puts no mutant in the changed lines; a second draw (seed 2)
put one in the OVERFLOW address compare, which was caught.

11.3 Misses and the status unit bench
-------------------------------------

Three points of the change cannot be reached at the ports in a short run.

* A saturated count needs 65,535 dropped words, each from a packet of its
  own, about 466 us of link traffic.
* A read-back lost in a full merge queue needs four words waiting while a
  MAC reset holds the link, and a read whose header the parser takes in that
  time. Only events 0xB, 0xC and 0x7 arise then for certain.
* A drop in the clearing cycle shows at the ports only if the read-back of
  that clear reaches the MAC, which needs the FIFO full in one clk_qtr
  cycle and free in the next. That rests on the crossing's timing, so a
  design that loses such a drop passes the top-level bench; clear_same_cycle
  does not check the invariant for this reason.

Hand-made mutants of the changed logic confirmed these gaps: a clear taken
on a lost read-back and a clear that wins over a drop of its cycle passed
the top-level bench, while a clear on any read-back, an uncounted dropped
read-back and a count cleared by a MAC reset were caught.

The status unit bench (sim/status_unit_tb.sv, ``make status-unit``)
covers them. It drives the status unit alone, keeps its own model of the
merge queue and the count from the interface document, and compares the
count on every clk_qtr cycle (22,147 cycles) and the invariant at 16 quiet
points. Its scenarios are a read in the first cycle after the converter
reset, random traffic, a read-back lost in a full queue, drops in the
clearing cycle with the link held, back-to-back reads with the FIFO full, a
read-back dropped at the FIFO, both resets with words in flight, a MAC reset
that clears a read-back in the FIFO, and saturation, with a read lost at
0xFFFF and the read that returns 0xFFFF and clears it. ``make
status-unit-bad`` shows it failing on four planted faults: a lost
read-back that clears, a clear that wins over its cycle's drops, a count
that wraps, and uncounted drops at the FIFO, each a patch in sim/ and each
a fault of the sign-off configuration.

The unit bench's own limits: it places the MAC reset hold 16 clk_qtr
cycles after rst_mac_n falls and puts no word in the uncertain cycles at
either end of the hold; it issues no OVERFLOW read while an earlier
read-back of the same value is pending, since two such words look alike at
the port; and it drives four words a cycle with the link free, which the
block never produces but whose outcome the queue's rule defines.

12 Memory clock gate unit bench
===============================

Each of the eight replay banks (256 x 64) and the two sequence maps
(64 x 28) takes its clock through an integrated clock gate
(ICGx2_ASAP7_75t_R, rtl/clock_gate.sv) in its RAM wrapper. The gate's
enable is the macro's ce_in, so the macro's clock pin sees a clk_qtr edge
only in a cycle that reads or writes it. Its test enable is scan_en, which
passes every edge. The macro models act only on an edge with ce_in high,
and the Liberty of the macros gives rd_out only after a clock edge, so the
gated design must give the read data of the ungated one in every cycle.

The unit bench sim/memory_gate_tb.sv (``make memory-gate``) drives replay
and seqmap alone, in the four-state simulator with the kit's cell models
and the project's RAM models, and checks all ten gated clocks at every
clk_qtr edge. It passes when its log holds ``MEMGATE PASS`` and no
``MEMGATE FAIL``, and the simulator exits 0. A run takes under a second.

12.1 Expected access
--------------------

The bench derives each macro's access from the stimulus, by the rules
below, and not from signals of the design.

* Bank b is read when read port 0 is enabled with read_slot[0] = b or read
  port 1 with read_slot[1] = b, and written when the writer is enabled with
  write_slot = b. The address mux gives the readers priority, and the
  stimulus never puts a reader and the writer, or both readers, on one
  bank in a cycle, as the design does not.
* Map c is written when write_enable is high with write_chain = c. It is
  read when the read in force names chain c and the map is not written in
  that cycle. The read in force is the one held from the cycle before, if
  any, and otherwise the one requested in this cycle. A read that meets a
  write on its map is held and issued in the next cycle, and a cycle with
  reset_n low drops the held read. These are the rules of the sequence
  map's read arbitration, in which the writer goes first.

12.2 Checks
-----------

The checks made at every edge are listed below. The gate checks take 1 as
the expectation in a cycle with an access or with scan_en high, and 0 in
any other cycle.

==================  ========================================================
Check               Rule
==================  ========================================================
Gated edges         the rising edges on the macro's clk pin since the last
                    check number exactly 1 or 0 as expected (a glitch or a
                    missed edge fails)
Gated level         the macro's clk pin in the high phase of clk_qtr is the
                    expected 1 or 0, never unknown
Chip enable         ce_in at the edge equals the expected access, so a gate
                    enable that differs from ce_in fails one of the two
Macro read data     every rd_out equals that of a copy of the macro model
                    clocked by the ungated clk_qtr with the same ce_in,
                    we_in, addr_in and wd_in
Port read data      read_data[1:0], read_valid and read_descriptor equal a
                    behavioural model of the ungated banks and maps
==================  ========================================================

At the end the run must have read and written every macro, read and
written each one in adjacent cycles, passed an edge to each on scan_en
alone, read every bank on both ports, held a map read behind a write,
accessed a map in a reset cycle and in the first cycle after a reset, and
made at least 1,000 port reads of written words.

12.3 Scenarios
--------------

The scenarios run in the order below, on a fixed seed. The edge counts are
summed over the ten gated clocks.

===============================================  ======  ========  ======
Scenario                                         Cycles  Accesses  Edges
===============================================  ======  ========  ======
reset, accesses in the first cycle after it           7         6       6
every word of the hot range written                 192       288     288
write and read of one bank in adjacent cycles        50        50      50
read held behind a write of its map                  18        14      14
back-to-back accesses of one bank and one map        36        60      60
idle stretch                                         64         0       0
random traffic                                    2,400     3,912   3,912
sequence map reset in mid-traffic                   247       542     542
reset with the maps idle, reads right after it        9         3       3
scan_en, every edge passes                          204       443   2,000
random traffic after scan_en                        808     1,241   1,241
===============================================  ======  ========  ======

Random traffic changes its rates every 100 cycles between heavy, medium,
light and read-heavy, and idles for 40 cycles in every 400. Nine in ten
accesses fall on the first 24 words of a bank or the first 12 entries of a
map, so that reads find written data. The mid-traffic reset falls in the
cycle after a read met a write on its map, so it drops a held read, and
accesses go on through the reset.

12.4 Figures
------------

The run checks 4,035 clk_qtr cycles, of which 1,143 access no macro and
200 have scan_en high. 297 map reads were held behind a write, and 2,701
port reads returned written words. The figures of each macro are given
below.

==========  =====  ======  ========  ===========  ==================
Macro       Reads  Writes  Accesses  Gated edges  On scan_en alone
==========  =====  ======  ========  ===========  ==================
u_bank[0]     395     158       553          706                 153
u_bank[1]     363     176       539          706                 167
u_bank[2]     368     167       535          698                 163
u_bank[3]     384     147       531          698                 167
u_bank[4]     364     175       539          707                 168
u_bank[5]     343     174       517          672                 155
u_bank[6]     373     159       532          700                 168
u_bank[7]     368     156       524          686                 162
u_map[0]      528     631     1,159        1,291                 132
u_map[1]      494     636     1,130        1,252                 122
==========  =====  ======  ========  ===========  ==================

12.5 Bad inputs
---------------

``make memory-gate-bad`` runs the bench on four patched copies of the RTL,
and each must fail with ``MEMGATE FAIL``. Each is also a fault of the
sign-off configuration. The same patches were applied to copies of the
repository and the top-level bench was run on each (``signoff run
signoff/chitral_ulsw.toml --only bench -j 4``). The results are given
below. The unpatched RTL passes the top-level bench, 17 of 17 items.

=======================  ==================================  ==============  =====================
Patch                    Change                              Unit bench      Top-level bench
=======================  ==================================  ==============  =====================
gate_held_open           bank gate enable held at 1          53,414 gate     passes, 17 of 17
                                                             errors, no
                                                             data error
gate_misses_read         bank gate enable without read       2,760 gate,     fails 4 runs
                         port 1, ce_in unchanged             17,052 data     (workload, cutover,
                                                             errors          wrap, arming)
map_gate_held_open       map gate enable held at 1           11,054 gate     passes, 17 of 17
                                                             errors, no
                                                             data error
map_gate_write_only      map gate enable on writes only,     1,920 gate,     fails all 12 runs
                         ce_in unchanged                     10,435 data
                                                             errors
=======================  ==================================  ==============  =====================

A gate held open changes no function, since each macro acts only on an
edge with ce_in high. It costs clock power alone, and the top-level bench
cannot tell it from the design. This bench catches it at the first idle
cycle. A gate that misses an access leaves rd_out stale, which the
top-level bench sees in the samples once that access carries data, and
this bench sees in the first such cycle both at the gate and in the read
data.

12.6 Limits
-----------

* The cell models have no delays, so the bench checks the gate's logic. A
  glitch from late enables or skew between the gated and ungated clocks is
  left to static timing.
* seqmap's clear and lookup ports are held at 0, since they do not reach
  the macros.
* The bench reaches the macros' pins by their instance names
  (u_replay.u_bank[b].u_macro, u_seqmap.u_map[c].u_macro). A renamed
  instance stops the compile.
* A reader and the writer on one bank in one cycle, which the design never
  issues, is not driven.

13 REVISION register
====================

REVISION at address 0x25 is a read-only register that reads 0x0106 in
release 1.6, with the major release in bits 15:8 and the minor release in
bits 7:0 (Chitral-ULSW interface, section 4.2). A write to it is ignored and a
read of it clears nothing. Every other register and unknown address keeps
its behaviour, so 0x26 and above still read 0. Release 1.5 added the
register at 0x0105 and carried the bench side in a patched copy, as release
1.3 did. From release 1.6 the committed model and case generator carry it,
and tests/cases/ holds the case revision that the generator writes. The
bench itself is unchanged, since it already compares every read-back word
with the model's.

13.1 Changes
------------

* The model returns 0x0106 for a read of 0x25. A write there was already
  ignored, as at every address outside the writable set.
* The generator writes the case revision in the accounted form of section
  11.1, because only that form lets a read be the first word after a MAC
  reset. The case runs after clear_reset_dac in the backpressure run, so
  the sign-off keeps to twelve runs.
* The model's tests gain a check of REVISION before and after a write to
  it, and of 0x26. It is run once with 0x0106 and once with release 1.5's
  0x0105, where it must fail (27 tests).
* The generator writes the 60 files of the other fifteen cases byte for
  byte as before.

13.2 Case
---------

The parts of the case are given below in the order in which they run.

===============  ==========================================  ==========================================
Part             Drives                                      Checks
===============  ==========================================  ==========================================
power-up         REVISION as the first word after the        REVISION reads 0x0106 between reads of
                 power-up reset, then back to back with      OVERFLOW, SLOTS and 0x26, which read 0
                 OVERFLOW, SLOTS and 0x26
writes           writes of 0x0000_0000, 0xFFFF_FFFF,         every read returns 0x0106, STATE reads
                 0x0000_FEFA and 0x0000_0106 to 0x25, each   0x0001 and CH0_GAIN 1024, and no event
                 followed by a read of it                    arises
neighbours       0x24, 0x26, 0x27, 0x21, 0x2D, 0x35, 0x05,   each reads its own register or 0, so a
                 0x65 and 0xA5, each between two reads of    decode that ignores one address bit is
                 REVISION                                    seen
traffic          frames 800 to 804 back to back, with        read-backs in order among the start
                 REVISION read between strobes beside        events, every sample exact
                 LAST_SEQ, OVERFLOW, CH0_GAIN, STATE, 0x26
                 and CH0_FREQ
MAC reset        rst_mac_n low for 8 clk_mac cycles while    REVISION, then OVERFLOW at 0, as the
                 frame 805 (1,500 symbols) plays             first words after the reset
full FIFO        20 reads of REVISION behind a status hold   those that arrive read 0x0106, the drops
                 of 400 clk_mac cycles, then OVERFLOW and    are counted, and OVERFLOW returns them
                 REVISION
count standing   20 reads of CH0_GAIN behind a hold, then    the first OVERFLOW returns every drop
                 REVISION, OVERFLOW, REVISION, OVERFLOW      that the bench counted, so the read of
                 and REVISION                                REVISION before it cleared nothing
converter reset  rst_dac_n low for 24 clk_dac cycles with    the count at the reset (the invariant of
                 a count standing                            Chitral-ULSW interface, section 4.1), then
                                                             REVISION as the first word after it and
                                                             OVERFLOW at 0
===============  ==========================================  ==========================================

The case has 421 steps and lasts 23,184 clk_dac cycles at the late reading.
It sends 13,160 samples on tx0, and 131 status words, of which 58 are
REVISION read-backs. Of these, 54 arrive in every timing, 2 may be dropped
and 2 are dropped.

The bench matches a received word with the first entry that may pass and
equals it. A REVISION read right after the full FIFO part would be taken for
one of its lost read-backs, so OVERFLOW is read first there.

13.3 Results
------------

The checks were run with ``signoff run signoff/chitral_ulsw.toml --only
lock,design,bench -j 6`` on release 1.6's RTL, in which each bit of REVISION
comes from a tie cell. Lock passed 3 of 3 items, design 14 of 14, and bench
17 of 17 in 12 runs. The revision case ended its backpressure run with
``BENCH PASS``. In its first reset period 21 words were dropped, of which
the OVERFLOW read-backs returned 12 and 9 stood in the count at the
converter reset.

Each faulty copy below is release 1.6's RTL with one fault, except the
first, which is the RTL without REVISION as committed before release 1.6.
The table gives the first error of each. Design passed in every copy.

==============  ===================================  =====================================================
Copy            Fault                                Result
==============  ===================================  =====================================================
zero            a read of 0x25 returns 0             revision case, status word 0 is 10250000, expected
                                                     10250106 (10 errors, the limit), 16 of 17 items
tie 8           the tie of bit 8 low, so REVISION    revision case, status word 0 is 10250006, expected
                reads 0x0006                         10250106 (10 errors), 16 of 17 items
release 1.5     REVISION holds 0x0105                revision case, status word 0 is 10250105, expected
                                                     10250106 (10 errors), 16 of 17 items
address 0x26    REVISION answered at 0x26 instead    revision case, status word 0 is 10250000, expected
                                                     10250106 (10 errors), 16 of 17 items
address 0x24    REVISION answered at 0x24 instead,   revision case as for 0x26, and the workload,
                ahead of SLOTS                       reset_mac, reset_dac and maxframe runs at their
                                                     SLOTS reads (status word 19 of workload is
                                                     10240106, expected 10240000), 12 of 17 items
alias 0xA5      REVISION also at 0xA5                revision case, status word 30 is 10a50106,
                                                     expected 10a50000 (1 error), 16 of 17 items
clears          a read of 0x25 clears OVERFLOW       revision case, OVERFLOW read-back 10230001, 4 words
                                                     were dropped since the count was last cleared (3
                                                     errors), 16 of 17 items
==============  ===================================  =====================================================

13.4 Misses
-----------

* The bench sees only the value 0x0106. That each bit comes from a tie
  connection that the metal layers alone can move is a property of the
  layout and is checked there.
* The bench matches a received word with the first entry that may pass and
  equals it, so among equal REVISION read-backs it cannot tell which one was
  dropped, and a word that arrives in place of a dropped one is taken for
  it. The case reads OVERFLOW between such read-backs where that would hide
  a fault (section 13.2).
* A REVISION read-back lost in a full merge queue is not reached at the
  ports, for the reason given in section 11.3.
* In the accounted form a timeline pairing that fails gives a NOTE and not
  an error (section 5). The revision case's timeline was checked to its end.
* Coverage and mutants were not run for release 1.6, and the case was not
  run in the four-state simulator or on the netlists.
* No read of 0x25 is sent with header bits set outside the type and the
  address.

14 Speed grade of 1.25 GHz
==========================

The 1.25 GHz grade is the same design signed off with clk_dac at 0.8 ns
(signoff/chitral_ulsw_1g25.toml on design_1g25.json, which
scripts/grade_design.py writes from design.json). clk_mac stays at 2.0 ns.
The grade runs this bench unchanged, and the bench takes the period from the
description's first clock.

The locked cases are generated for clk_dac periods from 0.888889 to 1.0 ns.
A status hold and the link's timing are counted in clk_mac cycles, while a
program waits in clk_dac cycles, so at 0.8 ns more of a program falls inside
a hold. The grade's runs therefore play the same programs generated for
periods from 0.8 to 0.888889 ns (Chitral-ULSW reference model, section 12),
named NAME_1g25, with the seeds and the twelve runs of design.json. These
cases hold at both grades. The workload run keeps the locked case, because
the bench prints the figures of section 6 only for the case named workload,
and the generator checks that its program gives the locked files at 0.8 ns.

With the locked cases at 0.8 ns, the two runs below failed. The table gives
the first error, its cause as a probe of the status unit showed it, and what
the grade's case changes. Its expected files are those of the locked case.

============  ===================================  =====================================  ==================================
Case          First error at 0.8 ns                Cause                                  Grade's case
============  ===================================  =====================================  ==================================
maxframe      104 status words received, 109       The wait after the third status        Each of the four waits after a
              expected                             hold's 16 reads is 486 clk_dac         hold's reads is 572 clk_dac
                                                   cycles, 389 ns at 0.8 ns. The fourth   cycles. The fourth hold starts
                                                   hold starts 422 ns after the third,    490 ns after the third, and the
                                                   while 5 of the third's read-backs      109 words arrive with none
                                                   still wait, so 5 of the 16 behind it   dropped
                                                   are dropped
backpressure  last status word 10220593 is not     The 4,500 clk_mac hold lasts 11,250    The wait before the final read
              the OVERFLOW read-back               clk_dac cycles at 0.8 ns and 10,125    is 3,390 clk_dac cycles instead
                                                   at 0.888889 ns. The final OVERFLOW     of 2,866, and its read-back
                                                   read arrives 126 ns before the hold    leaves 144 ns after the hold.
                                                   ends and is dropped in the full FIFO   17 words arrive and OVERFLOW
                                                                                          returns 27, of 44 generated, as
                                                                                          for the locked case at 0.888889 ns
============  ===================================  =====================================  ==================================

The other waits that differ move by 1 to 25 clk_dac cycles, and none
changes an outcome. In the locked maxframe case at
0.888889 ns the fourth hold starts 464 ns after the third, after the third
hold's 16 words have left at one a clk_mac cycle from 402 to 432 ns.

The runs of both grades are given below, each by ``signoff run CONFIG --only
lock,design,bench -j 6``.

=====================================  ============  ==============================
Configuration                          clk_dac, ns   Result
=====================================  ============  ==============================
signoff/chitral_ulsw_1g25.toml         0.8           pass, 17 of 17 bench items
signoff/chitral_ulsw.toml              0.888889      pass, 17 of 17 bench items
Grade's cases, description at          0.888889      pass, 17 of 17 bench items
0.888889 ns (design and bench)
=====================================  ============  ==============================

Both grades give a throughput of 1,000 samples per 1,000 clk_dac cycles, a
replay latency of 55 cycles and a mismatch of 0. The grade's cases were run
in the two-state simulator alone, and coverage was not run on them.

In the grade's mutation check, mutant 18 (u_seqmap.access_index_q[3] stuck
at 0) first survived, while the locked timeline case catches it at 0.888889
ns. The held index is used only when a scheduling read meets a descriptor
write in its map and is issued one clk_qtr cycle later. At 0.8 ns none of
the timeline case's five attempts put the two in one clk_qtr cycle, with or
without +seed=5, because whether they meet depends on the phase of clk_mac
against clk_qtr. The grade's timeline case therefore adds six attempts,
with waits of 2, 4, 3, 5, 1 and 3 clk_mac cycles before the strobe
(frames 176 to 266). The held reads of entries 9 and 57 (frames 201 and 185)
then read entries 1 and 49 in the mutant, and LAST_SEQ returns 0. The
check now catches 30 of 30 mutants, mutant 18 by the timeline_1g25 runs.

15 Four-bank replay unit bench
==============================

The replay unit of the four-bank derivative (rtl/replay_4bank.sv) stores
two words to a 128-bit row in four fakeram_256x128 banks, posts rows
through a write queue of two, and answers each read from rows fetched
ahead of time over one fill path (Chitral-ULSW block plan, section 11). Its
unit bench sim/replay_unit_tb.sv (``make replay-unit``) drives the unit
alone in the four-state simulator, with the kit's clock gate model and the
project's model of the 256 x 128 macro. It plays the parser, the cutover
controller and both frame readers, keeps a flat memory of 8 slots of 256
words as its reference, and watches the macro pins. A run passes when its
log holds ``REPLAY PASS`` and no ``REPLAY FAIL``, and the simulator exits 0.

Each run plays the directed cases of section 15.3 and then random traffic
on the seed of ``+seed`` (1 when absent) for the number of cycles of
``+cycles`` (20,000 when absent). The directed cases are the same in every
run.
``make replay-unit`` runs seeds 1 to 4 in about 4 s, and ``make
replay-unit-bad`` runs the planted faults of section 15.6. Both are part of
``make own-sims``.

15.1 Drive
----------

Every action is planned for a clk_qtr cycle of 3.556 ns and driven 0.2 ns
after its rising edge, and every input whose enable is low carries a random
value. The bench keeps to the rules below, which are those of the units
around the replay unit (Chitral-ULSW block plan, sections 11.2 and 11.3,
and Chitral-ULSW interface and behaviour, sections 5.4 and 5.6), counted in
clk_qtr cycles. It checks its own drive against them and fails with ``bench
broke a protocol rule`` where a case breaks one.

==================  ==========================================================
Action              Rule
==================  ==========================================================
Frame write         one frame at a time into a free slot, its words in order
                    from word 0, at most one a cycle
Frame end           slot_ready or slot_abort with the last write, or
                    slot_abort alone after it
Next frame          word 0 at least 3 cycles after the frame end before it
Freed slot          written again from the cycle after its last read
Descriptor read     fetch_enable for a ready slot, at least 2 cycles after its
                    slot_ready and 4 after the previous word 0, with one frame
                    scheduled at a time
Word 0              by a reader with no frame, at least 3 cycles after the
                    descriptor read and 10 after the reader's last read
Word 1              exactly 2 cycles after word 0
Word 2              at least 5 cycles after word 0
Later words         at least 10 cycles apart
Last read           frees the slot, and the words after it stay unread
Reset               reset_n low for 1 to 4 cycles. What was planned for its
                    first cycle is still driven, and every slot is free after
                    it
==================  ==========================================================

Word 1 follows word 0 by two cycles, as the frame reader issues it. Each
data word carries its frame number and word number in its upper 24 bits, so
a message names the frame and word that were read in its place.

15.2 Checks
-----------

The checks are listed below. A macro access is taken at each rising edge of
the macro's gated clock with ce_in high, as a write where we_in is high and
as a fetch otherwise.

==============  ==============================================================
Check           Rule
==============  ==============================================================
Read data       read_data of each reader, 0.8 ns into the cycle after the
                read, equals the flat memory's word
Posted rows     every write at a macro pin is the oldest posted row still
                waiting, in row 128 (s mod 2) + w / 2 of bank s / 2, with
                {odd, even} at an odd word and {0, even} at an even word with
                the frame end. A row of a frame cut off by slot_abort may be
                left out
Queue bound     after every edge at most two posted rows wait, rows of cut-off
                frames aside
Hold bound      no row waits 32 cycles, and none is left at the end of a case
Reset           rows that still wait after the first edge of a reset, and
                words written in a reset cycle, are never written
Fetches         at most one bank read a cycle, each for a fetch that was asked
                for, the first row ahead of reader 0 and reader 0 ahead of
                reader 1, never a row that waits in the write queue, and no
                cycle without a fetch while one can go
Memory          after each case every macro row holds the last row written to
                it at the pins, unknown where none was, and the last ready
                frame of each slot stands in its rows as the flat memory holds
                it, with 0 above the last word of an odd word count
Unknowns        ce_in and we_in are known at every gated edge, and so are the
                address and data of every write
Meets           each directed case reaches the meet that it is written for
==============  ==============================================================

The first row is asked for from the cycle after the descriptor read, and a
reader's next row from the cycle after its read of word 0 or of a later even
word. A reader's new fetch replaces the one that it still waits for. A fetch
past the slot's 128 rows may read any row of the bank, since its row is
never used. The fetch rules are those of the arbitration of Chitral-ULSW
block plan, section 11.3. They are checked at the pins because every fetch
window has a cycle to spare, so an arbitration that takes the sources in
another order still gives the right words (section 15.7).

15.3 Directed cases
-------------------

The directed cases run in the order below. Each must reach the meet in its
last column, which the bench counts from its own drive and from the rows
that wait at the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Drives
     - Meet
   * - Both readers on one bank
     - Frames in slots 0 and 1 played with every even word of both readers
       in one cycle and reader 1's word 2 at its earliest, then reader 1's
       word 0 in the cycle of reader 0's word 4 in slots 6 and 7
     - both readers fetch from the two slots of one bank in one cycle
   * - Writer and a reader on one bank
     - A 100-word frame in slot 3 posts a row every second cycle while slot 2
       is read, each fetch of slot 2 meeting a waiting row. Then six 7-word
       frames in slot 3 post their last two rows in consecutive cycles, one
       cycle before, with or after the request of slot 2's first row, whose
       word 0 is read at its earliest
     - a fetch on a bank with a row waiting
   * - Three fetches in one cycle
     - The first row of slot 2 and the row 2 fetches of slot 4 (reader 0, 3
       words) and slot 5 (reader 1) asked for in one cycle, slots 4 and 5 on
       one bank, while slot 3 is written beside slot 2
     - the first row and both readers' fetches in one cycle
   * - Odd word counts and 256 words
     - Frames of 1, 3, 255 and 256 words in slots 1, 2, 4 and 7, the 255 words
       with random gaps, a 2-word frame, and a 5-word frame read to word 3
     - frames of 1, 3, 255 and 256 words each read whole
   * - Slot rewritten beside a read
     - Reader 0 plays 40 words of slot 6 while slot 7 is written, read,
       freed and written again twice
     - a write of one slot and a read of the other slot of its bank in one
       cycle
   * - Fetch of a queued row
     - Six 2-word and 3-word frames in slot 2 with the descriptor read 2 or 3
       cycles after slot_ready, and reader 1's read of word 2 of slot 3 one
       or two cycles after slot_ready
     - reported only (section 15.7)
   * - Slot freed and written next cycle
     - Frames in slot 5 whose last read is word 0, 1, 2, 3 or 6, each followed
       by a frame written into the slot from the next cycle
     - word 0 written in the cycle after the slot's last read
   * - Reset
     - 24 resets of 1 or 3 cycles at each offset from a posted row, a held
       even word and a fetch of the writer's bank, 8 of them just after a
       61-word frame's last two rows, each followed by two new frames
     - a reset with a row half assembled, and one that drops a row held in
       the queue
   * - Reset with a row or a fetch held
     - 40 resets of 1 to 4 cycles, each in the cycle after slot 3's writer
       posts a row, from the middle of a 200-word frame (its next word
       written in the reset's first cycle) or at the end of a 60-word or
       61-word frame. A fetch of bank 1 is granted in the reset's first
       cycle, for reader 0's word 6 or word 0 of slot 2, reader 1's word 6
       or slot 2's first row, so the row still waits at the reset's edge.
       In 8 of them slot 4's first row goes ahead of reader 0's fetch,
       which then still waits
     - every reset with a posted row (32) or a fetch (8) still waiting
   * - Frame cut off
     - slot_abort after an even word, with an odd word's write, with the last
       word of a whole frame and with an even word's write, each slot then
       written and read again, and a ready frame ahead of the first cut
     - a cut-off slot's next frame read whole
   * - Random traffic
     - Section 15.4
     -

The bench counts the resets of both reset cases that meet a posted row or
a fetch still waiting at the reset's first edge, and prints the count in its
``REPLAY RESETS`` line. In the first reset case 6 of the 24 timings hold
one, and the others cover the half-assembled row and the writes in the
reset's cycles. The second case fails unless all 40 of its timings hold
one, so 46 of the 64 reset timings do, against 6 of 24 before the second
case was added.

15.4 Random traffic
-------------------

The random traffic runs for 20,000 cycles and then plays every ready frame.
The writer fills a free slot, the lowest or any, with frames of 2 to 9
words (40%), 10 to 41 (30%), 42 to 129 (20%) and of 2, 3, 254, 255 or 256
words (10%), written back to back or with up to 3 idle cycles between
words. Up to 7% of frames are cut off by slot_abort at a random word. The
controller reads the descriptor of the oldest ready frame when the spacing
allows, and the reader that is free first, or either reader, plays it. The
rates of the writer and of the controller, and the share of frames at the
closest spacing, are drawn again every 2,000 cycles, and one reset of 1 to
4 cycles falls between cycles 10,000 and 15,000.

15.5 Results
------------

``make replay-unit`` passed on the four-bank RTL with the bench of commit
42e672d, in 3.7 s. Its four runs are given below.

======  =======  =======  ======  ==========  ============  =======
Seed    Cycles   Frames   Played  Words read  Rows written  Fetches
======  =======  =======  ======  ==========  ============  =======
1       40,922   421      268     4,595       5,945         2,721
2       42,754   398      247     5,463       6,328         3,128
3       40,680   406      254     5,122       6,051         2,967
4       42,617   406      255     5,280       6,168         3,047
======  =======  =======  ======  ==========  ============  =======

The meets that each run reached are given below. The directed cases give
the same counts in every run, and the random traffic adds the rest.

========================================================  ====  ====  ====  ====
Meet                                                      1     2     3     4
========================================================  ====  ====  ====  ====
both readers fetch from one bank in one cycle             13    13    18    14
first row and both readers' fetches in one cycle          1     1     2     2
fetch on a bank with a row waiting                        122   135   135   136
fetch of a row that waits in the write queue              0     0     0     0
write of a slot beside a read of its bank's other slot    371   403   408   398
slot written in the cycle after its last read             33    21    30    32
reset with a row half assembled                           8     8     8     8
rows held at a reset and dropped                          38    38    38    38
reset timings of 64 with a row or a fetch held            46    46    46    46
cut-off slot's next frame read whole                      9     6     5     7
========================================================  ====  ====  ====  ====

Seeds 5 to 24 were run once each and passed as well.

15.6 Planted faults
-------------------

``make replay-unit-bad`` runs seed 1 on four patched copies of
rtl/replay_4bank.sv, and each must fail with ``REPLAY FAIL``. Each is also a
fault of signoff/chitral_ulsw_4bank.toml, whose faults check passed 4 of 4.
The first error of each is given below, from the bench of commit
42e672d.

========================  ======================================  ==================================
Patch                     Change                                  First error
========================  ======================================  ==================================
replay_last_odd_dropped   a frame that ends on an odd word posts  both readers case, row 11 of
                          0 in the high half of its last row      u_bank[0] written with 0 in its
                                                                  high half; 940 errors
replay_writer_first       a fetch waits while the write queue's   writer case, no fetch granted
                          head is on its bank                     while the first row waits, then
                                                                  word 0 of slot 2 read from the
                                                                  frame before it; 176 errors
replay_reset_late         the write queue takes the reset one     first reset case, a word written in
                          cycle late, through a register          the reset's first cycle lands as a
                                                                  row after it, and a held row is
                                                                  written in the cycle after the
                                                                  reset; 49 errors, 32 of them the
                                                                  held rows of the second reset
                                                                  case
replay_odd_slot_offset    the second slot of each bank starts at  both readers case, row 64 of
                          row 64 for writes and fetches           u_bank[0] written with slot 1's
                                                                  row 0
========================  ======================================  ==================================

A writer served first costs a fetch one cycle, which the fetch windows
absorb unless the writer takes the bank in two cycles running. The writer
case makes that happen with the two last rows of a 7-word frame, and the
first row then comes a cycle late at the ports.

15.7 Misses and limits
----------------------

* The read-after-write wait is never reached. A frame's last row is posted
  in the cycle of its slot_ready, its first row is asked for three cycles
  later at the earliest, and the unit writes the row in the first cycle
  without a fetch of its bank. Only one fetch of that bank fits in the two
  cycles between, so a copy of the unit without the wait passes every seed.
  The fetch check would fail such a fetch if it came.
* The order of the fetch sources shows only at the macro pins. A copy that
  serves reader 1 first passes every data check and fails the fetch check.
* At most one row waits across a reset's first edge, since two would need
  fetches of one bank in consecutive cycles.
* Word 1 is always read exactly two cycles after word 0, as the frame reader
  reads it, and a later read of word 1 is not tried.
* The 1-word frame of the odd word count case is shorter than any frame
  that the parser writes, a header and one payload word, and the random
  traffic draws none.
* scan_en is held at 0, so the gates' test enable is not exercised here.
* The macro model has no timing, so the timing of the fill path and of the
  bank writes is left to static timing.
* The bench reaches the macros by their instance names (dut.u_bank[b].u_macro)
  and the model's array (memory). A renamed instance stops the compile.

16 Four-bank derivative's runs
==============================

The four-bank derivative's design description (design_4bank.json) plays
the twelve runs of section 7 on the derivative's RTL. Two cases differ from
release 1.6's, and both are generated for the derivative alone
(``generate.py --derivative 4bank``). The revision case is generated for
REVISION 0x0107 as revision_4bank, and the maxframe run goes on to the
derivative's own case long_frames_4bank (``+case=maxframe
+then=long_frames_4bank``).

16.1 Long frames in bank 1
--------------------------

Slots 2 and 3 share u_bank[1], in rows 0 to 127 and 128 to 255, and bit 6
of the bank's row address is set only by word 128 and up of a frame in
either slot. A frame takes the lowest free slot, so the long frames of the
other cases land in slots 0 and 1, and none of them reaches that bit in
bank 1. The case long_frames_4bank fills slots 0 and 1 first, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Part
     - Drives
     - Checks
   * - Slots 0 to 3 taken
     - Frames 900 (QPSK, 320 symbols) and 901 (QAM16, 320 symbols) take
       slots 0 and 1, then 902 (QAM64, 1,500 symbols, 151 words) and 903
       (QAM64, 2,550 symbols, 256 words) take slots 2 and 3, all before the
       first strobe. The four play back to back
     - SLOTS reads 0x0F once all four are ready. 902 reaches rows 64 to 75
       and 903 rows 192 to 255 of u_bank[1]
   * - Slot 2 written beside slot 3's reads
     - Once 903 plays, 904 and 905 take slots 0 and 1 again and 906 (QAM64,
       1,800 symbols, 181 words) is written to slot 2. 903 to 906 play back
       to back
     - 906 reaches rows 64 to 90. LAST_SEQ and SLOTS are read at the end

16.2 Mutants
------------

The sign-off's mutants check of the derivative was run with the default
draw (``signoff run signoff/chitral_ulsw_4bank.toml --only
lock,design,bench,mutants -j 6``) before and after the case was added. Its
figures are given below.

=========================  ===================  ===================  ===============
Bench                      All modules          Control logic        Survivors
=========================  ===================  ===================  ===============
without long_frames_4bank  28 of 30 (93.3%)     18 of 20 (90.0%)     4, 27, 91, 97
with long_frames_4bank     29 of 30 (96.7%)     18 of 20 (90.0%)     4, 91, 97
=========================  ===================  ===================  ===============

The first row is also that of run r24_4bank_pass. In both runs one more
mutant was set aside by the sign-off's rule for RAM pins and redrawn.
Mutant 27 is bit 6 of u_bank[1]'s address stuck at 1 at the macro's
addr_in. Row r of slots 2 and 3 then shares a macro row with row r + 64,
and frame 902's words 128 and up overwrite its words 0 to 23. The run
``+case=maxframe +then=long_frames_4bank`` catches it in the new case,
with 10 errors, the first at the start of frame 902.

The check names each survivor in a note of its report and in its
mutants.csv, by number, draw, source line and change. The configuration
has no key for a survivor's reason, and a pending row is only for a check
that fails, so the reasons are given here, as those of release 1.6 are in
section 10.2.

* 4 (timing only). The row compare of the read-after-write wait inverted,
  so that a fetch waits for a queued row of its own slot with a different
  row number, and no longer for its own row. The wait acts only while the
  write queue holds a row of the slot being fetched. The replay bank model
  finds that no fetch ever meets its own row in the queue (Chitral-ULSW
  timeline models, section 7.5, variant 3). A frame's rows are all written
  before its first-row fetch (section 15.7), and a slot is never written
  while it is read, so no case through the ports reaches the compare. The
  wait stays in the RTL as a guard against a timeline change that would
  fetch a row while its write is still queued.
* 91 (timing only) and 97 (equivalent). Release 1.4's control survivors,
  the status FIFO's read-pointer clear held for the whole reset request and
  bit 6 of the drain counter's decrement inverted. They change the same
  text as the survivors of section 10.2 (default 91 and default 98 of
  release 1.0), and the same reasons hold, since the derivative keeps those
  units unchanged.
