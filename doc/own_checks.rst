.. ---------------------------------------------------------------------------
.. own_checks.rst : the project's own simulations and their results
.. ---------------------------------------------------------------------------

=======================
Chitral-ULSW own checks
=======================

Nine simulations of the project's own cover what the sign-off command
does not run: a scan shift through every chain of the stitched netlist, a
bench case on the same netlist after a scan load and both resets, a
four-state run of the RTL through reset, reset runs over several seeds that
hold the divider phase and the cutover landing, the same reset runs on the
netlist, a bench of the status unit alone for the OVERFLOW count, a bench
of the replay banks and sequence maps for their clock gates, a bench of
the four-bank derivative's replay unit alone, and a bench of the links at a
converter reset that falls late in a clk_mac cycle. ``make own-sims`` runs
all nine, each with bad inputs on which it must fail, and
exits nonzero on any failure. The benches and their scripts are in
``sim/``, and every run builds in ``build/own_sims``.

The benches run clk_dac at 888.889 ps, the 1.125 GHz grade's period, unless
a grade is named (section 1.8). ``make own-sims-1g25`` runs the test mode
exit, the four-state run and the reset runs on the RTL and on the netlist,
with their bad inputs and the scan shift whose netlist they take, at the
1.25 GHz grade's 800 ps.

``make own-checks`` first runs the layout checks on the final layout (the
clock report, the clock gate checks, the hand-off checks and the floorplan
check, whose results are given in section 3) and then the simulations at
both grades. ``make LAYOUT=chitral_ulsw_4bank own-checks`` runs the same
checks on the four-bank derivative's final layout, without the hand-off
checks and at one grade (section 9).

1 Checks
========

The table below gives each check, its make target and what it runs on.

===========  ===============  ==================================================
Check        Target           Runs on
===========  ===============  ==================================================
Scan shift   scan-sim         netlist written from the final layout's database,
                              with the kit's cell and RAM models, without timing
Four-state   xcheck           RTL, every register starting unknown
Reset phase  reset-sim        RTL over seeds 1 to 10, in two runs of the cutover
                              case
Reset phase  reset-sim-gates  the scan shift's netlist over seeds 1 to 10, each
on netlist                    from its own random power-up state, in the cutover
                              case as generated, with the kit's cell models and
                              the project's RAM models, without timing
Test exit    test-exit        the scan shift's netlist after a scan load, with
                              the kit's cell models and the project's RAM
                              models, without timing
Status unit  status-unit      RTL of the status unit and its link alone, without
                              timing
Memory gate  memory-gate      RTL of replay and seqmap alone, with the kit's cell
                              models and the project's RAM models, without
                              timing
Replay unit  replay-unit      RTL of the four-bank replay unit alone over seeds
                              1 to 4, with the kit's clock gate model and the
                              project's 256x128 bank model, without timing
Link reset   link-reset       RTL of the top level in five converter resets, at
                              both grades, without timing
===========  ===============  ==================================================

1.1 Scan shift
--------------

The netlist is written with its scan outputs from the final layout's
database (``make own-checks``; ``make own-sims`` alone reads the scan
stitching database), which is read and never rebuilt. Taps and fill are
left out, and the eight lockup latches are simulated from the kit's latch
model. With test_mode and scan_en at 1, a pseudo-random stream of the
longest chain's length plus 256 bits is shifted into all 16 scan inputs on
scan_clk. After shift L, each scan output must equal the bit shifted in L
shifts earlier, inverted when L is odd, because every ASAP7 scan flop passes
its QN on and a latch passes its data unchanged. L is the length that the
scan chain report of the flow states for that chain. A chain that is
broken, shorter or longer than stated fails on its first differing bit.

1.2 Four-state reset
--------------------

Both resets are held for 120 ns with both clocks running and are then
released, and the run goes on for 400 clk_dac cycles, to E_r + 399. Every
register starts unknown, and the chains' data registers, which have no
reset, are never initialized. From 32 ns into the reset (16 clk_mac cycles,
the bound given to the synchronous resets to act) to the end, the outputs
below are checked on every clk_dac edge. None may be unknown or
high-impedance at any time, and while the resets are held each must have
the value given in the table, as Chitral-ULSW interface, sections 7.6 and 8,
requires.

====================  =========================
Output                While the resets are held
====================  =========================
ing_ready             0
sts_valid, sts_data   0
tx0_valid, tx0_data   0
tx1_valid, tx1_data   0
scan_out              known
====================  =========================

After a converter reset both chains' clocks stay on for 64 clk_qtr cycles
(DRAIN_CYCLES), so every pipeline runs on zeros before a chain is first
armed. The flush counter is loaded at the release edge E_r + 40 and counts
down on every clk_qtr edge after it, so the flush ends at
E_r + 40 + 4 x 64 = E_r + 296. The run arms neither chain. Chain 0 serves
after the reset and its clocks run on, but chain 1's clocks stop when the
flush ends, so only the flush can clear its data registers.

At the last edge of the run every stage output of both chains, reached
through the design hierarchy, must be known. The probed outputs are listed
below.

=========================  ========  =============================================
Stage                      Clock     Outputs
=========================  ========  =============================================
Mapper                     clk_qtr   mapped_i, mapped_q, mapped_flag, mapped_first
Root-raised-cosine filter  clk_qtr   shaped_even_i, shaped_odd_i, shaped_even_q,
                                     shaped_odd_q, shaped_flag, shaped_first
Half-band serializer       clk_half  half_i, half_q, half_flag, half_first
Half-band filter           clk_half  band_even_i, band_odd_i, band_even_q,
                                     band_odd_q, band_flag, band_first
clk_dac serializer         clk_dac   dac_i, dac_q, dac_flag, dac_first
Delay line                 clk_dac   delayed_i, delayed_q, delayed_first,
                                     window_valid
Farrow filter              clk_dac   interpolated_i_code, interpolated_q_code
NCO                        clk_dac   sine, cosine, sample_valid
Mixer                      clk_dac   mixed_i, mixed_q, mixed_valid
=========================  ========  =============================================

Every rising edge of the six chain clocks is also counted. Each must run
in the flush, and after the flush has ended chain 0's three clocks must go
on while chain 1's, which neither serves nor is armed, must stop, allowing
eight clk_dac edges for the enables.

The run fails if the flush has not ended by its last edge. The bench also
reports the edge at which the flush ends and the edge from which every
probed output stays known. The flush ends 103 edges before the end of the
run, so the run was kept at 400 cycles.

1.3 Reset phase and cutover landing
-----------------------------------

Each seed draws the clk_mac phase, the release of rst_dac_n between 20 and
60 clk_dac cycles and at least 50 ps from a falling clk_dac edge, and the
release of rst_mac_n up to 40 ns before or after it. The bench counts
clk_dac edges from E_r and observes the divided root clocks inside the
clock generator. Both must first rise at E_r + 8 as Chitral-ULSW interface,
section 8.1, states, clk_qtr every fourth edge after it and clk_half every
second.

The case's program starts at the first clk_mac drive point after E_r + 128,
by which edge ing_ready is high in every seed, so its time base is E_r
whichever reset ends last. Like the sign-off bench, the player changes every
link input 100 ps after a clk_mac edge and samples ing_ready 50 ps before
the edge, inside the input delay of the link ports. A strobe that follows a
clk_dac wait therefore rises at the next drive point.

The reference model gives every valid sample of each chain, the run of
back-to-back frames that it belongs to, and its place in that run, counted
in samples from the run's first symbol (script ``expected_samples.py``).
Each sample must equal the model's word. The first sample seen of a run
fixes the run's base edge, and every later sample of that run, on either
chain, must come at the base edge plus its place. The new chain's first
sample at a cutover therefore lands exactly where the model puts it after
the old chain's frames, with no sample missing or repeated.

A run starts from its first frame's strobe, which is taken as the last strobe
seen at T_s before the run's first sample. For each cutover, the RESULT line
of a seed gives the distance of the new chain's first sample from that T_s,
and its clk_dac edge within the clk_qtr cycle counted from E_r. The make
target fails unless every seed passes and gives the same RESULT line.

The two runs are listed below with what each measures.

================  ===============================  ===============================
Target            Program                          Measures
================  ===============================  ===============================
reset-sim-case    cutover case as generated        landing of the new chain after
                                                   the frame before it, against
                                                   the samples of the sign-off
                                                   bench's case files
reset-sim-spaced  copy of the case with every      path from a strobe to the first
                  clk_dac wait that leads into a   sample of the frame that it
                  strobe lengthened by 12,288      launches, against the model run
                  cycles (``space_strobes.py``)    on the copy
================  ===============================  ===============================

In the case as generated, the first frame of each cutover run starts from
its strobe, and every later frame, the new chain's first among them, follows
the frame before it (Chitral-ULSW interface, section 5.4). The script
checks that its samples for this case are those of the case files. In the
spaced copy every frame starts from its own strobe after silence, so its
first sample is fixed by T_s alone.

The figures follow from Chitral-ULSW interface, sections 5.4, 6 and 7.7.
A frame launched at T_s starts 4 (offset + 24 - C) edges later, and its first
sample comes 55 + D_i edges after the start. In the first cutover run,
frames 38 and 39 (320 and 340 symbols) play on chain 0 with an advance of
300 (C = 1, D_i = 2), and frame 40 follows on chain 1 with an advance of
1,700 (C = 2, D_i = 1). Frame 40's first sample then comes at
T_s + 92 + 4 x 660 + 56 = T_s + 2,788, at place 2,641 of the run, 2,639
samples after chain 0's first. In the second run, chain 1 launches frame 42
(C = 2) and chain 0 takes over at frame 44 with an advance of 2,600 (C = 3,
D_i = 1), at T_s + 88 + 4 x 660 + 56 = T_s + 2,784. In the spaced copy,
frame 40 comes at T_s + 88 + 56 = T_s + 144 and frame 44 at
T_s + 84 + 56 = T_s + 140.

1.4 Test mode exit
------------------

The run takes the netlist that the scan shift writes, and so the final
layout's under ``make own-checks``. The kit's model of the 64x28 macro is an
empty box, so the RAMs take the project's models, as the RTL runs do.

With both resets high and test_mode and scan_en at 1, a pseudo-random stream
(seed 1) of the longest chain's length plus 64 bits is shifted into all 16
scan inputs on scan_clk, so that every scan flop, the control registers
among them, holds a bit of it. Every scan output must be known in the last
64 shifts. scan_en then falls, and test_mode falls while clk_dac is low and
before clk_mac starts, so the root multiplexers make no edge. Both resets are
asserted with both clocks running, held for 20 clk_mac cycles and released
together, as the testbench does at power-up.

The program of the reset_dac case is then played from the first clk_mac edge
at which ing_ready is high, which must come within 64 clk_dac cycles of the
release. The case is short and has a converter reset in the middle of a
packet. The links are driven and sampled as in the testbench, with clk_mac at
the same phase against clk_dac, and the outputs are compared as the
testbench compares them. The comparisons are listed below.

==========================================  ==================================
Output                                      Must be
==========================================  ==================================
tx0_data, tx1_data with their valid high    the next word of the case's
                                            tx0 or tx1 file
tx0_data, tx1_data with their valid low     0
sts_data                                    the next entry of the status
                                            file, equal for flag 0x1 and
                                            counted for flag 0x2
ing_ready, sts_valid, tx0_valid, tx1_valid  known from 100 clk_dac cycles
                                            after the release
sample and status word counts               those of the files, once both
                                            chains have been idle for 2,000
                                            clk_dac cycles and the status
                                            link for 500 clk_mac cycles
==========================================  ==================================

The run ends with TESTEXIT PASS, or with TESTEXIT FAIL and the first error,
and stops at the tenth error. Its SHIFT and RESETS lines give the MAC side's
count of a packet's remaining words after the shift and at the release. The
bench's options are given below.

==================  ==========================================================
Option              Meaning
==================  ==========================================================
+case=NAME          case to play, reset_dac in the make target
                    (TEST_EXIT_CASE)
+lengths=FILE       chain lengths from the scan chain report, as for the scan
                    shift
+resets=KIND        both (the default) or converter, which asserts rst_dac_n
                    alone and holds rst_mac_n high
+seed=N             seed of the scan stream, 1 when absent
+packet_count=N     N loaded into the MAC side's packet count at the first
                    clk_mac edge after test mode, in place of what the shift
                    left
==================  ==========================================================

The count is read and loaded through its flip-flops, which keep their RTL
names in the netlist. The player takes the operations WORD, WAIT_MAC,
STROBE, RESET_DAC, RESET_MAC, WAIT_DAC and END, and fails on any other
operation and on a case that counts dropped status words.

1.5 Status unit bench
---------------------

The bench (sim/status_unit_tb.sv) drives the status unit alone and keeps its
own model of the merge queue and of the OVERFLOW count, which clears when it
is read. It compares the count on every clk_qtr cycle and the accounting
invariant at 16 quiet points, over twelve scenarios. Among them are the
points that the top-level bench cannot reach at the ports: a read-back lost
in a full merge queue, drops in the clearing cycle and saturation at
0xFFFF. The run passes with ``STATUS PASS`` and no ``STATUS FAIL``. The
bench, its scenarios and its limits are described in the test plan
(Chitral-ULSW testbench, section 11.3).

1.6 Memory gate unit bench
--------------------------

The bench (sim/memory_gate_tb.sv) drives replay and seqmap alone and checks
the ten gated memory clocks at every clk_qtr edge. Each gated clock must
pulse in exactly the cycles that read or write its memory and in every
cycle with scan_en high, and every rd_out must equal that of a copy of the
memory model clocked by the ungated clk_qtr. The run passes with ``MEMGATE
PASS`` and no ``MEMGATE FAIL``. Its rules of expected access, checks and
scenarios are given in the test plan (Chitral-ULSW testbench, section 12).
With ``FOUR_BANKS`` defined, the bench takes the four-bank replay unit
instead, with the rules of section 9.2.

1.7 Reset phase on the netlist
------------------------------

``make reset-sim-gates`` plays the cutover case as generated on the netlist
that the scan shift writes, the final layout's under ``make own-checks``,
with the reset bench of section 1.3 over seeds 1 to 10. The netlist keeps
no hierarchy, so the bench takes the divided root clocks at the outputs of
their root multiplexers and builds strobe_seen from the release flag and
the two strobe toggle flops, each of which holds the inverse of its RTL
register at QN.

The netlist cannot start from unknown. The handshake registers of the
ingest FIFO (requests, acknowledges and Gray pointers) have no reset, and
the RTL resolves them only because an unknown condition takes the else
branch of an if statement. In the kit's cell models they stay unknown, so
ing_ready is unknown at E_r + 128 and the player would wait until the
bench's time-out of 1 ms. Each seed therefore starts every flop and latch
at random values drawn from the seed itself, which makes each run a start
from a different power-up state. The RAMs start unknown. Every seed must
pass and give the RESULT line of the RTL runs of the same case.

1.8 Clock ratio
---------------

``OWN_SIM_GRADE=1g25`` on any own simulation runs it at the 1.25 GHz
grade. The make target then passes the clk_dac period of design_1g25.json
to the bench (``+period_ns=0.8``), plays the grade's case files
(``NAME_1g25``, Chitral-ULSW testbench, section 14), has the reference
model read the timing over the grade's envelope of 0.8 to 0.888889 ns and
builds in ``build/own_sims_1g25``. clk_mac stays at 2 ns. A name without a
design description fails before any run, and a bench fails at once on a
period that it cannot use. Every bench prints its periods on a PERIODS
line.

The scan shift runs only scan_clk, so its result is the same at both
grades. It runs under the grade because the test mode exit and the reset
runs on the netlist take its netlist. The status unit and memory gate
benches keep their own clk_qtr of 3.556 ns and are not run at the grade.
The link reset bench runs at both grades under ``make link-reset`` itself
(section 1.10).

1.9 Replay unit bench
---------------------

The bench (sim/replay_unit_tb.sv) drives the four-bank replay unit alone,
playing the parser, the cutover controller and both frame readers within
their spacing rules. It checks every word read against a flat memory, every
row written and every fetch at the macro pins against the rows posted and
the fetches asked for, and the macros' contents after each case. Each seed
runs ten directed cases and random traffic of its own. In 46 of the 64
resets of its two reset cases a posted row or a fetch still waits at the
reset's first edge. The run passes with ``REPLAY PASS`` and no ``REPLAY
FAIL``. Its drive, checks, cases and limits are given in the test plan
(Chitral-ULSW testbench, section 15).

1.10 Link at a converter reset
------------------------------

The bench (sim/link_reset_tb.sv) drives the top level on the RTL under a MAC
whose capture flop takes ing_ready, sts_valid and sts_data 800 ps before
each rising clk_mac edge. The MAC's board path may take that much of the
900 ps output budget of the link ports (Chitral-ULSW integration notes,
section 4.1). A word counts as taken by the MAC when ing_ready was high at
its capture with the word valid. clk_mac runs at 2 ns with its edges on odd
picoseconds, and every link input changes 100 ps after an edge.

The run holds five cuts, each started from both resets. In a cut the MAC
sends a first frame (sequence number 0x100), which defines L, and reads
LAST_SEQ. It then sends a frame of 60 payload words (0x101) with two idle
cycles after every word, so that the ingest FIFO never fills. While payload
word k is valid, rst_dac_n falls X ps before the clk_mac edge that would
take it, stays low for the time given below and rises. After the release the
MAC sends the rest of that frame, then a frame of four payload words (0x102)
shaped as a write of 0x5A5A1234 to CH0_FREQ, a read of 0x00, a write of 4095
to CH0_GAIN and a read of 0x03, and then reads 0x00, 0x03 and 0x22. A
strobe schedules frame 0x102, and LAST_SEQ is read once more. In two cuts
the MAC holds sts_ready low from the first read of LAST_SEQ until after the
release, so that its read-back waits at the fall with sts_valid high.

The cuts are listed below.

=====  ======  ==========  =========================
X, ps  Word k  Low, ns     Status link at the fall
=====  ======  ==========  =========================
20     3       3.0         idle
200    5       9.7         read-back waiting
400    8       16.3        idle
620    12      23.9        read-back waiting
780    17      30.0        idle
=====  ======  ==========  =========================

The checks of each cut are given below. The status words must be exactly
the ones listed, in order, once the link has been quiet for 300 clk_mac
cycles. The packet tracker's count is the bench's only probe inside the
block.

==================================  ===============================================
Check                               Must be
==================================  ===============================================
ing_ready, sts_valid, sts_data      unchanged from 800 ps before every clk_mac edge
                                    to the edge, while rst_mac_n is high
ing_ready with ing_valid high,      equal at the MAC's capture and at the edge
sts_valid with sts_ready high
ing_ready outside a converter       high at the capture of every word
reset
ing_ready after the fall            low by the fourth clk_mac edge, as the sign-off
                                    bench allows, and high again within 64 clk_dac
                                    cycles of the rise
packet tracker (u_ingest.u_link)    count 0 after the 60-word frame's last word
status after the first frame        102204FF, L defined as 0xFF, in the cuts
                                    without a waiting read-back
status after the 60-word frame      none, in the cuts with a waiting read-back,
                                    which the converter reset discards
status after the reads              10000000 and 10030400 (CH0_FREQ and CH0_GAIN
                                    at their reset values), 10220501 (L defined
                                    as 0x101 by frame 0x102)
status after the strobe and the     2C000102 (frame 0x102 started on chain 0),
last read                           10220502
tx0 and tx1                         574 valid samples (4 x 128 + 62) on tx0 in one
                                    run and none on tx1, data 0 while valid is low
sts_data                            0 while sts_valid is low
==================================  ===============================================

The run passes with ``LINKRESET PASS`` and no ``LINKRESET FAIL``, and its
CUT lines give each cut's figures. ``make link-reset`` runs it at
888.889 ps and, under release 1.6, at the 1.25 GHz grade's 800 ps in
``build/own_sims_1g25``. ``OWN_SIM_GRADE=1g25`` runs the second alone. The
four-bank derivative's file list differs in the replay unit, which stores
and plays the frames, so the bench also runs under
``LAYOUT=chitral_ulsw_4bank``, at its one grade.

``make link-reset-bad`` runs the bench on a copy whose clk_mac converter
reset is taken straight from its catching synchronizer, without the two
flip-flops after it (``async_converter_reset.patch``), as in the RTL before
they were added. Every cut must fail.

The results below were taken by the link-reset and link-reset-bad targets
at commit 25b1336, with both layouts. Every cut passed on the RTL, with the
figures below. No output changed in a capture window and no transfer was
seen apart.

=========================  ==============================================
Run                        Figures
=========================  ==============================================
Release 1.6, 1.125 GHz     ing_ready low from the third clk_mac edge after
                           every fall and high again 45.1 to 46.1 clk_dac
                           cycles after the rise. 28 status words as
                           expected. tx0 574 samples in each cut, the first
                           162 to 164 clk_dac cycles after the strobe
Release 1.6, 1.25 GHz      the same, high again 45.6 to 47.6 cycles after
                           the rise
Four-bank derivative       the figures of release 1.6 at 1.125 GHz
=========================  ==============================================

On the patched copy every cut failed, with 11 faults, or 13 with a read-back
waiting, and 59 in all, at both grades and in both layouts. The fall drops
ing_ready at once, X ps before the edge, so the MAC takes word k and the
block does not. The packet tracker then ends the 60-word frame one word late
and takes the header of frame 0x102 as its last word, and the four payload
words act as packets. The first lines of the 1.125 GHz run are given below.

::

   LINKRESET FAIL: 745.317 ns fall 20 ps: ing_ready changed 20 ps before the clk_mac edge at 745.337 ns
   LINKRESET FAIL: 745.337 ns fall 20 ps: word a000000000000003: ing_ready was 1 at the MAC's capture and is 0 at the edge
   LINKRESET FAIL: 1129.437 ns fall 20 ps: the packet tracker's count is 1 after the long frame's last word, 0 expected
   LINKRESET FAIL: 1801.437 ns fall 20 ps: after the second frame: status word 0 is 10001234, expected 10000000

The outcomes of each cut on the copy are given below.

==========================  =================================================
Check                       Outcome
==========================  =================================================
capture window              ing_ready changes X ps before the edge, and with
                            a read-back waiting sts_valid and sts_data too
packet tracker              count 1 after the 60-word frame's last word
status after the reads      10001234 and 10030FFF from the payload's reads,
                            then 10001234, 10030FFF and 10220000 (L
                            undefined)
strobe                      28000000 (strobe without frame) and 10220000, no
                            sample on tx0
==========================  =================================================

``make link-reset`` took 1.3 s and ``make link-reset-bad`` 1.7 s for
release 1.6 at both grades, and 0.4 s and 0.7 s for the four-bank
derivative. The CI jobs run both targets under release 1.6, and the
derivative runs them among its own simulations.

The bench runs without timing, so only its own MAC model applies the 800 ps
capture. A fall exactly at a clk_mac edge, where ing_ready may stay high for
one more edge, is not cut, since a run without timing orders the fall and
the edge within their time step as the simulator chooses. clk_mac keeps one
phase against clk_dac in every cut.

2 Failing inputs
================

Each simulation was seen to fail on the bad inputs below, which its own
target builds in ``build/own_sims`` and which must make the check fail. The
outcomes are those of run r17_release.

===========  ===============  ========================================================
Check        Target           Bad input and outcome
===========  ===============  ========================================================
Scan shift   scan-sim-bad     netlist copy with the scan inputs of the first and the
                              last scan flop in netlist order swapped
                              (``swap_scan.py``). Chains 4 and 14 fail, 159 of 256
                              and 125 of 258 bits differing.
Four-state   xcheck-bad       RTL copy whose tx_valid registers lose their reset
                              (``no_reset_tx_valid.patch``). tx0_valid and
                              tx1_valid are unknown on 142 clk_dac edges, from
                              32 ns into the reset to E_r + 42.
Four-state   xcheck-bad       RTL copy whose tx_data registers lose their reset
                              while tx_valid keeps it (``no_output_reset.patch``).
                              tx0_data and tx1_data are unknown on the same 142
                              edges.
Four-state   xcheck-bad       RTL copy whose chain clocks stop at the release
                              without a flush (``no_chain_flush.patch``). 18 stage
                              outputs of chain 1 are unknown at the end, every
                              data word from the root-raised-cosine filter to the
                              mixer.
Four-state   xcheck-bad       RTL copy whose clk_half enables take the flush
                              inverted (``inverted_half_flush.patch``), the second
                              mutant draw's survivor 5. Chain 1's clk_half runs on
                              47 edges after the flush.
Reset phase  reset-sim-bad    seed 11 of the case as generated on an RTL copy whose
                              divider counter resets to 2 (``shifted_divider.patch``).
                              Its divided clocks first rise at E_r + 6, and both
                              landings fall on edge 2 of the clk_qtr cycle.
Reset phase  reset-sim-bad    seed 11 of the case as generated on an RTL copy whose
                              back-to-back frames start one clk_qtr cycle late
                              (``cutover_gap.patch``). Chain 1's first sample comes
                              8 edges after its place, 3,976 and 4,055 samples
                              differ from the model, and each chain sends 8 samples
                              too many.
Reset phase  reset-sim-gates  seed 11 on a netlist copy whose clk_half and clk_qtr
on netlist   -bad             root multiplexers take each other's gated clock
                              (``swap_roots.py``). clk_qtr rises on every second
                              edge after E_r + 8, no sample is sent, and the run
                              ends with 3,185 faults (section 8).
Test exit    test-exit-bad    the same run with rst_dac_n alone after test mode and
                              rst_mac_n held high. The packet count of 94 that the
                              shift left survives the converter reset, so the MAC
                              side takes the case's first 94 words as the rest of
                              a packet. The run stops at its tenth error. The
                              first is status word 0, 28000000 where 2C000200
                              (frame 512 started) is expected.
Status unit  status-unit-bad  copy whose count clears on a read-back that the full
                              merge queue loses (``status_lost_read_clears.patch``).
                              23 errors, the first in the lost read-back scenario,
                              a count of 4 after the lost read and three drops
                              where 8 is expected.
Status unit  status-unit-bad  copy whose read clear wins over the drops of its own
                              cycle (``status_clear_over_drop.patch``). 42 errors,
                              the first in random traffic at cycle 627, OVERFLOW 0
                              where 1 is expected.
Status unit  status-unit-bad  copy whose count wraps past 0xFFFF instead of
                              saturating (``status_count_wraps.patch``). 22 errors,
                              all in the saturation scenario, the first a count of
                              0 after 16,384 cycles of four drops where 65,535 is
                              expected.
Status unit  status-unit-bad  copy that leaves drops at the status FIFO out of the
                              count (``status_fifo_drop_uncounted.patch``). 46
                              errors, the first in random traffic at cycle 600,
                              OVERFLOW 0 where 1 is expected.
Memory gate  memory-gate-bad  copy whose bank gate enable is held at 1
                              (``gate_held_open.patch``). 53,414 errors at the
                              gates and none in read data, the first at cycle 2,
                              an edge on u_bank[0]'s clock with no access.
Memory gate  memory-gate-bad  copy whose bank gate leaves out read port 1 while
                              ce_in keeps it (``gate_misses_read.patch``). 2,760
                              errors at the gates and 17,052 in read data, the
                              first at cycle 5, no edge on u_bank[7]'s clock for a
                              read.
Memory gate  memory-gate-bad  copy whose map gate enable is held at 1
                              (``map_gate_held_open.patch``). 11,054 errors at the
                              gates and none in read data, the first at cycle 2 on
                              u_map[0].
Memory gate  memory-gate-bad  copy whose map gate opens on writes only while ce_in
                              keeps the reads (``map_gate_write_only.patch``).
                              1,920 errors at the gates and 10,435 in read data,
                              the first at cycle 5, no edge on u_map[1]'s clock
                              for a read.
Replay unit  replay-unit-bad  copy whose last row of a frame that ends on an odd
                              word holds 0 in its high half
                              (``replay_last_odd_dropped.patch``). 940 errors, the
                              first a write of row 11 of u_bank[0] that no posted
                              row holds.
Replay unit  replay-unit-bad  copy whose fetches wait while the write queue's head
                              is on their bank (``replay_writer_first.patch``). 176
                              errors, the first a cycle without a fetch while the
                              first row waits, and word 0 of a frame later read
                              from the frame before it.
Replay unit  replay-unit-bad  copy whose write queue takes the reset a cycle late
                              (``replay_reset_late.patch``). 49 errors, 46 rows
                              written after their reset in the two reset cases,
                              and one macro row left wrong, reported after the
                              first reset case and after each of the next two.
Replay unit  replay-unit-bad  copy whose second slot of each bank starts at row 64
                              (``replay_odd_slot_offset.patch``). The first error
                              is a write of row 64 of u_bank[0] with slot 1's row
                              0.
===========  ===============  ========================================================

The replay unit's outcomes are those of its own runs on the four-bank RTL
with the bench of commit 42e672d, and not of run r17_release.

The layout checks have bad inputs of their own, which section 3 gives with
their results. The clock gate checks (``make gating-report-bad``) must fail
when every check of a gate must keep a margin of 889 ps, a full clk_dac
period. In run r17_release all 19 gates failed on hold at SS in the
functional mode.

3 Results
=========

The results below were taken by ``make own-checks`` in run r17_release, on
the final layout that it rebuilt byte for byte from run r16_new_base and on
the RTL of commit 143a44c. ``make own-sims`` took about 80 s of that run,
and the whole of ``make own-checks`` about four minutes.

===========  ======  =========================================================
Check        Result  Figures
===========  ======  =========================================================
Scan shift   pass    16 of 16 chains flushed in 935 shifts. Lengths 677 to
                     679, with eight lockup latches.
Test exit    pass    743 shifts of seed 1 leave the MAC packet count at 94,
                     which the resets clear. tx0 3,970 of 3,970 samples, tx1
                     0 of 0, 14 of 14 status words, each equal to its file.
Four-state   pass    no unknown output from 32 ns into the reset to 400
                     clk_dac cycles after the release, and every output 0
                     while the resets are held. The flush ends at E_r + 296,
                     and every probed stage output of both chains is known
                     from E_r + 105 on. Every chain clock runs in the flush,
                     and chain 1's take no edge after it.
Reset phase  pass    10 of 10 seeds agree in each run. clk_half and clk_qtr
                     first rise at E_r + 8. As generated, the landings come
                     at T_s + 2,788 (chain 1) and T_s + 2,784 (chain 0), both
                     on edge 0 of the clk_qtr cycle, and all 5,284 and 5,524
                     samples equal the model at their places. Spaced, they
                     come at T_s + 144 and T_s + 140, and all 5,408 and 5,648
                     samples equal the model at their places.
Status unit  pass    12 scenarios in 22,147 clk_qtr cycles, with 16
                     accounting checks. 5 reads were taken with a queue drop
                     and 37 with a FIFO drop, and the count stood saturated
                     for 82 cycles.
Memory gate  pass    11 scenarios in 4,035 clk_qtr cycles, of which 1,143
                     access no memory and 200 have scan_en high. 297 map
                     reads were held behind a write, and 2,701 reads
                     returned written words. The figures of each memory are
                     those of Chitral-ULSW testbench, section 12.4.
===========  ======  =========================================================

The chain lengths come from the flow's report and the simulation confirms
them, so a stitching fault that also changed the report would not be
found by this check alone.

In the case as generated, the first strobe of the first cutover run was seen
at E_r + 748 in seeds 1 and 4, E_r + 752 in seeds 2, 3, 5 and 7 to 10, and
E_r + 756 in seed 6. Chain 1's first sample came 2,788 edges later in each,
at E_r + 3,536, 3,540 or 3,544. At commit ab4a2ed (release 1.1) the same
strobe came at those three edges in 8, 19 and 3 of seeds 1 to 30, and every
seed agreed on the RESULT line.

The converter reset alone fails the test mode exit on the packet count.
rst_dac_n reaches the clk_mac registers only through its own synchronizer,
which holds ing_ready and sts_valid low, clears the strobe capture and,
through the ingest FIFO's clear, sets the flag that discards the rest of a
packet. The count itself is reset only from the rst_mac_n synchronizer,
since it must survive a converter reset (Chitral-ULSW interface, section 8.1),
so the MAC side takes the next words as the rest of a packet. The runs
below were made at commit 8de1cbe on the scan stitching database of that
commit, whose shift left a count of 204. With ``+packet_count=0`` the
converter reset alone passed the case for seeds 1 to 5, so no other
register that the shift left changed the outcome there. With
``+packet_count=3`` the case's first three words, register writes of
chain 0, were dropped and the run failed on tx0 sample 9. Seeds 2 to 5 of
the stream left counts of 244, 158, 158 and 156, and gave the same outcomes
as seed 1 with both resets and with rst_dac_n alone. With both resets the
advance, arming, cutover, reset_mac, timeline and wrap cases also passed
(``make test-exit TEST_EXIT_CASE=NAME``). The backpressure, maxframe,
modulation and workload cases use operations that the player does not
take.

The clock gate checks (``make gating-report``, scripts/gating_report.tcl)
time the setup and hold slack at the enable and test enable of every
integrated clock gate, with the derates of the mode's constraints, in both
modes at SS, TT and FF, a session each. A check fails on a negative slack
and on a gate with no timed enable in the functional mode. The 19 gates
are the three root gates, the six chain gates and the ten memory gates.

The layout checks of ``make own-checks`` gave the results below in the
same run, and each was seen to fail on its bad input.

================  ======  ===================================================
Check             Result  Figures and bad input
================  ======  ===================================================
Clock report      pass    worst skew 53.3 ps (clk_dac, SS) in the functional
                          mode and 51.1 ps (scan_clk, SS) in the shift mode;
                          insertion at most 323.8 ps (clk_dac, SS); crossing
                          pairs at most 24.2 ps. Fails on a 5 ps skew limit.
Clock gates       pass    every check met at every corner in both modes.
                          Worst setup +346.2 ps (clk_qtr root gate, SS,
                          functional mode), worst hold +135.2 ps (chain 1's
                          clk_dac gate, FF). The memory gates keep at least
                          +1,804.4 ps of setup and +178.7 ps of hold in the
                          functional mode. Fails at a margin of 889 ps.
Floorplan check   pass    outline 213.030 x 142.020 um as frozen, starting
                          utilization 53.95% of the L's core after scan
                          insertion, every macro inside the core, the 13
                          root cells within 24.8 um of the notch's inner
                          corner, 3.8% SLVT, 16 chains of 677 to 679 flops
                          with 8 lockup latches. Fails on a turned bank, a
                          clk_mac multiplexer moved 60 um west, a moved pin,
                          broken chains and the scan-stitched design drawn
                          on release 1.1's outline (52.34%).
Hand-off SDC      pass    both modes' slacks equal the originals' to 0.000 ps
                          (788 and 776 rows). Fails without the reference
                          pin (301.0 ps apart at SS).
Hand-off views    pass    boundary slacks within -27.0 ps of the flat layout
                          at SS (sts_data[31] setup) and -16.1 ps at FF
                          (sts_data[15] setup). Fails on the writer's
                          abstract, on driving cells in the context and on
                          the FF view read at SS.
================  ======  ===================================================

The sign-off command plants the bad inputs of the own checks as faults of
its own (signoff/chitral_ulsw.toml): the shifted divider and the cutover gap
for the reset runs, tx_valid without reset, the output data without reset,
no chain flush and the inverted clk_half flush for the four-state run, the
four patches of the status unit bench and the four of the memory gate
bench, and, at a release, the converter reset alone for the test mode
exit, a turned bank for the floorplan check, a clock leaf net loaded a
hundred times for the clock report, an abstract obstructed above M7 for the
views check, and a scan netlist written with two scan inputs swapped for
the scan shift. The clock gate checks have no fault there, so their bad
input is the margin of ``make gating-report-bad`` alone. The four patches of
the replay unit bench are faults of the four-bank derivative's sign-off
configuration (signoff/chitral_ulsw_4bank.toml), which also plants the
derivative's own checks' bad inputs (section 9.4).

4 What is not covered
=====================

The scan shift runs without cell timing, so it shows the chains' connections
and inversions but not shift timing, which the timing checks of the shift
mode cover. The kit models only the RVT cells, so the LVT and SLVT cells are
simulated from run-time copies of the RVT models under their names. The RAM
outputs are not used in shift mode and are left as the kit's models give
them.

The cutover landing is not fixed against E_r. The strobe's toggle
synchronizer takes it at the third clk_qtr edge after the capturing clk_mac
edge, and the capture moves against clk_qtr with the clk_mac phase and with
the ingest link's back-pressure, whose ready follows the FIFO's read pointer
into clk_mac. Across seeds the first strobe of a cutover run was captured
within 5.4 ns, more than a clk_qtr cycle (3.56 ns), so the run and its
landing move by whole clk_qtr cycles between seeds. The runs therefore hold
the landing from T_s and its edge within the clk_qtr cycle, not its edge
from E_r.

The four-state run arms neither chain, so tx0_data and tx1_data are only
seen at their idle value of 0, and no frame's samples pass through a
pipeline that the flush has cleared. Only the named stage outputs are
probed, so a register inside a stage that does not reach them by the end of
the run is not checked. The run was also seen to fail, on copies made for
it alone, when sts_data was taken from the FIFO without its gating (498
edges with sts_data unknown), when tx_data was reset to all ones (99 edges
nonzero in reset), when the flush was cut to 8 clk_qtr cycles (12 stage
outputs of chain 1 unknown at the end) and when the run was cut to 250
cycles (the flush had not ended).

The test mode exit runs without timing: ``make own-sims`` alone takes the
scan stitching netlist, ``make own-checks`` the final layout's netlist with
its clock trees, and its make target plays one case after one scan load.
The seven registers outside the chains, the six flip-flops of the reset
synchronizers and the clk_dac gate's enable, are not loaded by the shift,
and their inputs hold them at 1 in test mode. The RAMs hold what the
shift wrote into them. Its bad input rests on the count that the shift
leaves, and a shift that left the count at 0 would let the converter reset
alone pass this case. The sign-off command plants the converter reset alone
as a fault of its own.

The reset runs simulate the RTL without timing, so a capture close to a
clk_qtr edge resolves at once where silicon may take either edge. They
release each reset once, at the start, and play only the cutover case. The
specified latency of 55 cycles is held by the sign-off bench, not here,
since the places of the samples are relative to each run.

The release of rst_dac_n is kept 50 ps from the falling clk_dac edges only,
and the rising edge that becomes E_r may follow it closely. The closest
releases were 21 ps before E_r in seed 3 at 1.125 GHz and 20 ps in seed 5
at 1.25 GHz. Without timing this only decides which edge is E_r, and no
release shares a time step with an edge.

The reset runs on the netlist cover ten random power-up states at each
grade and the case as generated only, without the spaced copy. They show
that the netlist leaves those states as the RTL leaves unknown, not that it
does so from every state.

The four-state run was tried on the netlist at 1.25 GHz with the port
checks, the chain clock counts and the flush, and failed on three counts.
scan_out was unknown throughout, because the scan flops at the chain ends
have no reset and the RTL has no chains. Chain 1's three clocks were
unknown after the flush. Its enable follows the cutover's serving, armed
and drain registers, which are reset but are then loaded under swap and
arm_request, whose inputs include registers without reset that the run
never writes (among them slot_seq and last_seq). The RTL takes the else
branch on an unknown swap and so keeps chain 1 off. With the random
releases of the reset runs, ing_ready was also unknown at E_r + 128, from
the ingest FIFO's handshake registers of section 1.7. These are the cell
models' pessimism where the RTL resolves an unknown condition by its else
branch, and not a fault that the run has shown. No own check rules out a
power-up state from which chain 1's clocks keep running, but the reset runs
on the netlist from twenty random power-up states sent every sample on its
chain at its place. The four-state run on the netlist is not a make
target, and the run of section 1.2 stays on the RTL.

The status unit bench simulates the status unit's RTL alone and without
timing. Its limits are given with the bench in the test plan
(Chitral-ULSW testbench, section 11.3).

The memory gate unit bench runs the kit's cell models, which have no
delays, so it checks the gates' logic only. A glitch from a late enable, or
skew between a gated clock and the ungated one, is left to the clock gate
checks and the sign-off's timing. The bench runs on one fixed seed. Its
stimulus never puts both readers, or a reader and the writer, on one bank
in a cycle, since the design never issues that, so the bank's priority
between them is not exercised.

The clock gate checks time only the pins that case analysis leaves free.
In the functional mode every test enable is held by scan_en at 0, and in
shift the three root gates, whose clk_dac is held at 0, have no check.

5 Release 1.3
=============

Release 1.3's own checks ran at commit a9543ef, where ``make
eco-own-checks`` ran the checks below on the ECO's final layout (run
r14_eco) as it stood. The target is not in later commits, and its figures
are kept here as the record of that release.

=====================  ===================  ======================================
Check                  Target               Result
=====================  ===================  ======================================
Clock trees            clock-report         insertion and skew within limits in
                                            both modes at every corner, as in
                                            release 1.2
Scan shift             scan-sim             16 chains of 677 to 679 flops,
                                            release 1.2's lengths, flushed in
                                            935 shifts
Floorplan              check-floorplan      passes on the ECO's final DEF
Hand-off views         eco-views            constraints and views agree with
                                            the flat layout (-27.0 ps SS,
                                            -16.2 ps FF); abstract equal to
                                            release 1.2's byte for byte
Status unit bench      eco-status-unit      passes on the patched copy; fails on
                                            four planted faults
                       eco-status-unit-bad
=====================  ===================  ======================================

Two of the status unit bench's planted faults were faults of the ECO's
sign-off configuration. The own simulations of release 1.2 (four-state
run, reset phase, test mode exit) were not run on the patched RTL. From
release 1.4 the committed RTL carries the read clear, and the status unit
bench runs among the own simulations (``make status-unit``, section 1.5)
with all four of its faults in the sign-off configuration.

6 Release 1.5
=============

Release 1.5's metal-only ECO, whose make targets stand at its commit
edab3fd and not on release 1.6's main, has own checks of its layout that
``make revision-own-checks`` runs on the revision's final layout as it stands:
the clock report and clock gate checks, the scan shift through all 16
chains, the floorplan check, the hand-off views with the abstract compared
to release 1.4's, and the layer comparison with its bad inputs. Two more
targets support the change. ``make revision-spare-table`` writes the spare
table with each used spare's role and what is left, and ``make
spare-table-bad`` must see the table fail on a role for a cell that the DEF
does not have. ``make revision-trial`` sets a later value by tie pins
alone on a copy and judges it. The results below are those of run
r18_revision.

=====================  ======================  ====================================
Check                  Target                  Result
=====================  ======================  ====================================
Layer comparison       gds-layers              only V1 to M5 differ, M1 mask
                                               equal, base layers and cells equal
                       gds-layers-bad          rejects both planted copies
Spare table            revision-spare-table    52 spares with roles, 448 left
                       spare-table-bad         rejects the planted role
Clock trees            clock-report            insertion and skew within limits in
                                               both modes at every corner; clk_dac
                                               323.8 ps, clk_qtr 310.7 ps at SS
Clock gate checks      gating-report           all met, worst +135.2 ps (hold, FF)
Scan shift             scan-sim                16 chains of 677 to 679 flops,
                                               flushed in 935 shifts
Floorplan              check-floorplan         passes on the revision's DEF
                                               (8 of 8, utilization 53.95%)
Hand-off views         revision-views          constraints and views agree with
                                               the flat layout (-27.0 ps SS,
                                               -16.1 ps FF); abstract equal to
                                               release 1.4's byte for byte
Later value by metal   revision-trial          0x0106 by two tie pins: only M2,
                                               V1, V2 and M3 differ, frozen
                                               check 17 of 17, equivalence 6 of 6
=====================  ======================  ====================================

The layer comparison fails where a layer outside the planned set (V1 to
M5), a cell instance or a cell's content differs, and it passes a layer
whose shapes differ while its merged mask does not, which is the case of
M1: each new V1 via on a cell pin carries an M1 enclosure inside the pin.
Its bad input is also a fault of the revision's sign-off configuration
(revision_gds_on_m6). The own simulations of release 1.4 were not run on
the patched RTL, whose change lies in the read-back multiplexer alone.

7 Release 1.6
=============

``make own-checks`` ran on release 1.6's final layout as it stands (run
r21_grade), with the clock report and the clock gate checks at the
1.25 GHz grade's constraints. The hand-off check holds the functional
constraints of both grades, each written to stand alone, to the slacks of
the files that they come from. Two checks are new. ``python3
scripts/grade_design.py --check``, in ``make check-model``, holds
design_1g25.json to what the script writes from design.json, and fails on
a stale copy. ``generate.py --grade 1g25 --check`` holds the grade's cases
to the generator (Chitral-ULSW testbench, section 14). ``make
path-classes`` is a report, with no limit of its own, and fails only where
a class has no path or a memory master of the layout has no instance.

=====================  ======================  ====================================
Check                  Target                  Result
=====================  ======================  ====================================
Clock trees            clock-report            insertion and skew within limits in
                                               both modes at every corner; clk_dac
                                               318.1 ps, skew 39.3 ps at SS
                       clock-report-bad        rejects a 5 ps skew limit
Clock gate checks      gating-report           all met at 800 ps, worst +135.8 ps
                                               (hold, FF), +277.6 ps (setup, SS)
                       gating-report-bad       rejects a margin of 889 ps
Hand-off constraints   check-sdc               func, func_1g25 and shift agree
                       check-sdc-bad           rejects the lost reference pin
Hand-off views         check-views             agree with the flat layout
                                               (-24.8 ps SS, -15.0 ps FF);
                                               abstract equal to release 1.4's
                       check-views-bad         rejects all three bad inputs
Floorplan              check-floorplan         8 of 8, utilization 54.39%, SLVT
                                               5.1%
                       check-floorplan-bad     rejects the bad floorplan
Scan shift             scan-sim                16 chains of 677 to 679 flops,
                                               flushed in 935 shifts
                       scan-sim-bad            rejects the swapped netlist
Test mode exit         test-exit               reset_dac passes after 743 shifts
                       test-exit-bad           rejects the converter reset alone
Four-state reset       xcheck, xcheck-bad      passes; rejects all four copies
Reset phase            reset-sim               10 and 10 runs agree
                       reset-sim-bad           rejects both copies
Status unit bench      status-unit             passes; rejects all four copies
Memory gate bench      memory-gate             passes; rejects all four copies
Grade description      check-model             grade_design.py --check passes,
                                               fails on a stale copy
=====================  ======================  ====================================

In that run the own simulations ran at the 1.125 GHz clock ratio only, and
the sign-off's bench and gate-level runs were the only ones at 0.8 ns.
Section 8 gives the own simulations of release 1.6 at both ratios.

8 Release 1.6 at both clock ratios
==================================

The own simulations whose result depends on the clock ratio were run on
release 1.6 at both grades with ``make own-sims`` and ``make
own-sims-1g25``, both with ``SCAN_ODB`` set to the final layout's database,
as ``make own-checks`` sets it, at commit d59ed40. The final database and
scan chain report were those of release 1.6's layout, whose final DEF and
netlist are byte for byte those of run r22_release, and they were read and
never rebuilt. The RTL is release 1.6's, unchanged since. At one simulation thread
``make own-sims`` took 114 s and ``make own-sims-1g25`` 144 s.

The clocks and cases of each grade are given below.

=========  ===========  ===========  ===========  ==========  =============
Grade      clk_dac      clk_half     clk_qtr      clk_mac     Cases
=========  ===========  ===========  ===========  ==========  =============
1.125 GHz  888.889 ps   1777.778 ps  3555.556 ps  2000 ps     NAME
1.25 GHz   800 ps       1600 ps      3200 ps      2000 ps     NAME_1g25
=========  ===========  ===========  ===========  ==========  =============

The grade's cutover case differs from the 1.125 GHz one in 8 of its 224
steps and its reset_dac case in 5 of 120, all clk_dac waits, and both give
the same samples and status words as the 1.125 GHz cases.

8.1 Results
-----------

Every check passed at both grades, and no miss is left. The results are
given below.

============  ==================================  ==================================
Check         1.125 GHz                           1.25 GHz
============  ==================================  ==================================
Scan shift    16 of 16 chains flushed in 935      the same run, since only scan_clk
              shifts, lengths 677 to 679          runs
Test mode     reset_dac passes. 743 shifts of     reset_dac_1g25 passes with the
exit          seed 1 leave the packet count at    same figures, released at
              150, which the resets clear. tx0    7,480.900 ns
              3,970 of 3,970, tx1 0 of 0, 14 of
              14 status words, released at
              7,480.994 ns
Four-state    passes. The flush ends at E_r +     passes with the same edge counts
reset         296, every probed stage output is
              known from E_r + 105. Chain clock
              edges in the flush 297 (clk_dac),
              145 (clk_half) and 73 (clk_qtr)
              on each chain, after it 94, 47 and
              23 on chain 0 and none on chain 1
Reset phase,  10 of 10 seeds agree. The divided   10 of 10 seeds agree on the same
as generated  clocks first rise at E_r + 8. tx1   RESULT line. T_s of the first run
              lands at T_s + 2,788 and tx0 at     at E_r + 752 in seeds 2, 5, 6, 7
              T_s + 2,784, both on edge 0 of      and 9, and E_r + 756 in seeds 1,
              the clk_qtr cycle, and all 5,284    3, 4, 8 and 10
              and 5,524 samples equal the model
              at their places. T_s of the first
              run at E_r + 748 in seeds 1 and 4,
              E_r + 752 in seeds 2, 3, 5 and 7
              to 10, E_r + 756 in seed 6
Reset phase,  10 of 10 seeds agree, T_s + 144     10 of 10 seeds agree on the same
spaced        (tx1) and T_s + 140 (tx0), all      RESULT line and sample counts
              5,408 and 5,648 samples at their
              places
Reset phase   10 of 10 seeds give the RTL runs'   10 of 10 seeds give the RTL runs'
on netlist    RESULT line, every seed's first     RESULT line, every seed's first
              strobe at the edge of its RTL run,  strobe at the edge of its RTL run,
              all samples at their places         all samples at their places
============  ==================================  ==================================

In clk_dac edges from E_r the divider, the flush and the cutover landings
are the same at both grades, as section 10.3 of the Chitral-ULSW block plan
requires of the grade. Only the capture of the first strobe moves, by one
or two clk_qtr cycles in six seeds, with the clk_mac phase against the
shorter clk_qtr, and the landings are counted from it.

8.2 Failing inputs
------------------

Each bad input was rejected at both grades. Their outcomes are given
below.

=====================  =============================  =============================
Target and input       1.125 GHz                      1.25 GHz
=====================  =============================  =============================
scan-sim-bad           chains 9 and 14 broken, 256    the same run
                       of 256 and 131 of 257 bits
test-exit-bad          the count of 150 survives the  the same outcome
                       converter reset. 7 errors,
                       the first status word 0,
                       28000000 where 2C000200 is
                       expected. tx0 0 of 3,970,
                       status 5 of 14
xcheck-bad,            tx0_valid and tx1_valid        153 edges
no_reset_tx_valid      unknown on 142 edges
xcheck-bad,            tx0_data and tx1_data unknown  153 edges
no_output_reset        on 142 edges
xcheck-bad,            18 stage outputs of chain 1    18 stage outputs
no_chain_flush         unknown at the end
xcheck-bad,            chain 1's clk_half runs 47     47 edges, 8 stage outputs
inverted_half_flush    edges after the flush, 8
                       stage outputs unknown
reset-sim-bad,         divided clocks first rise at   the same
shifted_divider        E_r + 6, both landings on
                       edge 2 of the clk_qtr cycle
reset-sim-bad,         tx1 lands at T_s + 2,796, 8    the same, tx0 at T_s + 867
cutover_gap            edges late, 3,976 and 4,055
                       samples differ, 8 extra on
                       each chain, tx0 at T_s + 871
reset-sim-gates-bad    clk_qtr on every second edge,  the same, 3,198 faults
                       no sample, 3,185 faults
=====================  =============================  =============================

The four-state copies fail on 11 more edges at 1.25 GHz because the 88 ns
from the start of the checks to the release hold 110 clk_dac cycles at
800 ps and 99 at 888.889 ps. The scan and test mode exit figures differ
from those of section 2 because they come from release 1.6's netlist.

The set of locked cases that the grade keeps (workload) and the grade's
clk_dac envelope are defined once, in tests/cases/grades.py, which the case
generator, grade_design.py and the reset runs' reference script read.
Regenerated after the change, the 124 case files of both grades and
design_1g25.json are byte for byte as before, ``make check-model`` passes,
and ``grade_design.py --check`` fails on a stale description.

8.3 Not covered
---------------

The status unit bench, whose clk_qtr against clk_mac also follows the
grade, still runs at 3.556 ns only. The four-state run stays on the RTL
(section 4), and the reset runs on the netlist cover the case as generated
from ten random power-up states at each grade.

9 Four-bank derivative
======================

``make LAYOUT=chitral_ulsw_4bank own-checks`` runs the own checks on the
four-bank derivative's final layout: the clock report and the clock gate
checks, the floorplan check on the final DEF, and the own simulations with
the netlist written from the final database, each with its bad inputs. The
simulations build in ``build/own_sims_4bank``, so the results of both
layouts stand side by side. The derivative has one grade, so the 1.25 GHz
runs stay release 1.6's, and ``OWN_SIM_GRADE`` stops a make run of the
derivative before any simulation. Its hand-off checks run as release 1.6's
do (Chitral-ULSW integration notes, section 15).
The status unit and its RTL are the same in both layouts, and its bench runs
under release 1.6 only.

The figures below were taken on the final layout of run r24_4bank_pass,
read as it stood and never rebuilt, with the code of commit 231f040. That
layout is release 1.7's final layout, since its sign-off met every goal
(run record r25_4bank_record), and the release run takes the same checks on
it again.

9.1 Files by layout
-------------------

The Makefile's layout block gives each own check the files of its layout,
and release 1.6's command lines are unchanged. The differences are listed
below.

=======================  ============================  ==============================
Item                     Release 1.6                   Four-bank derivative
=======================  ============================  ==============================
Bank macro model         fakeram_256x64                fakeram_256x128
Release constants        rtl/release_pkg.sv            rtl/release_4bank_pkg.sv
Memory gate bench RTL    rtl/ram_256x64.sv,            rtl/ram_256x128.sv,
                         rtl/replay.sv                 rtl/replay_4bank.sv, with
                                                       FOUR_BANKS defined
Bank gate bad inputs     gate_held_open,               gate_held_open_4bank,
                         gate_misses_read              gate_misses_read_4bank
Unit benches in          status unit, memory gate,     memory gate, replay check,
own-sims                 replay unit, link reset       replay unit, link reset
Hand-off checks          check-sdc-bad,                check-sdc-bad,
                         check-views-bad               check-views-bad
Simulation folder        build/own_sims,               build/own_sims_4bank
                         build/own_sims_1g25
=======================  ============================  ==============================

The scan shift takes the kit's model of the layout's bank macro, and the
other gate-level and RTL runs take the project's model. The clock report and
the clock gate checks find the macros and the clock gates in the database,
so they need no list. They time the derivative's 15 gates (three root gates,
six chain gates, the four bank gates u_replay.u_bank[0] to [3] and the two
map gates) where release 1.6 has 19.

9.2 Memory gate bench on four banks
-----------------------------------

The four-bank replay unit chooses its bank accesses itself, so the bench
cannot read them off the ports as it does for release 1.6. Under
``FOUR_BANKS`` it keeps a model of the unit's fetch requests, fetch order and
write queue (Chitral-ULSW block plan, sections 11.2 and 11.3) and expects
each bank's access from it. One fetch is granted a cycle, for the first row,
reader 0 and reader 1 in that order, and a fetch of a row that the write
queue holds waits for its write. The queue's head is written in a cycle
without a fetch on its bank. Each gated bank clock must pulse in exactly the
cycles of a granted fetch or a head write on its bank, and in every cycle
with scan_en, and each ce_in must follow the same rule. The model also holds
the first row, the readers' rows, their odd words and read selects, from
which the bench expects every word that the ports return. After every fetch
it compares the row that the unit takes from the fill path with its own copy
of the bank.

The scenarios and random traffic are release 1.6's, with each access put in
the four-bank unit's terms. Address a of bank b names row a mod 128 of slot
2b + a / 128. A reader asks for a row with the even word before it, and row
0 comes by the first-row fetch while the reader takes word 1. One read in
five takes an odd word, which asks for no row. A write posts its row with
the odd word while the queue has room and an even word is held, and
otherwise writes the even word, of which one in eight ends a frame and posts
its row alone. The run must also have fetched on every bank for the first
row and for both readers, and must have seen a fetch wait for its row's
write. With ``FOUR_BANKS`` undefined, the log of release 1.6's run is
unchanged byte for byte.

9.3 Results
-----------

Every check passed and each was seen to fail on its bad inputs. The results
are given below. clk_dac runs at 888.889 ps.

=====================  ======================  ====================================
Check                  Target                  Result
=====================  ======================  ====================================
Clock trees            clock-report            insertion and skew within limits in
                                               both modes at every corner. clk_dac
                                               329.3 ps and skew 32.3 ps at SS,
                                               241.5 ps and 26.6 ps at TT, 189.8 ps
                                               and 22.2 ps at FF. scan_clk skew at
                                               most 43.0 ps (SS), crossing pairs at
                                               most 32.4 ps (clk_qtr to clk_dac,
                                               SS)
                       clock-report-bad        rejects a 5 ps skew limit
Clock gate checks      gating-report           15 gates, all met. Worst setup
                                               +363.8 ps (clk_qtr root gate, SS),
                                               worst hold +134.7 ps (chain 1's
                                               clk_half gate, FF). Memory gates at
                                               least +1,835.5 ps of setup and
                                               +188.0 ps of hold in the functional
                                               mode
                       gating-report-bad       rejects a margin of 889 ps, all 15
                                               gates on hold at SS
Floorplan              check-floorplan         8 of 8 on the final DEF, starting
                                               utilization 54.15%, outline
                                               216.270 x 144.180 um as frozen, the
                                               13 root cells within 22.8 um of the
                                               notch's inner corner, 4.7% SLVT
                       check-floorplan-bad     rejects the bad floorplan, drawn on
                                               release 1.6's outline (55.80%)
Scan shift             scan-sim                16 chains of 733 to 734 flops,
                                               flushed in 990 shifts
                       scan-sim-bad            chains 10 and 14 broken, 119 of 256
                                               and 256 of 256 bits
Test mode exit         test-exit               reset_dac passes after 798 shifts,
                                               which leave the packet count at 110.
                                               tx0 3,970 of 3,970, tx1 0 of 0, 14
                                               of 14 status words
                       test-exit-bad           the count of 110 survives the
                                               converter reset, 7 errors, the
                                               first status word 0, 28000000
                                               where 2C000200 is expected
Four-state reset       xcheck                  passes, with release 1.6's figures
                                               (section 8.1)
                       xcheck-bad              rejects all four copies, with
                                               release 1.6's outcomes
Reset phase            reset-sim               10 and 10 seeds agree on release
                                               1.6's RESULT lines and first
                                               strobes
                       reset-sim-bad           rejects both copies, with release
                                               1.6's outcomes
Reset phase on         reset-sim-gates         10 of 10 seeds give the RTL runs'
netlist                                        RESULT line
                       reset-sim-gates-bad     clk_qtr on every second edge, no
                                               sample, 3,185 faults
Memory gate bench      memory-gate             passes. 11 scenarios in 3,919
                                               clk_qtr cycles, 1,295 idle, 200
                                               with scan_en, 267 held map reads,
                                               2,473 reads of written words, 1,834
                                               fetched rows checked
                       memory-gate-bad         rejects all four copies
Replay check           replay-check            12 of 12 runs pass
                       replay-check-bad        rejects odd_word_low_half
Replay unit bench      replay-unit             seeds 1 to 4 pass
                       replay-unit-bad         rejects all four copies
=====================  ======================  ====================================

The derivative's RTL differs from release 1.6's only in the replay unit, its
bank wrapper and the release constants, so the four-state run, the reset
runs and their bad inputs give release 1.6's figures exactly. The first
strobe of the first cutover run came at E_r + 748 in seeds 1 and 4,
E_r + 752 in seeds 2, 3, 5 and 7 to 10, and E_r + 756 in seed 6, as in
release 1.6. The scan shift, the test mode exit and the netlist's reset runs
take the derivative's netlist, whose chains hold 733 to 734 flops where
release 1.6's hold 677 to 679.

The bad inputs of the memory gate bench gave the outcomes below.

======================  ==========================================================
Copy                    Outcome
======================  ==========================================================
gate_held_open_4bank    bank gate enable held at 1. 24,058 errors at the gates and
                        none in read data, the first at cycle 2, an edge on
                        u_bank[0]'s clock with no access.
gate_misses_read_4bank  bank gate leaves out reader 1's fetches while ce_in keeps
                        them. 1,354 errors at the gates and 8,382 in read data,
                        the first at cycle 6, no edge on u_bank[3]'s clock for a
                        fetch.
map_gate_held_open      10,858 errors at the gates and none in read data, the
                        first at cycle 2 on u_map[0].
map_gate_write_only     1,790 errors at the gates and 10,515 in read data, the
                        first at cycle 5, no edge on u_map[1]'s clock for a read.
======================  ==========================================================

9.4 Faults
----------

The derivative's sign-off configuration plants the bad inputs of its own
checks as faults, with make commands that name the derivative's layout: the
shifted divider and the cutover gap for the reset runs, the four copies of
the four-state run, the four copies of the memory gate bench, the odd word
copy of the replay check and the four copies of the replay unit bench. At a
release it also plants the turned bank for the floorplan check, the heavy
clock leaf for the clock report, the converter reset alone for the test
mode exit and the swapped scan inputs for the scan shift, each on the
derivative's layout.

``signoff run signoff/chitral_ulsw_4bank.toml --only faults`` passed 15 of
15 faults in 145 s at four jobs, and noted that the four release faults are
planted only at a release, which the sign-off command does not combine with
a partial run. The four were planted by hand in copies of the project with
the files that they need: each command passed on the clean copy and printed
its word on the planted one.

9.5 Run time
------------

``make LAYOUT=chitral_ulsw_4bank own-checks`` took 4 min 32 s from an empty
``build/own_sims_4bank``, on four cores of a machine that other jobs shared.
Run apart, the clock report and the clock gate checks with their bad inputs
took 51 s, the floorplan check with its bad input 75 s and the own
simulations 143 s.

9.6 Not covered
---------------

The four release faults have not yet been planted by the sign-off command
itself, which plants them only in a release run. The memory gate bench saw a
fetch wait for its row's write in one cycle only, so the read-after-write
wait of the bank gates rests on that cycle and on the replay unit bench's
case for it. The bench's model of the four-bank unit was written to the
block plan's rules, and a fault that the unit and the model shared would not
be found by it. The macro access monitor (``make macro-access``) counts
release 1.6's eight banks and has no four-bank form.
