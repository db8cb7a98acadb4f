==============================
Chitral-ULSW design review
==============================

The block plan was reviewed against the requirements before design work,
and a second set of cases was taken from a later reading of the plan. Each
finding below is a failing case worked through the plan, with its severity,
the change made or the reason for none, and the test or run that covers it.
Bench runs are named by their case (for example ``+case=cutover``).
Section 7 gives the result of each of these tests as last run.

1 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The launch offset moves in steps of four samples and the Farrow filter
       spans one sample, so an advance of 2.4 samples cannot be set.
     - serious
     - The advance is split into a coarse start shift, an integer delay of 0
       to 3 samples and the Farrow fraction, all taken at scheduling.
     - ``+case=advance`` sweeps 0 to 8 samples in quarter-sample steps
       against the reference model.
   * - DR-02
     - A chain latency of 2 modulo 4 makes a clk_qtr select switch one
       sample before the new chain's first sample.
     - serious
     - Superseded by SR-5. No single select exists. Each chain's valid flag
       travels with its samples, so the output is exact at any latency.
     - ``+case=cutover`` and ``+case=wrap`` compare every sample of both
       chains; the bench checks the landing at every cutover.
   * - DR-03
     - A cutover to 2 armed before frames 1021 to 1023 arrive routes them to
       the new chain, and both chains wait.
     - serious
     - Numbers are compared modulo 1024 with a window of 512.
     - Timeline models with wrap; ``+case=wrap``.
   * - DR-04
     - One strobe launches N-1 on the old chain and N on the new chain at
       different offsets, so the frames overlap.
     - serious
     - One timeline. A strobe releases one frame, which starts no earlier
       than the end of the frame before it on either chain.
     - Timeline model invariant; bench symbol-time overlap check.
   * - DR-05
     - With no valid bit, a stale map entry with a matching number launches
       the wrong slot after a wrap or a reset.
     - serious
     - 64 valid flip-flops beside each map, set on write, cleared at start
       and by a converter reset.
     - ``+case=reset_dac`` leaves a ready frame in a map across the reset.
   * - DR-06
     - The writer and the scheduling read meet on one single-port map.
     - minor
     - Writer first, the read waits one cycle inside the 24-cycle launch
       base. The outcome is in Chitral-ULSW interface, section 9.
     - ``+case=timeline``.
   * - DR-07
     - A late, stale or second arming hangs the link with every slot full.
     - serious
     - Arming is accepted only with no cutover armed and N after every
       routed number, otherwise refused with an event.
     - Timeline models; ``+case=arming``.
   * - DR-08
     - A converter reset alone leaves ing_ready high, loses words, sends
       stale samples and loses packet alignment.
     - serious
     - ing_ready is low while either side is in reset, the converter side
       is released in one step, and a cut packet is aborted or discarded.
     - ``+case=reset_dac`` and ``+case=reset_mac``, each in mid-packet with
       a word in the first cycle after.
   * - DR-09
     - Resetting one end of the strobe synchronizer makes a strobe that
       never came, and the landing drifts with the strobe's capture.
     - serious
     - Both ends are cleared by the reset handshake. The landing is counted
       from the clk_qtr edge that first sees the strobe.
     - Reset simulation over several seeds with random clk_mac phase.
   * - DR-10
     - The idle chain's gates are closed in reset, so its synchronous
       resets never act and tx1_valid is unknown.
     - serious
     - Both chains' gates are held open during the converter reset.
     - Four-state simulation, no control output unknown after reset.
   * - DR-11
     - Holding scan_en at 1 in shift stops every edge through the clock
       gates in OpenSTA, so those registers go untimed.
     - serious
     - Shift holds only test_mode. scan_en is a timed input on scan_clk.
     - Shift-mode timing in sign-off.
   * - DR-12
     - The divided-domain reset release crosses 150 um in one clk_dac
       period.
     - minor
     - The release is re-registered in each domain.
     - Functional-mode timing in sign-off.
   * - DR-13
     - A 2 KB payload and its header need 257 words.
     - minor
     - A frame is at most 256 words including its header.
     - ``+case=maxframe``.
   * - DR-14
     - A held sts_ready blocks a read-back in the parser and the chain runs
       dry.
     - minor
     - The parser never waits. A word that finds the status FIFO full is
       dropped and counted.
     - ``+case=backpressure``.
   * - DR-15
     - No budget binds the asynchronous crossings or the shift ports.
     - minor
     - None in the limits, which the requirements do not fix. The SDC bounds
       each crossing and shift port with a written reason.
     - Sign-off constrained and exceptions checks.
   * - DR-16
     - A divider flip-flop adds 50 to 95 ps to the divided clocks.
     - serious
     - The dividers are three matched root clock gates, with one arrival
       window of 260 to 330 ps for all three related clocks.
     - Own skew and insertion scripts after the clock tree.
   * - DR-17
     - Bank channels of 12 um leave rows under 14 um that get no taps.
     - serious
     - Channels are at least 18 um, and the floorplan script places the
       taps.
     - Sign-off early tap rule; CI floorplan check.
   * - DR-18
     - The locked size of 100,000 cells lets synthesis reach three times the
       estimate.
     - serious
     - None. The limit allows for synthesis settings. The estimate is held
       by FD_TAPS and the placed count is reported against 50,000.
     - Cell count at each synthesis in runs/.
   * - DR-19
     - An RVT output register beside 350 ps of insertion misses the 507 ps
       tx budget.
     - minor
     - The 50 output registers and their buffers are LVT or SLVT at the
       pins, and clk_dac insertion is planned at 320 ps or less.
     - Sign-off timing of the tx outputs.
   * - DR-20
     - An SRAM clock pin on a register leaf raises its slew over 60 ps.
     - minor
     - Each macro clock pin gets its own balanced leaf buffer.
     - Sign-off clock slew; own skew script.
   * - DR-21
     - Limits rounded to 0.8889 ns and 0.02666 ns are easier than the exact
       values.
     - minor
     - The SDC rounds periods down and uncertainties up.
     - Sign-off sdc check.

2 Second review
===============

The cases below came from a second reading of the plan. Each held against
the plan as first written and was fixed in the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A single select zeroes the old chain before the peaks of its last
       symbols leave its filters, about 33 samples of response.
     - serious
     - Each chain has its own valid flag. The old chain keeps its clocks and
       output on for 64 clk_qtr cycles after the cutover that ends its
       service.
     - ``+case=cutover`` compares the old chain's full tail.
   * - SR-2
     - After a converter reset alone, the parser takes the middle of a cut
       packet as a header.
     - serious
     - The MAC side counts each packet's remaining words in clk_mac, reset
       only by rst_mac_n, and discards the rest of a cut packet.
     - ``+case=reset_dac``.
   * - SR-3
     - The clk_dac root gate's enable register is clocked through its own
       gate and can power up closed for good.
     - serious
     - The enable register is set asynchronously by rst_dac_n and kept out
       of scan.
     - Gate-level simulation from random starts in sign-off.
   * - SR-4
     - One missing sequence number stalls the timeline and fills every
       slot. After a reset a timeline restarting at 0 waits for ever.
     - serious
     - A strobe releases the oldest ready frame in modulo-1024 order and
       reports skipped numbers. After a reset the timeline starts from the
       first frame received.
     - ``+case=timeline`` and ``+case=reset_dac``.
   * - SR-5
     - A clk_qtr select takes effect only at phase 1 modulo 4, so three of
       the four integer advances cut or duplicate samples at a cutover.
     - serious
     - The valid flag passes through the same integer delay as the data and
       gates the output.
     - ``+case=cutover`` with unequal advances; ``+case=advance``.
   * - SR-6
     - The integer and fractional parts of the advance delay the signal, so
       raising the advance from 4 to 5 samples sends the frame later.
     - serious
     - The advance A starts the frame ceil(A/4) clk_qtr cycles early, and
       the delay 4 ceil(A/4) - A is added back in clk_dac.
     - ``+case=advance`` against the reference model.

3 Review of the reset change
============================

Release 1.1 removed the reset from the chains' data registers (Chitral-ULSW
block plan, section 5). The plan's new sections were reviewed against the
requirements and the RTL by a reader who had no part in the change, working
the cases of Chitral-ULSW block plan, section 5.3, and the earliest cutover
after a reset. The change held in every case: no register without reset put
an unknown or wrong value on tx0, tx1 or sts_data. The findings below were
faults of the plan's text, each fixed in the plan or the interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The rule that every register feeding a control decision keeps its
       reset does not hold: the cutover's launch count and scheduled frame,
       the frame reader's address and the parser's word count had no reset
       already in 1.0, each read only under a flag that has one.
     - minor
     - The rule now gives the reset to registers that can be read before
       they are loaded, and the inventory names each guard.
     - Register inventory from the 1.1 synthesis; four-state run.
   * - RR-2
     - The post-reset flush is not needed at any port: the earliest
       cutover into a stopped chain gives 18 clk_qtr edges of zeros before
       its first symbol, against 17 needed, and the bench passes with the
       flush removed, so the second draw's survivor 5 cannot be caught by
       the bench.
     - minor
     - Kept with its reason in Chitral-ULSW block plan, section 5.3:
       without it a chain's clearing rests on one edge of the arming's
       timing. Survivor 5 is listed in tb/pending.
     - Four-state run: stage outputs after the flush and the chain clock
       edges, with bad inputs that remove or invert the flush.
   * - RR-3
     - A chain whose clocks were stopped when the converter reset came
       gets its first clk_half and clk_qtr edges at E_r + 10 and E_r + 12,
       since its enables are clocked by the stopped roots, not 16 and 8
       edges from E_r + 8.
     - minor
     - The plan and Chitral-ULSW interface, section 8.1, give the later
       edges; the flush after the release covers them.
     - Four-state run.
   * - RR-4
     - A scan load leaves an arbitrary count of the packet's remaining
       words on the MAC side, which only rst_mac_n clears, so a converter
       reset alone after test mode drops up to 255 words.
     - minor
     - Chitral-ULSW interface, section 8, requires both resets before
       functional operation after test mode, as after power-up.
     - Test mode exit run (Chitral-ULSW own checks, section 1.4), with the
       converter reset alone as its bad input.

4 Review of the release 1.2 floorplan
=====================================

Release 1.2 sizes the L again for the area-recovered netlist (Chitral-ULSW
floorplan, section 1). The re-derived floorplan was reviewed by a reader who
was given only the requirements, the architecture plan, the floorplan
document and the pin centres of the new floorplan, as for the plan itself.
The review worked through the pins, channels, power grid, clock trees and
port budgets at 213.030 by 142.020 um. It found no fault of timing or
function that its inputs could show, and could not check delays, slack or
the absolute IR drop, which the sign-off and the clock report give. Its
findings are listed below with what was done and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - RF-1
     - The pin list showed one M9 shape for each supply net in the east leg
       and no M8 pin, which would feed the whole block from one corner.
     - major, to confirm
     - Not a fault: the list gave only the first shape of each pin. The
       final DEF has 10 M9 and 7 M8 shapes for each of VDD and VSS, on the
       straps over the L.
     - Sign-off IR drop with the pins as supply sources; abstract check.
   * - RF-2
     - The north bank row ended 0.036 um above the core (140.976 against
       140.940 um), because the placement snaps each bank up onto the M4
       tracks. Releases 1.0 and 1.1 had the same offset.
     - minor
     - The north row is asked for one track lower where the snap would lift
       it out of the core (top edge 140.928 um). The floorplan check now
       rejects a macro outside the core, and did so on the layout before the
       change.
     - Floorplan check.
   * - RF-3
     - A VDD M9 strap near x 137 to 139 um could cross the notch's west
       face, and the document did not say where straps end at the notch.
     - minor
     - No supply stripe of the final layout enters the notch (0 of 204
       stripes). Chitral-ULSW floorplan, section 4, says that the grid stays
       out of the notch.
     - Sign-off grid and DRC; abstract check of the obstructions.
   * - RF-4
     - The outline section said the frozen size keeps the notch, pins and
       abstract where integration placed them, while release 1.2 moves all
       three.
     - minor
     - The section now says that each release freezes the size that the rule
       gave for it, and Chitral-ULSW integration notes, section 2, compare
       the old and new die, notch and pins and state that release 1.2
       replaces release 1.1's abstract.
     - Integration notes; abstract check.
   * - RF-5
     - The neighbouring heights' utilizations were given on the rule's
       basis next to a figure on the check's basis.
     - note
     - The section names the basis of each figure.
     - Floorplan check.
   * - RF-6
     - The channel between the pairs is 18.994 um after the site snap, with
       rows of 14.90 um between the halos, margins of 0.99 and 0.90 um that
       nothing measured.
     - note
     - The floorplan check measures the channel and the west strip against
       18 um; the taps of every row are placed by the floorplan script,
       whose rows under 14 um would lack them.
     - Floorplan check; sign-off placement and tap checks.
   * - RF-7
     - tx0 is centred on the notch's west face, tx1 packed at the corner of
       the south face, without a stated reason.
     - note
     - Kept as in releases 1.0 and 1.1, since the PHY's pin map is
       unchanged; the tx ports are timed at the PHY's pins.
     - Sign-off timing of the tx ports.
   * - RF-8
     - The clock section gave no release 1.2 figures and referred to a plan
       section that the architecture plan does not have.
     - minor
     - The reference is to Chitral-ULSW block plan, section 6.3.
       Chitral-ULSW floorplan, section 6, describes release 1.2's tree
       adjustments, and run r12_derivative gives its figures.
     - Clock report on the final layout.
   * - RF-9
     - The plan does not say with which derate the insertion and skew
       limits are judged, and a 330 ps window derated by 5% nears 350 ps.
     - note
     - The clock report judges the limits without derates, as Chitral-ULSW
       block plan, section 6.3, defines them; the sign-off's timing applies
       the derates to every path.
     - Clock report; sign-off timing.
   * - RF-10
     - Nothing in the floorplan holds the root gates and multiplexers at the
       notch's inner corner, and the clk_mac multiplexer's connections pull
       it west.
     - minor
     - The floorplan check now holds all 13 within 30 um of the inner
       corner, and rejects a clk_mac multiplexer moved 60 um west.
     - Floorplan check.
   * - RF-11
     - The scan section gave release 1.0's chains and latches only.
     - minor
     - Section 7 gives release 1.2's chains and latches from the stitching
       reports.
     - Scan shift simulation; floorplan check; sign-off shift timing.
   * - RF-12
     - The chains of the west strip start and end far from their scan pins,
       which all stand on the south edge east of the banks.
     - note
     - The pin section no longer says that each chain ends near its pins;
       the shift runs at 100 MHz.
     - Sign-off shift timing.
   * - RF-13
     - The same netlist on a 3.1% smaller core draws 3.1% more current per
       area, and no IR figure was given for release 1.2.
     - note
     - The sign-off IR figure of release 1.2 is in run r12_derivative.
     - Sign-off IR drop.
   * - RF-14
     - The floorplan document routes signals on M2 to M7, the plan allows
       M1 to M7.
     - note
     - M2 to M7 lies within the limit; the document says so.
     - Sign-off routing layers.

5 Review of the OVERFLOW read clear
===================================

Release 1.3 makes OVERFLOW clear when it is read (Chitral-ULSW interface,
section 4.1), as an ECO on release 1.2's layout. The change was reviewed by
a reader who had no part in it and was given only the requirements, the
interface document's sections on status link words and registers, and the
change request. The review worked the request's cases clk_qtr cycle by
cycle, with back-to-back reads, both resets in mid-traffic with a read in
flight, and an access in the first cycle after each reset. It found no fault
of the behaviour that its inputs could show, and ten faults of the text,
each fixed in the interface document unless the table says otherwise. The
outcome of a MAC reset (EC-5) rests on Chitral-ULSW interface, section 8.2,
which the reviewer was not given.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - With the link held and the queue full, a read of a count of 5 is
       lost; the count becomes 6. The invariant added the lost word's value
       (5) to the count (6) and to nothing else, 11 for 6 drops.
     - medium
     - The invariant counts only read-back words that entered the merge
       queue; a lost read-back word takes no value.
     - Status unit bench, lost read-back
   * - EC-2
     - A read of a count of 5 with sts_ready low: while its read-back word
       waits in the status FIFO the sum is 0, not 5.
     - medium
     - The invariant holds once every OVERFLOW read-back word has reached
       the MAC or been dropped.
     - Bench cases clear_link and clear_same_cycle
   * - EC-3
     - A word that finds the merge queue full in the first cycles after a
       MAC reset, when the link is no longer held, had no stated outcome.
     - medium
     - Every word that finds the merge queue full is dropped and counted,
       as the RTL does; the text gives the queue's drain and when it is
       full.
     - Status unit bench, lost words
   * - EC-4
     - A read-back word past its clear waits in the status FIFO when a
       converter reset comes; if it reached the MAC after the reset, the
       sum would exceed the drops since that reset.
     - medium
     - The converter reset clears the status FIFO and the merge queue, so
       the word is discarded, and the invariant starts again at each
       converter reset.
     - Bench case clear_reset_dac
   * - EC-5
     - A MAC reset clears the status FIFO with an OVERFLOW read-back word
       in it; the drops that the word reported are lost to software.
     - medium
     - None in the design: counting the words that the MAC-side clear
       removes would take a count back across the crossing. Chitral-ULSW
       interface, section 8.2, states the case, and the invariant leaves out
       a period with such a reset.
     - Bench case clear_reset_mac
   * - EC-6
     - A count saturates, is read and cleared, and then counts 2 more: "as
       long as the count has not saturated" read as "now" gives a sum
       6 short.
     - low
     - "while the count has not saturated since that reset"
     - Status unit bench, saturation
   * - EC-7
     - The register table and section 3 stated the clear without its
       condition, so a lost read seemed to clear.
     - low
     - Both give the condition and refer to section 4.1.
     - Status unit bench, lost read-back
   * - EC-8
     - "Every event below happens in one clk_qtr cycle" did not hold for a
       later drop at the FIFO, and the back-to-back rule did not say which
       read takes the drops of the first read's cycle.
     - low
     - The rules name the cycle of each event; of two reads in cycles T and
       T+1, the second returns the drops of cycle T.
     - Status unit bench, drop in the clearing cycle; bench case
       clear_same_cycle
   * - EC-9
     - A write to OVERFLOW (RC) had no stated outcome.
     - low
     - A write to OVERFLOW is ignored, as for every read-only register.
     - Not tested: no case writes OVERFLOW. The maxframe case writes the
       read-only STATE.
   * - EC-10
     - The paragraph on when frequency, advance and gain are taken had
       fallen under the heading of section 4.1.
     - low
     - Moved back to section 4.
     - Document only

6 Review of the memory clock gates
==================================

Release 1.4 gates each memory's clock (Chitral-ULSW block plan, section
4.1). The gating was reviewed by a reader who had no part in it and was
given only the requirements, the power plan, the block plan's sections on
clocks, modes and memories, the RTL of the RAM wrappers, banks and maps, and
the tree stage's part that feeds the gates. The review worked an access in
the first cycle after each reset, back-to-back accesses, a write and a read
of one bank in adjacent cycles, entry to and exit from shift mode with
capture cycles, and a MAC reset in mid-frame, with small simulations and a
timing test netlist of its own. It found no fault of function in the gating.
Four of its findings are cases outside the gating that the interface
document, which the reviewer was not given, rules out; the others changed
the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The lead of one leaf buffer does not give the memories' 50 ps of
       hold by itself: in a three-level test tree with no wires, a memory
       gated from two nets up is clocked 7 ps (FF) to 32 ps (SS) after
       its launching registers, and a write data pin driven straight from
       a register misses hold by 6.7 ps at FF. The target also takes late
       arrivals at SS and the median of launching and capturing
       registers.
     - medium
     - The lead is no longer taken, for the slew and trunk delay that it
       cost (Chitral-ULSW block plan, section 4.1): each gate stays on its
       leaf, and the hold at each memory pin is repaired by the routed
       stages at SS and FF like any other and timed by the sign-off at
       every corner.
       The memories' Liberty is typical only, so the 50 ps is that view's
       figure.
     - Sign-off slack (hold at FF and SS, both modes); hold repair counts
       at the memory pins in the run record
   * - GR-2
     - The plan said that the memories' Liberty holds rd_out between
       reads. Its clk to rd_out arc has no condition on ce_in or we_in,
       so it states no such thing, and the kit's model drives rd_out on a
       write too.
     - medium
     - Text corrected: the hold of rd_out between reads is the project's
       memory model, which the block uses because the kit's model ORs
       writes into the old word (Chitral-ULSW block plan, section 4). The
       gate removes every edge in a cycle without an access, so rd_out can
       change in fewer cycles than before, never in more. No reader takes a
       word from a bank that is written between its read and its use,
       since a slot belongs to one owner at a time (Chitral-ULSW interface,
       section 5).
     - Memory gate unit bench (rd_out against an ungated copy every
       cycle); top-level bench
   * - GR-3
     - Two readers on one bank in one cycle return reader 0's word to
       reader 1, and a reader with the writer overwrite the reader's
       address. Nothing in the reviewed text forbids them.
     - medium
     - None in the design: a slot belongs to one owner at a time, and the
       writer and both readers take a bank only through its slot
       (Chitral-ULSW interface, section 5), which the timeline models
       check. The gating keeps the bank's chip enable as it was, so it
       does not change this case.
     - Timeline models; top-level bench
   * - GR-4
     - Map reads in adjacent cycles: a read that meets a write is held,
       and a second read in the next cycle is lost.
     - medium
     - None: a map read is issued only on a frame strobe that schedules a
       frame, and a strobe that follows a scheduled frame before it
       starts is an overrun and reads nothing, so two map reads never
       fall in adjacent cycles. The gating does not change this.
     - ``+case=timeline``, ``+case=cutover`` (strobe overruns)
   * - GR-5
     - A map write during a converter reset would store a descriptor
       whose valid bit is not set.
     - medium
     - None: the only writer is the parser, which the same converter
       reset holds, so no write reaches a map in reset; the scheduler
       that reads the maps is held too.
     - ``+case=reset_dac``; four-state reset simulation
   * - GR-6
     - If a source of a gate enable were reset asynchronously, the enable
       could fall at the gate's clock edge and clip a clock pulse.
     - medium
     - None: every enable source is a register on clk_qtr whose reset is
       the synchronous converter reset; the MAC reset reaches no memory
       enable. The gate's enable is timed by the gating check at every
       corner in both modes.
     - Clock gate checks (``make gating-report``); sign-off slack
       (gating)
   * - GR-7
     - The plan said the synthesized gate cannot drive the memory clock
       pin within the slew limit without naming the cell or the limit.
     - low
     - Text names them: ICGx2 into the 25 fF pin gave 196 ps at SS in the
       first layout against the specification's 80 ps for clock pins, and
       the tree stage takes ICGx5 of the tree's threshold
       (CTS_MEMORY_GATE).
     - Sign-off electrical; clock report
   * - GR-8
     - Section 2 says a gate with its enable held at 1 by case analysis
       would pass no edge; the cell would pass every edge. Leaving test
       mode without both resets can leave map valid bits and enables as
       scan left them.
     - low
     - The sentence is about the timer, which passes no edge through a
       gate whose enable is held at 1, and now says so. After test mode
       both resets are required (integration notes), and the test mode
       exit check plays a case after them.
     - Test mode exit (``make test-exit``, ``make test-exit-bad``)

7 Review of the REVISION register
==================================

Release 1.5 adds the read-only REVISION register at 0x25 by a change in
the metal layers alone (Chitral-ULSW interface, section 4.2; Chitral-ULSW
floorplan, section 8.5). The change was reviewed before it was built by a
reader who was given only the requirements, the interface document's
sections on status link words and registers, the floorplan document's
spare cell plan and the change request. The review worked a read of 0x25
in the first cycle after each reset, reads back to back with OVERFLOW in
both orders, a read whose word is lost in a full merge queue, a write to
0x25, reads of 0x24 and 0x26 and a later value set in metal. It found no
fault of function in the register's behaviour at the interface. Its
faults of function are in the means of a metal-only change, which the
spare plan as reviewed did not give.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The change request does not say whether REVISION enters by a new
       synthesis and layout or by a metal-only change built from the spare
       cells. The figures that the floorplan document is to give differ
       between the two.
     - low
     - The register is a metal-only ECO on release 1.4's routed database,
       with the RTL change as a patch on a copy and a sign-off
       configuration of its own (Chitral-ULSW floorplan, section 8.5).
     - Sign-off of the revision, with its frozen layout check
   * - RV-2
     - Every spare tie is a TIELOx1, so no spare input can read 1 without
       a gate. 0x0105 needs bits 8, 2 and 0 high, and a later 0x0106
       needs bit 1 high, which must then be wiring alone.
     - high
     - Each cluster that holds REVISION bits has a high net, driven by a
       spare NOR2 whose inputs stay on the cluster's tie. Every bit's tie
       input is on its cluster's low or high net, so a later value moves
       wires only.
     - Proof of the patched layout in the mapping; sign-off equiv, rtl
       and bench on the final netlist
   * - RV-3
     - A constant REVISION in the RTL is folded by synthesis, so 13 of the
       16 bits leave no cell to rewire.
     - high
     - The patched copy keeps the constant, which only the equivalence
       checks read. The layout's 16 bit gates are spare cells, each with
       one tie input, so they stand whatever the synthesis does. A new
       base layout built from the patched RTL would fold the bits again,
       which the floorplan document states.
     - Sign-off frozen and equiv checks of the revision
   * - RV-4
     - Held spares refuse a new connection (ODB-0370), and REVISION has no
       register, so a later change cannot find its cells by unit name.
     - medium
     - The edit step releases each spare that it uses. The mapping report
       and the spare table name every used spare, its pins and its tie
       nets, and the floorplan document gives the steps of a later value.
     - Edit step of the ECO; revision spare table
   * - RV-5
     - Spares that the change uses still read as free in the spare table.
     - medium
     - The table of the revision's layout gives each used spare its role,
       and a second table counts what is left by master and cluster.
     - ``make revision-spare-table``; ``make spare-table-bad``
   * - RV-6
     - Every part of release 1.4 or earlier reads 0 at 0x25, the parts of
       release 1.2 that leave OVERFLOW running among them, so a read of 0
       does not tell whether OVERFLOW clears on a read.
     - low
     - Chitral-ULSW interface, section 4.2, states what 0 means and gives
       the two-read test of OVERFLOW and its conditions.
     - Document only; the revision case covers release 1.5
   * - RV-7
     - A read of 0x25 right after a MAC reset can be lost in a full merge
       queue, and software that pairs answers by position then takes the
       next read-back for it.
     - low
     - Software matches a read-back by its address in bits 23:16 and may
       repeat a read of 0x25, which clears nothing (Chitral-ULSW
       interface, section 4.2).
     - Revision case, 20 reads behind a status hold with some dropped
   * - RV-8
     - The encoding of the minor number is not stated, and a metal-only
       fix that kept the minor number would read as its base.
     - low
     - Both fields are binary, and every release, a metal-only one
       included, takes a number of its own (Chitral-ULSW interface,
       section 4.2).
     - Document only
   * - RV-9
     - Bits 27:24 of a read-back word are not defined, so a full word of a
       read of 0x25 cannot be stated.
     - low
     - Bits 27:24 of a read-back word are 0 (Chitral-ULSW interface,
       section 3), as every release has built them.
     - Bench compares whole words, 0x10250105 for a read of 0x25
   * - RV-10
     - The reset column gives values after a converter reset, and the
       REVISION row does not say that neither reset changes it.
     - low
     - The row and section 4.2 state that no reset changes the value.
     - Revision case, reads after each reset
   * - RV-11
     - A read of 0x25 that wrongly cleared OVERFLOW would not show while
       the count is 0.
     - medium
     - The revision case reads 0x25 next to OVERFLOW in both orders with
       dropped words counted.
     - Revision case; a copy of the patch whose read of 0x25 clears
       OVERFLOW fails it
   * - RV-12
     - A decode of 0x25 that leaves one address bit out still passes reads
       of 0x24 and 0x26.
     - medium
     - The revision case reads every address one bit away from 0x25.
     - Revision case; copies decoded also at 0x26 and at 0xA5 fail it
   * - RV-13
     - No test shows that a later value can be set by the metal layers
       alone.
     - medium
     - None in this release. The floorplan document gives the pin moves
       of a later value, and the mapping builds every bit with both tie
       nets in reach. A trial change to 0x0106 on a copy of the database
       was not run.
     - Not tested

8 Results
=========

The table below gives the state of the test or run named for each finding,
as last run. Bench runs were run in the sign-off command's bench check, and
the sign-off checks in run r12_derivative of the runs table (release 1.2),
on the routed layout, as were the own simulations and the clock report,
which are described in Chitral-ULSW own checks and the README. The EC rows
were run on release 1.3's patched copy and layout: the bench in the ECO
configuration's sign-off (run r14_eco), the status unit bench by
``make eco-status-unit`` at commit a9543ef. The GR rows were run on release
1.4's layout in run r17_release. The RV rows were run on release 1.5's
patched copy and layout in run r18_revision. The SG rows were run on release
1.6's RTL and layout in run r21_grade, the sign-off at each grade in its own
configuration.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - ID
     - Test or run, as run
     - Result
   * - DR-01
     - ``+case=advance``
     - passes
   * - DR-02
     - ``+case=cutover``, ``+case=wrap``
     - pass
   * - DR-03
     - Timeline models (``make model``), ``+case=wrap``
     - pass
   * - DR-04
     - Timeline models, bench overlap check in every run
     - pass
   * - DR-05
     - ``+case=reset_dac``
     - passes
   * - DR-06
     - ``+case=timeline``
     - passes
   * - DR-07
     - Timeline models, ``+case=arming``
     - pass
   * - DR-08
     - ``+case=reset_dac``, ``+case=reset_mac``
     - pass
   * - DR-09
     - Reset phase simulation, ten seeds
     - passes on the cutover case as generated and on a copy with the
       strobes spaced (Chitral-ULSW own checks, section 1.3)
   * - DR-10
     - Four-state reset simulation
     - passes
   * - DR-11
     - Sign-off slack in the shift mode, SS and FF
     - passes
   * - DR-12
     - Sign-off slack in the functional mode, SS and FF
     - passes
   * - DR-13
     - ``+case=maxframe``
     - passes
   * - DR-14
     - ``+case=backpressure``
     - passes
   * - DR-15
     - Sign-off constrained and exceptions checks
     - pass
   * - DR-16
     - Clock report on the extracted final layout, both modes at SS, TT
       and FF
     - passes
   * - DR-17
     - Sign-off placement check, CI floorplan check
     - pass
   * - DR-18
     - Cell count at each synthesis (runs table)
     - recorded; the placed count stays above the estimate of 50,000
   * - DR-19
     - Sign-off slack of the tx outputs
     - passes
   * - DR-20
     - Sign-off clocks check, clock report
     - pass
   * - DR-21
     - Sign-off sdc check
     - passes
   * - SR-1
     - ``+case=cutover``
     - passes
   * - SR-2
     - ``+case=reset_dac``
     - passes
   * - SR-3
     - Sign-off gate-level simulation from random starts
     - passes
   * - SR-4
     - ``+case=timeline``, ``+case=reset_dac``
     - pass
   * - SR-5
     - ``+case=cutover``, ``+case=advance``
     - pass
   * - SR-6
     - ``+case=advance``
     - passes
   * - RR-1
     - Four-state reset simulation
     - passes
   * - RR-2
     - Four-state reset simulation and its bad inputs
     - passes, and rejects the removed and the inverted flush
   * - RR-3
     - Four-state reset simulation
     - passes
   * - RR-4
     - Test mode exit run and its bad input, on the final layout's netlist
     - passes with both resets, and fails with the converter reset alone,
       which drops every word of the case
   * - RF-1
     - Sign-off IR drop with the supply pins as sources; abstract check
     - pass: 1.21%, over 10 M9 pin shapes of each net; 17 straps of each
       net on M8 and M9 in the abstract
   * - RF-2
     - Floorplan check, macros inside the core
     - passes; rejected the layout before the change (four north banks)
   * - RF-3
     - Sign-off grid and DRC; abstract check of the obstructions
     - pass; no supply stripe enters the notch
   * - RF-4
     - Abstract check of the new outline and pins
     - passes
   * - RF-5
     - Floorplan check, starting utilization
     - passes at 53.79%; rejects release 1.1's outline at 52.19%
   * - RF-6
     - Floorplan check, channel and strip; sign-off placement
     - pass
   * - RF-7
     - Sign-off timing of the tx ports
     - passes, +62.9 ps setup at SS
   * - RF-8
     - Clock report on the final layout
     - passes, insertion at most 291.5 ps and skew at most 39.5 ps
   * - RF-9
     - Clock report; sign-off timing
     - pass
   * - RF-10
     - Floorplan check, clock root cells
     - passes within 21.3 um; rejects the clk_mac multiplexer moved 60 um
   * - RF-11
     - Scan shift simulation; floorplan check; sign-off shift timing
     - pass, 16 chains in 935 shifts
   * - RF-12
     - Sign-off shift timing
     - passes, +4,468.5 ps setup at SS
   * - RF-13
     - Sign-off IR drop
     - passes, 1.21% (8.5 mV)
   * - RF-14
     - Sign-off routing layers
     - passes, signals on M2 to M7
   * - EC-1
     - Status unit bench, read-back lost in a full merge queue
     - passes; fails on a lost read-back that clears
   * - EC-2
     - ``+case=backpressure +then=clear_link,...``, cases clear_link and clear_same_cycle
     - pass
   * - EC-3
     - Status unit bench, lost words and random traffic
     - passes
   * - EC-4
     - Case clear_reset_dac
     - passes
   * - EC-5
     - Case clear_reset_mac; status unit bench, MAC reset with a read-back in the FIFO
     - pass
   * - EC-6
     - Status unit bench, saturation
     - passes; fails on a count that wraps
   * - EC-7
     - Status unit bench, read-back lost in a full merge queue
     - passes
   * - EC-8
     - Status unit bench, drops in the clearing cycle; case clear_same_cycle
     - pass; the unit bench fails on a clear that wins over its cycle's drops
   * - EC-9
     - none
     - not tested
   * - EC-10
     - none
     - document only
   * - GR-1
     - Sign-off slack, hold at SS, TT and FF in both modes
     - passes, +14.6 ps at FF (r17_release)
   * - GR-2
     - Memory gate unit bench; top-level bench
     - pass (r17_release)
   * - GR-3
     - Timeline models; top-level bench
     - pass
   * - GR-4
     - ``+case=timeline``, ``+case=cutover``
     - pass (r17_release)
   * - GR-5
     - ``+case=reset_dac``; four-state reset simulation
     - pass (r17_release)
   * - GR-6
     - ``make gating-report``; sign-off slack
     - pass, worst gate check +135.2 ps (hold, FF) (r17_release)
   * - GR-7
     - Sign-off electrical; clock report
     - pass (r17_release)
   * - GR-8
     - ``make test-exit``, ``make test-exit-bad``
     - pass; the converter reset alone is rejected (r17_release)
   * - RV-1
     - Sign-off of the revision
     - passes (r18_revision)
   * - RV-2
     - Proof of the patched layout in the mapping; sign-off equiv, rtl,
       bench and gatesim
     - pass (r18_revision)
   * - RV-3
     - Sign-off frozen and equiv checks
     - pass (r18_revision)
   * - RV-4
     - Edit step; revision spare table
     - pass (r18_revision)
   * - RV-5
     - ``make revision-spare-table``, ``make spare-table-bad``
     - pass; the bad roles file is rejected
   * - RV-6
     - none
     - document only
   * - RV-7
     - Revision case
     - passes (r18_revision)
   * - RV-8
     - none
     - document only
   * - RV-9
     - Revision case
     - passes (r18_revision)
   * - RV-10
     - Revision case
     - passes (r18_revision)
   * - RV-11
     - Revision case; patch copy that clears OVERFLOW on a read of 0x25
     - passes; the copy fails it
   * - RV-12
     - Revision case; patch copies decoded at 0x26 and 0xA5
     - passes; both copies fail it
   * - RV-13
     - none
     - not tested
   * - SG-1
     - Sign-off setup at 1.25 GHz; ``make path-classes``
     - met by the repair's sizing and threshold swaps, no RTL change:
       Farrow to mixer +53.7 ps, Farrow inside +44.3 ps at SS
   * - SG-2
     - Sign-off setup and clocks check at 1.25 GHz
     - tx pins +27.4 ps, the output registers' leaves fed one level
       higher; the port register window passes at every corner
   * - SG-3
     - Sign-off setup at 1.25 GHz; ``make path-classes``
     - NCO +48.4 ps at SS, no split
   * - SG-4
     - Floorplan check
     - SLVT 5.1% of cells, against 28%
   * - SG-5
     - Sign-off equiv and rtl checks
     - no stage retimed; equiv passes at both grades
   * - SG-6
     - Goal bench_replay_latency_cycles of exactly 55 in both configurations
     - met, 55 at both grades
   * - SG-7
     - Bench at 0.8 ns on the locked and on the grade's cases
     - the grade's cases pass; the locked maxframe and backpressure cases
       fail at 0.8 ns (open, README section 4)
   * - SG-8
     - Sign-off power of each configuration from a workload at its own
       period
     - 36.81 mW at 1.25 GHz, 35.08 mW at 1.125 GHz
   * - SG-9
     - Floorplan check
     - starting utilization 54.39%, within 53.5% to 54.5%
   * - SG-10
     - ``make gating-report`` at the grade's constraints
     - every gate met; worst setup +277.6 ps at SS
   * - SG-11
     - Synthesized and final netlists; revision case
     - 16 held ties, 3 of them TIEHI, each driving one read-back gate;
       a later value in metal not tried
   * - SG-12
     - Sign-off sdc check at both grades
     - passes; the constraints give each bound's reason
   * - SG-13, SG-14
     - none
     - document only (Chitral-ULSW block plan, sections 6.5 and 10.1)
   * - SG-15
     - ``make check-sdc`` on both grades' hand-off constraints
     - passes; each stands alone
   * - SG-16
     - LEF abstract of ``make views`` against release 1.4's
     - byte for byte equal

9 Review of the 1.25 GHz speed grade
====================================

Release 1.6 offers the block at a 1.25 GHz sample clock (clk_dac at
800 ps) beside the 1.125 GHz part, as one new layout on release 1.4's
outline and pins, with release 1.4's function cycle for cycle and a
sign-off at each clock (Chitral-ULSW block plan, section 10). The grade was reviewed before
it was built, from the requirements, the limits of both grades and the
block plan's section 10 with the sections that it refers to, and from nothing
else. The review worked the Farrow-to-mixer path and the NCO phase loop in
one 800 ps cycle, the cutover select into every output bit, the tx pins
against the PHY's 355 ps, the crossings between clk_dac and its divided
clocks, a retimed stage under scan and under a converter or MAC reset in
mid-traffic, the bounds of one sample period, the port registers and the
hold of port paths at FF, the power goals, the utilization band on the
fixed outline, REVISION, and what the 1.125 GHz sign-off of the layout
adds. Every figure below is taken from these inputs or worked out from
them. None was measured for the review.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - Release 1.4 met the Farrow-to-mixer path with +36.2 ps at 888.888 ps
       and 26.667 ps of uncertainty, so the path takes 826.0 ps. At 800 ps
       and 24 ps it has -50.0 ps, and 70.0 ps must be found for the +20 ps
       goal. Section 10 names neither this path nor a means. Every clk_dac
       path of release 1.4 below +106.2 ps misses the goal the same way,
       since the period and its uncertainty lose 86.2 ps.
     - high
     - The plan lists each path of release 1.4 below +106.2 ps on clk_dac
       and at the crossings, +192.4 ps on clk_half and +364.9 ps on
       clk_qtr, and gives its change. For the Farrow-to-mixer path the
       register is moved by hand in the RTL (SG-5) with no stage added,
       which needs 70.0 ps of slack in the stage that takes the logic, or
       faster cells within SG-4's budget.
     - Sign-off of the 1.25 GHz configuration, setup at SS
   * - SG-2
     - Release 1.4 changes tx1 460.5 ps after the clk_dac pin at SS, and
       the grade allows 401 ps with its +20 ps goal. Section 10.2 keeps the
       rule of section 6.1, which release 1.4 already followed, so the rule
       gives none of the 59.5 ps. With the clk_dac insertion of 320 ps that
       section 6.1 plans, derated by 5% to 336.0 ps, 65.0 ps remain for the
       clock-to-output delay, the port buffer and the wire, and 128.0 ps at
       the window's earliest 260 ps. An earlier clock at the output
       registers is bounded by the port register rule, 40.0 ps from
       clk_dac's mean arrival, and takes the same time from the mixer's
       paths into those registers.
     - high
     - The plan budgets the tx path at 800 ps item by item against 401 ps
       (clock arrival at the 50 output registers, clock-to-output, port
       buffer, wire) and decides where the 59.5 ps come from. The clock
       arrival it gives the output registers must meet the port register
       rule and the 80 ps skew, and the paths from the mixer into those
       registers are budgeted with that arrival.
     - Sign-off of the 1.25 GHz configuration, tx setup at SS and hold at
       FF, port register check; clock report of the output registers
   * - SG-3
     - The NCO phase loop (a 16-bit half with its carry and restart) must
       close in 800 ps less 24 ps. The plan gives no slack for it in
       release 1.4, so it is open whether the split of section 3 still
       holds. It needs +106.2 ps at 888.888 ps to keep +20 ps at 800 ps. A
       finer split with one more registered carry delays the upper bits,
       which feed the sine and cosine table, by one more cycle, so every
       sample meets another phase unless the restart moves with it.
     - medium
     - The plan gives the loop's slack at 800 ps from release 1.4's figure.
       Below +106.2 ps it decides between faster cells on the loop within
       SG-4's budget and a three-part split whose restart and table address
       are moved so that every sample meets release 1.4's phase.
     - Sign-off of the 1.25 GHz configuration, setup at SS; the bench's
       frequency and cutover cases against the reference model
   * - SG-4
     - SG-1, SG-2 and SG-3 all draw on SLVT cells, which are capped at 28%
       of the cells, 16,100 cells at the goal of 57,500. The plan gives
       neither release 1.4's SLVT share nor what the grade may add, so a
       layout can meet the three paths and miss the cap, and the choice
       between them is left to the flow.
     - medium
     - The plan gives release 1.4's SLVT count and shares the margin to
       28% between the Farrow, NCO and tx paths, and the synthesis and the
       repair steps are held to it.
     - Own SLVT share check on the grade's routed layout
   * - SG-5
     - Section 10.3 allows a stage retimed for the faster clock, but does
       not say whether the registers are moved in the RTL or by the
       synthesis. Moved by the synthesis, they no longer match the RTL for
       the equivalence checker, the inventory of section 5.1 no longer
       names them, and a register whose reset is a gate in front of D can
       take a reset value computed from registers without one. Each chain's
       clk_dac reset drives about 166 reset gates (section 5.1). A reset net
       pipelined to meet 800 ps clears tx0 and tx1 one clk_dac cycle later
       than release 1.4 in a converter reset in mid-traffic.
     - medium
     - Registers are moved by hand in the RTL. A moved register keeps or
       lacks a reset as section 5.1 allows, one without reset only behind
       a valid flag. Each domain's reset is replicated, never pipelined.
       Section 5.1 gives the moved groups with their bits and flush counts,
       and the chains are stitched again into 16 balanced chains.
     - Equivalence of the grade's netlist with its RTL; reset_dac and
       reset_mac cases in mid-traffic in the comparison of SG-6;
       four-state reset simulation; scan shift simulation
   * - SG-6
     - The grade's goals pass a layout whose two chains both gained a
       stage. A replay latency of 56 cycles is within 120, the mismatch
       stays 0 and the throughput 1,000 samples a kcycle. No check named in
       the plan compares the grade's ports with the previous release's, so
       cycle for cycle and the 55 cycles of section 10.3 are not covered.
     - medium
     - The bench holds the replay latency at exactly 55 cycles. A
       comparison run drives release 1.5's RTL and the grade's RTL with the
       same stimulus at the same clocks and compares every port in every
       cycle, REVISION aside, over every bench case, with the resets in
       mid-traffic and the first access after each reset.
     - A testbench comparison of the two RTLs; the bench's latency check
   * - SG-7
     - Section 10.3 keeps every figure counted in cycles and scales every
       latency by 0.9 in time, which fails across clk_mac, whose period
       stays 2000 ps. The parser takes at most one word a clk_qtr cycle,
       0.5625 words a clk_mac cycle at 1.125 GHz and 0.625 at 1.25 GHz, so
       ing_ready under load differs between the grades. Two clk_mac edges
       are 4.5 clk_dac cycles at 888.888 ps and 5.0 at 800 ps, so the first
       word after rst_dac_n, taken behind the release synchronizer on
       clk_mac, cannot be 64 clk_dac cycles and 51.200 ns at both grades.
     - medium
     - Figures that cross clk_mac are given in clk_dac and clk_mac cycles
       at each grade, with the synchronizers' spread of one cycle, and the
       claim of cycle for cycle is limited to each port in its own clock.
     - reset_dac case with an access in the first cycle after the reset,
       and the backpressure case, each at both grades' clocks
   * - SG-8
     - The plan does not say at which clock periods each configuration's
       bench, workload and reset phase simulation run. Activity from a run
       at 888.888 ps gives each converter-side net a toggle rate 10% below
       that at 800 ps, so a 1.25 GHz figure of 40.0 mW taken from it can
       stand for up to 44.4 mW, and the static IR drop reads low the same
       way. The goals are not derived. At equal activity a cycle the
       1.125 GHz power is 0.9 of the 1.25 GHz power plus 0.1 of the
       clk_mac side and leakage, so 38.0 mW can fail beside a pass at
       40.0 mW only if those exceed 20 mW.
     - medium
     - Each configuration takes its power and IR activity from a workload
       run at its own clk_dac period with clk_mac at 2000 ps, and the reset
       phase simulation runs at both clock ratios. The plan derives the two
       power goals or says which one binds.
     - Workload run of each configuration; sign-off power and IR drop of
       the 1.25 GHz configuration; reset phase simulation at 800 ps
   * - SG-9
     - On the fixed L the band of 53.5% to 54.5% of the 25,264 um2 core
       limits the netlist to 13,516 to 13,769 um2 of cells, taps and
       macros. From the 53.8% that section 7 gives for the outline, the
       grade's netlist may grow by 176.8 um2 and shrink by 75.8 um2. The
       faster synthesis and SG-1 to SG-3 add area, the plan gives no budget
       for it, and the outline cannot move with the abstract held to
       release 1.4's.
     - medium
     - The plan gives the grade's area budget against the band and states
       that a netlist outside it is a listed miss of the starting
       utilization target, since the outline is fixed and no logic is
       added to reach a size.
     - CI floorplan check of the grade's placed design
   * - SG-10
     - The enables of the three root gates come from the divider counter,
       clocked on the clk_dac tree between 260 and 330 ps (section 6.3),
       and are checked at the gates at the notch corner, whose clock
       arrives ahead of the tree. From a register at 330 ps the path keeps
       800 - 330 - 24 - 20 = 426 ps, plus the gates' own clock arrival, for
       clock-to-output, decode, wire and the gate's setup, 86.2 ps less
       than at 888.888 ps. The chains' clk_dac gates are fed the same way.
       The plan gives these paths no budget.
     - medium
     - The plan budgets the clock gate enable paths of clk_dac at 800 ps
       and places the divider counter and the enable registers of the
       chains' clk_dac gates beside their gates, at the early end of the
       window of section 6.3.
     - Sign-off of the 1.25 GHz configuration, clock gating setup checks
       at SS
   * - SG-11
     - Section 10 gives the grade release 1.4's function, which has no
       REVISION register, and names no value. Release 1.5 added REVISION at
       0x25 in metal (section 7), and release 1.6 should read 0x0106. In a
       new synthesis the constant folds into the read-back logic and tie
       cells, so the spare cells that let release 1.5 change the value in
       metal are gone unless the plan keeps an equivalent. Both grades read
       the same value, so software cannot learn the grade from the block,
       and a frequency word worked out for the other grade is 11.1% off.
     - medium
     - The plan states the function as release 1.5's with REVISION reading
       0x0106 at both grades, and gives each bit a tie cell of each sense
       beside the read-back multiplexer, kept by the flow, so that a later
       value moves wires only. The integration notes state that software
       takes the grade from the PHY's PLL setting.
     - The bench's revision case at 0x0106 on the grade's RTL and netlists
   * - SG-12
     - The functional bounds on the scan ports and on the reset assertion
       follow the sample period, 800 ps at 1.25 GHz, with no reason given.
       Neither path runs at the sample rate in the functional mode, and a
       reset assertion is asynchronous to every clock, so a path of
       release 1.4 between 800 and 888.888 ps fails the grade for no
       requirement.
     - low
     - The plan gives the reason for each bound. Where nothing follows the
       sample rate the bound is absolute and equal at both grades.
     - Sign-off exceptions check; the written reason of each exception
   * - SG-13
     - Section 6.5 sets 80 ps at clock pins so that a clock edge takes
       under 10% of the clk_dac period. At 800 ps it takes exactly 10%.
     - low
     - Section 6.5 gives the reason at 800 ps, or the limit is set below
       80 ps at both grades.
     - Document only
   * - SG-14
     - Section 10.1 gives clk_half and clk_qtr at 1777.777 and 3555.555 ps
       beside clk_dac at 888.888 ps, but divided from it they are 1777.776
       and 3555.552 ps. Constrained as clocks of their own with those
       periods, their edges drift against clk_dac, and the crossings are
       not timed on one clk_dac period.
     - low
     - The plan states that the divided clocks are generated from clk_dac
       by exactly 2 and 4, as the limits' 0.888889, 1.777778 and
       3.555556 ns are, and the table gives their periods so.
     - Sign-off sdc and clocks checks of the 1.125 GHz configuration
   * - SG-15
     - constraints/func_1g25.sdc sets its figures and then reads
       constraints/func.sdc by its path. Handed over as it is, it fails
       outside the repository, and a tool that takes constraints/func.sdc
       alone times a 1.25 GHz part at 888.888 ps. The plan does not say what
       each grade hands over.
     - low
     - The build writes one functional SDC for each grade with its figures
       in place, named by grade, and hands both over with the shift SDC.
     - The hand-off build; sign-off sdc check of each written file
   * - SG-16
     - Section 10.3 holds the abstract byte for byte to release 1.4's, but
       SG-2 may change the tx pins' port buffers. Where the abstract gives
       a pin's antenna gate or diffusion area, a buffer of another size, or
       none, changes it, and the grade fails its own rule with the outline,
       pins and layers unchanged.
     - low
     - The plan says which parts of the abstract must be equal (outline,
       pins, pin order, layers, obstructions) and what may change on the
       tx pins.
     - Abstract check of the grade's LEF against release 1.4's

The review found no fault in the cutover select (676 ps of the 800 ps
remain after 24 ps of uncertainty, the 80 ps crossing skew and the goal),
the single-cycle crossings (at least 604 ps with the 96 ps of clk_qtr and
the 80 ps skew, and a hold that does not follow the period), the hold of
the port paths at FF, the scan shift mode with a retimed stage inside one
chain's clk_dac tree (no new lockup latch), a MAC reset in mid-traffic,
the MAC links' 1040 ps and the clk_mac crossings' 2000 ps bounds, the time
figures of section 10.3 on the converter side, and the 1.125 GHz sign-off
of the one layout, which repeats the 1.25 GHz checks with looser figures
apart from the +30 ps goal of the clk_mac paths, which section 10.2
already covers, and the 38.0 mW goal (SG-8).

10 Review of the four-bank derivative
=====================================

The four-bank derivative holds the replay buffer in four 256x128 banks, two
slots to a bank, and answers the readers from rows fetched ahead (Chitral-ULSW
block plan, section 11). It was reviewed before its RTL was trusted, from the
requirements, the derivative's limits and the block plan's section 11, and
from nothing else. The review worked the collisions of section 11.4 cycle by
cycle, the read latency under each, the banks' 84 um height against the L,
the pin and wire counts at the banks' west faces, memory timing at SS with
the typical-only Liberty, and scan with the new banks' clock gates. Every
figure in the failing cases was worked out from those inputs. None was
measured for the review.

The findings and their state are listed below. A finding whose case rests on
a fact that section 11 did not give was answered by stating that fact in the
plan, and the case was then run in the replay bank model (Chitral-ULSW
timeline models, section 7) and the replay unit bench (Chitral-ULSW
testbench, section 15).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - MD-1
     - Each chain has its own sequence map, but section 11 has one first-row
       register and one descriptor read input. If both maps return a
       descriptor at cycle m (slots 2 and 3, one bank), both rows 0 are
       fetched at m + 1 and m + 2, and the first row is replaced before
       reader 0 reads word 1.
     - serious
     - No change to the design. The controller schedules one frame at a time
       and both maps share one read, so one descriptor read comes per
       scheduled frame. Section 11.2 now says so. Closed.
     - Replay bank model, every interleaving with any ready frame and chain
       chosen; locked bench on the derivative's RTL (17 of 17 runs)
   * - MD-2
     - The first-row fetch seemed to have no slack for the read-after-write
       wait. A two-word frame posts row 0 at its frame end e; with a reader
       fetch on the bank at e + 1 and the descriptor back at e + 1, the row
       lands after word 0 is read.
     - serious
     - No change to the design. The descriptor comes back two cycles after
       the frame end at the earliest, and the first row is needed in the
       cycle after the read of word 0, so the window holds the wait. Section
       11.2 states both. The model shows that the wait is never reached.
       Closed.
     - Replay bank model (frames of 2 to 5 words, descriptor two cycles
       after the frame end); replay unit bench, writer and early-schedule
       cases
   * - MD-3
     - A qtr-domain reset in mid-frame clears the queued row 0 and frees the
       slot; if the parser went on, the frame's end would mark ready a slot
       whose row 0 was never written.
     - moderate
     - No change to the design. The converter reset also resets the parser,
       which drops the rest of the frame in flight as in release 1.6.
       Section 11.4 says so. Closed.
     - Replay unit bench, 64 reset timings, 46 of them with a posted row
       or a waiting fetch at the reset; locked reset_dac case on the
       derivative's RTL
   * - MD-4
     - Back-to-back one-word frames would post a row every cycle and fill
       the two-row queue.
     - moderate
     - No change to the design. A frame holds at least two words, and the
       parser needs three cycles between frames. Rows are posted in two
       consecutive cycles only at the end of a frame with an odd word count,
       and the queue's window is restated in section 11.3. Closed.
     - Replay bank model (two posts in consecutive cycles; a one-row queue
       fails); replay unit bench overflow check
   * - MD-5
     - Release 1.6's top level and replay unit gain the new inputs, so its
       rebuilt netlist could differ from the release.
     - moderate
     - Kept. The inputs are plain nets and unused in release 1.6, and the
       synthesized netlist stays byte for byte. The release is rebuilt on
       main and compared with run r22_release. Its hand-off views are
       r22_release's byte for byte but for the dates in the GDS and SPEF.
       Closed.
     - Rebuild of release 1.6 on main (run record r24_4bank_pass); hand-off
       views rebuilt on main (Chitral-ULSW integration notes, section 14.1)
   * - MD-6
     - The window and register tables disagreed with the text (the first
       row's window counted to the read, not to the word's presentation,
       and no cycle was given in which each register must hold its row).
     - minor
     - Section 11.2 gives the cycle by which each row must be in place, and
       section 11.3 restates the windows. Closed.
     - Replay bank model; replay unit bench fetch check at the macro pins
   * - MD-7
     - The limits name the map fakeram7_64x28 and the bank fakeram_256x128;
       a wrong master name would drop the banks from the IR analysis.
     - moderate
     - No change. Both are the kit's master names. Closed.
     - Sign-off grid check of the derivative (run record r24_4bank_pass)
   * - MD-8
     - "Back-to-back pairs with pin faces toward a channel" can be read two
       ways, and no channel widths or track counts were given.
     - minor
     - The floorplan document gives the orientations, the channel widths from
       the pin counts and the vertical tracks (Chitral-ULSW floorplan,
       section 10). Closed.
     - Floorplan check; congestion report at placement (run record
       r23_4bank_trial)

The review could not decide, from its inputs, the hold of the bank inputs at
FF (the Liberty gives no hold figure), and whether a capture cycle in test
mode clocks a bank. Both are answered outside the review: the sign-off's
timing check measures hold at FF on the routed layout, and a bank's gate
opens in a capture cycle only for an access granted on it, as in section
4.1 of the block plan.
