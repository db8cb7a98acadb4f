=============================
Chitral-ULSW testbench
=============================

The testbench ``chitral_ulsw_tb`` (tb/chitral_ulsw_tb.sv) plays one case of
tests/cases through the block, instantiated once as ``dut``, and checks it
against the reference model's expected results and against the rules of the
interface document (Chitral-ULSW interface and behaviour) that need no
model. It treats the block as a black box with the ports of section 1 of the
interface document. It runs from the repository root in the open simulator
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
period to 1 ps never drifts. scan_clk, test_mode, scan_en and scan_in are held
at 0.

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
every fourth clk_dac edge after it (section 8.1 of the interface document).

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
====  ===========  ==========================================================

The bench follows the packets that it sends. It notes each frame whose last
word has been taken (sequence number, offset and symbol count), each write
of CH0_ADVANCE or CH1_ADVANCE, and the capture edge of each strobe. A frame
cut by a MAC reset is not noted. After a converter reset the bench counts the
rest of a cut packet, as the MAC side does, and starts its records of frames
and advances again.

4 Checks
========

The checks are listed below with the rule that each holds. Section numbers
are those of the interface document.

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
     - every clk_mac edge, from the fourth edge of the first reset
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

The overlap bound follows from section 7.6. The old chain's last valid
sample comes 61 + FD_TAPS samples after the start of its last symbol, and
the new chain's first sample comes one symbol (4 samples) after that start,
so the two overlap by at most 57 + FD_TAPS plus the difference of the
integer delays. With FD_TAPS at its largest accepted value of 8 and integer
delays of 3 and 0, that is 68.

The watchdog bound is twice the sum of every wait and reset of the program,
two clk_mac cycles for each word and strobe, the playing time of every frame
sent (4 samples a symbol, its offset and the launch base, and 512 samples),
and the drain of END, plus 5 us.

5 Frame timeline and cutover landing
====================================

The bench rebuilds the frame timeline of section 5.4 from what it drove and
what the block reported, and places every frame start on a clk_dac edge.
Edges below are counted in clk_dac cycles.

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
the replay latency of section 7.7 and D_i = (1024 C - A) >> 8 is the
integer delay of section 6. L is taken from the first frame of the run. Every
later first sample after a silence on either chain must then be the first
sample of a rebuilt frame start at the same L. At a cutover the new chain's
first frame follows the old chain's last frame, which started at T_p, so its
first sample must come at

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
rules and design review findings (DR, SR) that it covers. Every run also
holds the checks of section 4.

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
       bits; register widths, read-only and unknown addresses
     - sections 2.1, 4, 7
   * - +case=cutover
     - A cutover to chain 1 at 40 and back to chain 0 at 44, with unequal
       advances, gains and frequencies
     - DR-02, DR-05, SR-1, SR-5
   * - +case=wrap
     - Frames 1019 to 4 with a cutover to 2 armed before 1021 arrives
     - DR-03
   * - +case=arming
     - A strobe with no frame, stale, late, accepted and repeated arming,
       an overrun strobe during a long offset
     - DR-07, section 5.3
   * - +case=reset_mac
     - A MAC reset in mid-packet while a frame plays, a header in the first
       cycle after it, the cut frame sent again
     - DR-08, section 8.2
   * - +case=reset_dac
     - A converter reset in mid-packet, the rest of the packet in the first
       cycle after it, registers read after it, a stale frame number
     - DR-05, DR-08, SR-2, SR-4, section 8.1
   * - +case=maxframe
     - A 256-word frame of 2,550 symbols followed back to back by a
       32-symbol frame, bad headers and unknown packets
     - DR-13, section 2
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
kit's cell models in the four-state simulator. The results are given below.
Run times are those of the two-state simulator on one thread.

=======================  =========  ==========  ========  ==========================
Run                      Two-state  Four-state  Time, s   Cutover landing, samples
=======================  =========  ==========  ========  ==========================
+case=workload           pass       pass        3.6       1,944 (486 symbols)
+case=modulation         pass       pass        1.3
+case=cutover            pass       pass        1.9       1,359 and 1,400
+case=wrap               pass       pass        3.3       1,244
+case=arming             pass       pass        2.2       1,360
+case=reset_mac          pass       pass        0.9
+case=reset_dac          pass       pass        0.8
+case=maxframe           pass       pass        1.8
+case=backpressure       pass       pass        1.0
+case=advance            pass       pass        4.6
+case=timeline           pass       pass        1.3
+case=timeline +seed=5   pass       pass        1.4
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
four-state simulator, and a timeline one sample off at a cutover.

9 Known misses
==============

The points below are not checked by the bench.

* Scan and the shift mode are not exercised. The scan inputs are held at 0.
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

10 Surviving mutants
====================

The sign-off mutant draw is caught at 26 of 30 over all modules and 17 of 20
in control logic, above both bars. The survivors below were each read, and
none has a better test yet.

* The synchronous reset of the half-band's delay line stuck inactive. After
  a converter reset the chains run on zeros for far longer than the filter
  span before any frame can start, so the old contents never reach a valid
  sample. No test at the ports can see it.
* The divider phase register's reset value with bit 1 inverted. Its count
  then runs 2, 1, 0, 3, which gives the same enables, and only the release
  flag rises two clk_dac cycles earlier, before any clk_qtr edge sees it.
* The test select of the clk_mac root multiplexer stuck at 0. It acts only
  with test_mode at 1, which the bench never drives. The scan shift
  simulation of the own checks covers the multiplexer in the netlist.
* Bit 1 of the status FIFO's read pointer as seen by the write side stuck at
  0. It can only make the FIFO count itself full too early, and the
  backpressure run checks only that words received and OVERFLOW add up to
  the words made, which still holds. A check of exactly which words a full
  FIFO keeps would catch it.
* The status FIFO's held clear request stuck at 0. It acts in the reset
  handshake, and no run was traced to see why the reset_mac run misses it.
* Bit 6 of the drain counter's decrement inverted. The drain then ends at
  another time, which is visible only in the STATE register's clock bits
  read in the right cycles.
* Bit 0 of the MAC-side count of remaining packet words inverted. It changes
  how much of a packet cut by a converter reset is discarded. The reset_dac
  run cuts one packet and does not catch it. Why was not traced.
