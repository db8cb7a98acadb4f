==============================
Chitral-ULSW timeline models
==============================

The frame timeline and the cutover are a main job of Chitral-ULSW, so their
rules are model-checked in Murphi before the cutover controller, the ingest
writer and the frame readers are written in RTL. Three models are kept in
formal/. The message model checks the rules one message at a time. The
pipeline model checks the controller cycle by cycle, with the same tables,
where a decision reads the tables in one clk_qtr cycle and writes them in a
later one. The replay bank model checks the replay unit of the four-bank
derivative cycle by cycle, together with the timeline that drives it. All
three are run by the target model of formal/formal.mk. The rules as first
planned are those of Chitral-ULSW interface and behaviour, section 5, and of
Chitral-ULSW block plan, section 4. The models found eight faults in them
and one condition that they rely on without stating it, and section 6 gives
the rules as settled. The replay bank model found no fault in the
derivative's scheme of Chitral-ULSW block plan, section 11, and section 7
gives its results.

1 Models
========

1.1 Message model
-----------------

formal/timeline_messages.m holds the controller state (S, the cutover state
and N, L, R, the slot table, both maps with their valid bits, the scheduled
frame) and the agents that send it messages. The MAC sends frame headers,
frame ends and armings through a one-message ingest FIFO. The strobe, the
launch timer (frame start) and each chain's reader (last word) send their own
messages. rst_dac_n and rst_mac_n can occur at any point. Each message is
handled in one step. A message that the receiving state does not expect, such
as a frame end while the writer is idle, fires an explicit error rule.

1.2 Pipeline model
------------------

formal/timeline_pipeline.m advances the controller one clk_qtr cycle at a
time. In each cycle the MAC may present one link word (a frame header, an
arming or a payload word), and a strobe, a frame start, the reader's last
word, the end of a drain and rst_mac_n may occur in any combination.
rst_dac_n is a step of its own. Every decision reads the registers as they
stand at the start of the cycle. The only same-cycle paths are the ones that
the rules state. The writer can take a slot that a reader frees in that
cycle, the reader's bank read goes ahead of the writer's write (which then
waits a cycle with ing_ready low), and the writer's map write goes ahead of
the scheduling read (which then waits a cycle). The model also holds the
bank words, the chains' clock enables and the drain.

1.3 Replay bank model
---------------------

formal/replay_banks.m advances the four-bank derivative's replay unit one
clk_qtr cycle at a time, with the arbitration of Chitral-ULSW block plan,
section 11.3. It holds the write queue, the fetch requests, the fill path
and the first-row, row and odd-word registers. Of the timeline it holds as
much as sets the cycle of each request, which is the writer, the slot
table, the scheduling read, the start and the frame reader of each chain.
Section 7 describes the model and its results.

2 Sizes and run figures
=======================

The sizes are the smallest at which requests collide. The map is kept
smaller than half the number range, as 64 is smaller than 512 in the design,
so that two pending numbers can share a map entry. The figures below are
from ``make model`` with four threads.

=========================  ===============  ===============
Item                       Message model    Pipeline model
=========================  ===============  ===============
Slots                      3                3
Sequence numbers           modulo 8         modulo 8
Before                     difference >= 4  difference >= 4
Map entries per chain      2                2
Words per frame            not modelled     2
Ingest FIFO                1 message        not modelled
Resets in one run          at most 1        at most 1
States                     1,730,722        335,074
Rules fired                7,260,052        11,322,598
Run time                   30 s             105 s
=========================  ===============  ===============

A run of the message model with sequence numbers modulo 16 and four map
entries explored 37.8 million states in five minutes without finishing, so
that size is not checked. The sizes and figures of the replay bank model
are given in section 7.2.

3 Properties
============

Every property below is checked in the message and pipeline models unless
the table says otherwise. The replay bank model's properties are given in
section 7.3. A run fails on the first property that fails, and prints the
sequence of rules that leads to it.

=====================  =====================================================
Property               Check
=====================  =====================================================
Ownership              At most one slot is filling, and it is the writer's.
                       A reading slot is held by its chain's reader and no
                       other. A valid entry names a ready slot that holds
                       its number on its chain, and a ready slot has its
                       valid entry. No two slots hold one number. In the
                       pipeline model the writer and a reader meet on one
                       bank only in the cycle of a slot handover.
Data                   The descriptor read at scheduling names the selected
                       slot and number, and every word read is a word of
                       the frame that the reader plays.
Order                  A scheduled frame is after L, and every ready frame
                       that waits for a strobe is after L. Frames start in
                       the order in which they are scheduled, because only
                       one frame is scheduled at a time.
One timeline           No frame starts while another one is reading.
Routing                While a cutover to N is armed, a frame before N
                       starts on the serving chain and a frame at or after
                       N on the other chain. Otherwise a frame starts on
                       the serving chain. In the pipeline model a frame
                       starts and is read only on a chain whose clocks are
                       on.
Map read (pipeline)    A scheduling read waits at most one cycle.
No loss, no deadlock   From every state the model can reach a state in which
                       every slot is free, nothing is scheduled and the
                       writer is idle (a liveness property). A run has a
                       budget of zero or one reset, so every state is also
                       checked in a run with no reset left, where a reset
                       is not the way out. The deadlock check finds no
                       state from which every step leads back to itself.
Coverage               Each model names the cases it must reach, for
                       example a cutover, a frame found late at its end and
                       a frame held by a valid entry of another number, and
                       fails if one is never reached.
=====================  =====================================================

4 What the models leave out
===========================

The following are not modelled in the message and pipeline models. Each is
either covered by another check or does not change the order in which the
tables are read and written. Section 7.4 gives what the replay bank model
leaves out.

* Launch time. A scheduled frame may start at any cycle after its descriptor
  has been read and the previous frame's last word has been read, which
  covers every launch offset, base and coarse advance. The launch arithmetic
  of Chitral-ULSW interface and behaviour, section 5.4, is a testbench check.
* Frame length and reader pacing. A frame has a header and one payload word,
  and the reader issues its last word at any cycle after the start. Longer
  frames only add payload cycles.
* The strobe synchronizer. A strobe can reach the controller in any cycle,
  with no minimum spacing.
* Events, read-back and the status link. A drop or refusal is a state change
  only.
* Register writes other than arming, bad headers, unknown packets and the
  filter tail itself.
* More than one reset in a run. One reset of either side can occur at any
  point, including in the middle of a frame and in the cycle before any
  other event.
* The message model has no cycles and no bank words, and the pipeline model
  has no explicit error rules, since its MAC sends only well-formed packets.

5 Findings
==========

Eight faults were found. Seven are in the rules as planned, and one is a way
of reading them that an implementation could take. The replay bank model
adds none, and its results are given in section 7.5. The table below gives
each fault, the model and variant that shows it, and the rule of section 6
that removes it.

=====  ======================================================  =========  ========
No.    Fault in the planned rules                              Variant    Rule
=====  ======================================================  =========  ========
TM-1   A frame that a strobe skips while it is filling is      messages   6.1
       still written ready at its end, behind L.               1
TM-2   Arming compares N with R only, so N can lie behind L,   messages   6.2
       and a frame of the old chain then completes the         2
       cutover.
TM-3   Once the cutover frame is scheduled, a frame 512 or     messages   6.1
       more after N compares before N and goes to the old      3
       chain.
TM-4   A valid entry of another number at s mod 64 makes a     messages   6.1
       new frame a duplicate.                                  4
TM-5   rst_dac_n leaves the ingest FIFO alone, so the rest of  messages   6.6
       a cut packet reaches an idle writer.                    5
TM-6   A strobe at the cycle of a frame's last word ignores    pipeline   6.3
       that frame, whose end check still reads the old L.      1
TM-7   The end of a drain stops the old chain's clocks after   pipeline   6.5
       a new cutover toward it has been armed.                 2
TM-8   Selection by scanning the valid bits from entry         pipeline   6.3
       (L + 1) mod 64 picks numbers out of order.              4
=====  ======================================================  =========  ========

Each counterexample becomes a testbench case. The scenarios below are the
model's traces, with the numbers moved into the design's range. Strobes are
numbered by their arrival at the controller (edge T_s).

TM-1. The header of frame 100 is taken (L = 99, R = 100) and rst_mac_n cuts
the frame. Frame 101 is stored. The header and payload of frame 100 follow,
and a strobe arrives before its last word. The strobe schedules 101 and
reports 100 as skipped. As planned, 100 is then written ready behind L and
the next strobe schedules it after 101. As settled, 100 is dropped at its
last word with event 0x1 and its slot is freed.

TM-2. Frame 100 is stored. The header of frame 400 is taken (R = 400) and
rst_mac_n cuts the frame. A strobe schedules 100 (L = 100). An arming of N =
700 follows. As planned it is accepted, since 700 is after 400, although N
lies 424 numbers behind L. When 100 starts it compares at or after 700, so
the roles swap while 100 plays on chain 0, and the output select sends zeros
in place of frame 100. As settled, the arming is refused with event 0x6.

TM-3. The header of frame 100 is taken (L = 99, R = 100) and rst_mac_n cuts
it. N = 101 is armed. Frame 102 is stored on chain 1. A strobe schedules 102
(L = 102). Frame 613 then arrives, 511 after L and 512 after N, so it
compares before N. As planned it goes to chain 0. 102 starts and completes
the cutover, the next strobe schedules 613, and 613 starts on chain 0, which
no longer serves, so its samples are replaced by zeros. As settled, 613 goes
to chain 1.

TM-4. Frame 100 is stored (entry 36). Frame 164 (entry 36) arrives. As
planned it is dropped with event 0x2 although no slot holds 164. As settled,
the parser waits until frame 100 has started, and 164 is then stored.

TM-5. The header of frame 100 is taken and rst_dac_n is asserted before its
payload is taken. As planned, the rest of frame 100 stays in the ingest FIFO
and reaches the writer after the reset, where its first payload word is
taken for a packet header. As settled, the FIFO is cleared and the MAC side
discards the rest of the packet.

TM-6. The header of frame 100 is taken and rst_mac_n cuts it (L = 99). Frame
101 is stored. Frame 100 is sent again, and its payload word is taken at the
strobe's edge T_s. As planned, the strobe sees only 101 ready and schedules
it, while the end check of 100 reads L = 99 and writes 100 ready behind L.
As settled, the end check of 100 reads the L that the strobe sets, so the
strobe schedules 101 and reports 100 as skipped, and 100 is dropped at its
last word with event 0x1.

TM-7. Frame 100 is stored, N = 101 is armed and frame 101 is stored on chain
1. Two strobes schedule and start 100 and then 101, so the cutover completes
and chain 0 drains. N = 102 is armed during the drain, toward chain 0. As
planned, the end of the drain stops chain 0's clocks, so frame 102 would
start on a stopped chain, its slot would never be freed and the timeline
would stop. As settled, chain 0's clocks stay on. The trace also sends frame
100 twice more, as a late frame that is discarded, which plays no part.

TM-8. Frame 100 is stored, and a strobe at its last word schedules it. Frame
165 (entry 37, which is (100 + 1) mod 64) is stored and 100 starts. Frame
102 follows. A strobe that scans the valid bits from entry 37 finds 165
first and schedules it, so 102 is left ready behind L. As settled, the
selection compares the numbers in the slot table and schedules 102.

The condition that the rules leave unstated is TM-9. The plan lets the
scheduling read wait one cycle behind a descriptor write. That bound holds
only because two descriptor writes are at least two cycles apart. In the
pipeline model a frame has two words, and the assertion that the read waits
at most one cycle holds. A frame of one word would let two descriptor
writes follow each other, and the read would then wait two cycles. One-word
frames are not modelled, so this case was not run. Chitral-ULSW interface
and behaviour, section 2, requires at least one payload word, and
section 6.7 records that the bound depends on it.

Variant 3 of the pipeline model is not a planned rule. It frees a slot at
its reader's first word, and the model fails on the ownership property
within four cycles, which shows that the check fails on a bad rule.

6 Settled rules
===============

The rules below are written for the specification, in the design's sizes.
They replace the matching rules of Chitral-ULSW interface and behaviour,
section 5, and complete its section 8.

6.1 Frame arrival
-----------------

At a frame header with sequence number s, the following steps are taken in
order.

1. If L is undefined, L is set to s - 1.
2. The frame is late if s is not after L. It is discarded with event 0x1.
3. The frame is routed. It goes to the serving chain S while no cutover is
   armed. While a cutover to N is armed, it goes to S if s is before N and
   no frame of the other chain has been scheduled since the arming.
   Otherwise it goes to the other chain. Under rule 6.2 the second condition
   is the same as N still being after L. R becomes s when R is undefined or
   s is after R.
4. The frame is a duplicate if a slot that is filling, ready or reading
   holds s. It is discarded with event 0x2. The map's valid bits take no
   part in this check.
5. If the routed chain's map holds a valid entry at s mod 64, the entry
   belongs to another number. The parser then waits until that entry's
   frame has started.
6. The parser waits until a slot is free, and the frame then takes the
   lowest free slot. A slot that a reader frees can be taken from the next
   cycle on.
7. At the frame's last word the late check is made again against L. If s is
   no longer after L, because a strobe has scheduled a later number while
   the frame waited or was written, the slot is freed, no descriptor is
   written and event 0x1 is sent. Otherwise the descriptor is written, the
   entry's valid bit is set and the slot becomes ready.

While the parser waits, the link takes words until the ingest FIFO is full.

6.2 Arming
----------

An arming of N is accepted only when no cutover is armed, a frame has been
routed since the converter reset (so L and R are defined), and N is after R
and after L. It is otherwise refused with event 0x6 and nothing changes. An
arming that is taken in the cycle in which the previous cutover completes is
refused.

6.3 Scheduling
--------------

At T_s the controller selects the ready frame with the smallest
(s - L - 1) mod 1024, over both chains, from the sequence numbers held in
the slot table. The valid bits give a number only modulo 64, so they are not
used to choose. A frame whose descriptor is written at T_s counts as ready.
A frame whose last word is taken at T_s does not, and its end check (rule
6.1, step 7) is made against the L that this strobe sets. A strobe that
arrives at the edge at which the scheduled frame starts is dropped with
event 0x9, which follows that frame's 0xC and 0x7, one cycle later.

6.4 Cutover completion
----------------------

When the first frame of the new chain starts, which is the first frame at or
after N, the roles swap and the cutover is no longer armed. A frame header
taken in that cycle is routed by the state before the swap, which sends it
to the new chain.

6.5 Chain clocks
----------------

A chain's clocks are on while it serves, while a cutover toward it is armed,
and for 64 clk_qtr cycles after the cutover that ends its service. The end
of that drain therefore stops the old chain's clocks only when no cutover
toward it has been armed since.

6.6 Resets
----------

rst_dac_n clears the ingest FIFO on both sides, and the MAC side discards
the rest of a packet that the reset cut, as rst_mac_n does. A strobe in
either reset is lost (Chitral-ULSW interface and behaviour, section 8.2,
gives the first clk_mac edge that takes one after each reset). rst_mac_n keeps L
and R, so after a MAC reset alone the MAC continues its numbering, and a
frame that it sends with a number that is not after L is late.

6.7 Maps and banks
------------------

A frame has at least one payload word, so two descriptor writes are at least
two cycles apart and a scheduling read waits at most one cycle behind a
descriptor write. The 24-cycle launch base absorbs that wait. A slot is
freed at the edge of its last read and can be given to the writer from the
next cycle on, so the writer and a reader never meet on one bank.

7 Replay bank model
===================

In the four-bank derivative a slot's words reach its bank as rows of two
through a write queue of two rows, and each reader is served from rows
fetched ahead of time over one fill path (Chitral-ULSW block plan,
sections 11.2 and 11.3). The replay bank model checks that every word
reaches its reader as written and in time while the writer and both readers
meet on one bank, and that both resets leave the banks right.

7.1 Model
---------

Three slots are modelled. Slots 0 and 1 share bank 0 and slot 2 has bank 1,
so that the writer and both readers can each hold a slot of one bank. Each
rule is one clk_qtr cycle, in which the writer, the scheduler and the reader
of the frame being played each take one of their choices. rst_dac_n is a
step of its own. Every decision reads the registers as they stand at the
start of the cycle.

The cycle of each step is taken from the RTL of release 1.6 (the ingest
parser, the cutover controller, the sequence map and the frame reader),
except for the start, for which the model takes the plan's earlier bound.
The steps are listed below, counted in clk_qtr cycles. A step can come in
any cycle from the earliest one given, except the reads of words 0 and 1,
which the frame reader makes in fixed cycles.

=====================  =========================================================
Step                   Rule in the model
=====================  =========================================================
Allocation             any free slot, for a frame of either chain, two cycles
                       after the previous frame end or three after a cut
Writer's words         word 0 in the cycle after the allocation, then at most
                       one word a cycle up to word 4, the frame end with the
                       last word
Cut                    by rst_mac_n in any payload cycle, with or without a
                       word written in that cycle, or at the last word of a
                       frame found late
Row posted             at an odd word, and at a last word that is even
Row written            the oldest queued row, in a cycle with no fetch granted
                       on its bank
Schedule               any ready slot, when no frame is scheduled and none
                       started in the cycle before
Descriptor             one cycle after scheduling, or two behind a descriptor
                       write to the same chain's map
First-row fetch        requested from the cycle after the descriptor
Start                  two cycles after the descriptor, and after the last
                       read of the frame before
Reads                  word 0 one cycle after the start, word 1 two cycles
                       after word 0, word 2 three after word 1, each later
                       word SPACING after the one before (2 cycles), and the
                       last read at any word from 1, which frees the slot
Reader fetch           requested at word 0 and at each word 2k from the next
                       cycle, in place of that reader's older request
Grant                  one a cycle, the first row ahead of reader 0 ahead of
                       reader 1, and a fetch of a row still in the write queue
                       waits
Fill                   the row lands at the end of the cycle after its grant
Word given             the row is in its register in the cycle of the read and
                       still there in the next, when the word reaches the
                       reader
=====================  =========================================================

Data is abstract. Each bank row has a bit that is set while the row holds
what the slot's present frame wrote to it. Each register, and the row in
flight on the fill path, holds the slot and row that it was fetched from and
that bit as it stood at the grant. Every copy of a slot's rows loses the bit
when the writer takes the slot for a new frame. A word is read right when
its register holds the reader's slot and row with the bit set.

7.2 Sizes and run figures
-------------------------

The sizes are the smallest at which the writer and both readers meet on one
bank and every kind of row and fetch occurs. A timing bound smaller than the
design's is conservative, because every step may come later than its
earliest cycle, so the design's timings are among the model's and its
fetches come no more often than the model's. The table compares the model
with the design.

==========================  ===================  ============================
Item                        Model                Design
==========================  ===================  ============================
Slots                       3, 2 on bank 0       8, 2 on each of 4 banks
Words per frame             2 to 5               2 to 256
Symbols per payload word    at least 2           10, 16 or 32
Start after descriptor      at least 2 cycles    at least 5 cycles
Write queue                 2 rows               2 rows
rst_dac_n in one run        at most 1            any number
States                      1,174,684
Rules fired                 6,583,710
Run time                    161 s
==========================  ===================  ============================

Five words give rows 0 to 2, a half row at an odd word count, a fetch of
row 2 that is used, and two rows posted in consecutive cycles. Two symbols a
word is the smallest spacing at which a fetch meets its word with nothing
else pending. The read of word 2k, the request, the grant and the fill take
three cycles to put row k + 1 into its register, and word 2k + 2 comes
four cycles after word 2k at the earliest. With one symbol a word the model
fails with no other request. The start two cycles after the descriptor is
the first-row window of Chitral-ULSW block plan, section 11.3. The cutover
controller starts a frame later, since its launch target is the offset
plus 21 less a coarse advance of at most 16.

The figures are from the command below on four threads.

.. code-block:: sh

   make -f formal/formal.mk model-replay_banks

7.3 Properties
--------------

A run fails on the first property that fails, and prints the sequence of
cycles that leads to it.

=====================  =========================================================
Property               Check
=====================  =========================================================
Data                   Every word read is the word that the writer wrote at
                       that slot and word, in the cycle of the read and in the
                       next.
Fetch in time          No fetch of the row that a read uses is still waiting
                       for its grant, or still on the fill path, in the cycle
                       of the read.
First row              A first row is not replaced before word 1 of its frame
                       has reached the reader.
Write queue            No row is posted into a full queue, not even in a cycle
                       in which the oldest row is written.
rst_dac_n              No row posted before rst_dac_n is written after it.
Rows written once      Every row of a ready or reading frame is in its bank or
                       in the write queue, and no row of a slot's present frame
                       is written twice. A row of a frame that ended before a
                       cut is thus written exactly once.
Ownership              A filling slot is the writer's, a reading slot is its
                       chain reader's, one frame is read at a time and a
                       scheduled slot is ready.
No loss, no deadlock   From every state the model can reach a state in which
                       every slot is free, the queue is empty, nothing is
                       scheduled and the writer is idle. A run starts with one
                       rst_dac_n left, and after it the run reaches every state
                       again with no reset left, where a reset is not the way
                       out. The deadlock check finds no state from which every
                       step leads back to itself.
Coverage               The model fails unless it reaches a queued write waiting
                       behind a fetch on its bank, a write and a fetch on two
                       banks in one cycle, a reader's fetch waiting behind
                       another fetch, two rows in the queue, a descriptor read
                       behind a map write, a slot taken in the cycle after its
                       last read, a cut with a row of its frame in the queue
                       and rst_dac_n with a row in the queue.
=====================  =========================================================

7.4 What the model leaves out
-----------------------------

* Data values. A row's bit stands for its data, so two words swapped within
  a row are left to the replay unit bench, and so is the zero half of a
  half row, which is never read.
* Sequence numbers, map entries, routing and the cutover. A ready frame is
  scheduled in any order and plays on the chain that the writer chose.
* Frame pacing beyond the earliest cycles. A reader ends a frame at any word
  from 1, and the next frame starts in any cycle after the last read, where
  the controller waits for the symbol count.
* Frames of more than five words, and more than three slots on two banks.
  More banks only spread the same requests, which come from the first-row
  fetch and the two readers in any case.
* A word taken by the parser in the cycle of a cut.
* More than one rst_dac_n in a run, and its length. The reset is one step
  that clears the qtr domain.
* Clock gates, scan and the macro's timing, which the plan's typical
  figures cover.

7.5 Results
-----------

The scheme as planned passes (variant 0), so section 5 gains no finding
from this model. Each nonzero variant changes one rule, and the table gives
its result. The cycle counts are those of the traces with FORMAL_THREADS=1,
which are the shortest.

=======  ===============================================  ==========================================
Variant  Change                                           Result
=======  ===============================================  ==========================================
1        the queued write goes ahead of a fetch on its    fails in 10 cycles, first-row fill not
         bank                                             landed by the read of word 0
2        a write queue of one row                         fails in 4 cycles, write queue overflows
3        a fetch of a queued row does not wait, and is    passes, 1,174,684 states, as variant 0
         reported
4        a strobe in the cycle after a start schedules,   passes, 1,304,540 states
         so the first row is replaced a cycle earlier
5        a strobe in the start cycle schedules as well,   fails in 11 cycles, first row replaced
         two cycles earlier                               before word 1 is read
6        rst_dac_n leaves the write queue                 fails in 4 cycles and the reset, row held
                                                          over rst_dac_n is written
7        a cut clears the whole write queue               passes, 1,003,866 states
8        an even last word posts no row                   fails in 4 cycles, a row of a stored frame
                                                          is neither in its bank nor queued
9        a write and a post in one cycle keep the oldest  fails in 5 cycles, row written twice
         row
10       as 3, with the descriptor a cycle early, in the  fails in 9 cycles, a fetch meets its row
         strobe's cycle                                   in the write queue
=======  ===============================================  ==========================================

Variants 3, 4 and 7 pass, so the rule that each of them changes is either
never needed or has a cycle to spare. Variant 10 shows that the check of
variant 3 fails once a fetch can meet its row. The results bear on the plan
and on Chitral-ULSW interface and behaviour, section 10, as listed below.

=====  ================================================  ==========================================
No.    Result                                            Change to the plan
=====  ================================================  ==========================================
RB-1   Two rows are posted in consecutive cycles when    Section 11.3: a frame posts two rows in
       a frame's last word is even (variant 2). The      consecutive cycles at its end, and the
       queue of two holds all the same.                  next frame's first row follows four
                                                         cycles after the frame end at the
                                                         earliest.
RB-2   No fetch names a row that the write queue still   Section 11.3 and the interface: the
       holds (variant 3), so the read-after-write wait   fetch of a queued row cannot arise from
       never acts.                                       the timeline. The wait stays as a guard
                                                         and is tested at the replay unit's
                                                         ports.
RB-3   The first row has one cycle to spare (variants    Section 11.3: the next first row lands
       4 and 5).                                         at the end of the fifth cycle after the
                                                         start cycle at the earliest, and word 1
                                                         reaches its reader in the fourth.
RB-4   When a frame is cut, the write queue holds no     Section 11.4: the rows of a frame that
       row of a frame that has ended (variant 7).        ended are written before the next frame
                                                         can be cut, so the rule is kept but is
                                                         never exercised.
RB-5   The first-row window is two cycles in the plan    Section 11.3's table: the window is a
       and at least five in the cutover controller.      bound, and the controller leaves three
       Either way a write taken ahead of a fetch makes   more cycles. The reader-first order is
       a word late (variant 1).                          needed with either.
RB-6   The two readers never have a fetch waiting at     The interface's case of both readers
       once, so a reader's fetch waits only behind a     fetching from one bank in one cycle
       first-row fetch. This was checked in a copy of    cannot arise from the timeline, since one
       the model with a cover on it, which was never     frame is read at a time and a reader's
       reached.                                          last fetch is granted before the next
                                                         frame's reads.
=====  ================================================  ==========================================

RB-1. Frame A of three words is written to slot 0. Its word 1 posts row 0
in cycle 2 and its last word posts row 1 in cycle 3, so a queue of one row
overflows in cycle 3 (variant 2). A queue of one row that takes a post in
the cycle in which its row is written fails as well, which was checked in a
copy of the model. Frame A of two words is written to slot 0 and scheduled,
and frame B of three words posts its rows to slot 1 in cycles 6 and 7. In
cycle 7 the first-row fetch of slot 0 holds bank 0 and keeps B's row 0 in
the queue as its row 1 is posted. The queue of two never fills. After a
frame end the next row is posted four cycles later at the earliest, since
the parser allocates the next slot two cycles after the frame end, and the
queue writes its rows in the cycles between.

RB-3. With the start in cycle c, word 1 is read in cycle c + 3 and given to
the reader in c + 4. The next strobe schedules in c + 2 at the earliest, its
descriptor returns in c + 3, its first-row fetch is granted in c + 4 and the
row lands at the end of c + 5. In variant 5 a strobe in cycle c schedules,
and the row lands at the end of c + 3.

RB-5. In variant 1 with the plan's window, frame A (slot 0) is scheduled in
cycle 5 and its first-row fetch is requested from cycle 7, the cycle in
which frame B's row 0 of slot 1 is written to bank 0 ahead of it. The fetch
is granted in cycle 8 and lands at the end of cycle 9, the cycle in which
word 0 is read. With the controller's five cycles, variant 1 fails in 17
cycles through reader 0's fetch of row 1, which waits behind two queued
writes to bank 0 and the next frame's first-row fetch and lands at the end
of the cycle of word 2.

8 Running the models
====================

The make include formal/formal.mk provides the target model, which runs the
three models and fails when one of them fails or runs past FORMAL_TIMEOUT
(300 s). The target model-NAME runs one of them. It
installs the model checker package if it is missing. The top-level Makefile
runs it as ``make model`` when it includes formal/formal.mk, and
``make -f formal/formal.mk model`` runs it alone. The outputs stay in
build/formal. A nonzero MESSAGES_VARIANT or PIPELINE_VARIANT puts back a
planned rule of section 5, or for variant 3 of the pipeline model a
deliberate fault, and that model must then fail. A nonzero REPLAY_VARIANT
changes a rule of the replay unit as in section 7.5, and the model must
then fail, except with variants 3, 4 and 7, which pass. FORMAL_THREADS=1
gives the same shortest trace every time, which is how the scenarios of
sections 5 and 7.5 were taken. For example, the command below fails with
TM-7.

.. code-block:: sh

   make -f formal/formal.mk model PIPELINE_VARIANT=2 FORMAL_THREADS=1

The replay bank model's trace lists the state that changes at each step.
formal/replay_trace.py prints it one line a cycle, with the choices of the
cycle, the fetch granted, the row written, the rows left in the write queue
and the fetch requests left waiting at the end of the cycle. Rows are given
as slot.row. For example, the commands below print the trace of RB-3.

.. code-block:: sh

   make -f formal/formal.mk model-replay_banks REPLAY_VARIANT=5 FORMAL_THREADS=1
   python3 formal/replay_trace.py build/formal/replay_banks.log
