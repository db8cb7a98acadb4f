===========================
Chitral-ULSW block plan
===========================

Chitral-ULSW is the make-before-break uplink switcher of a LEO broadband
user-terminal modem. Frames and configuration arrive from the MAC on a 64-bit
link and are held in a replay buffer of eight banks. Two identical
pre-compensation chains play them out, one toward the old satellite and one
toward the new. Each chain maps symbols, shapes them with a root-raised-cosine
filter, interpolates by two with a half-band filter, applies the timing
advance with an integer and a fractional delay, and pre-corrects Doppler with
an NCO and complex mixer. A cutover controller moves the frame timeline from
one chain to the other at a programmed sequence number, so that every frame
is sent exactly once.

The block is one flat level, ``chitral_ulsw``, in ASAP7 at 1.125 GHz, with
about 54,000 placed standard cells and ten SRAM macros. The first estimate
was about 50,000; the count is that of release 1.1's final layout at
FD_TAPS = 4 (section 3). What is seen at the
ports and in the registers is specified in the interface document
(Chitral-ULSW interface and behaviour). This plan gives the structure,
clocking, floorplan and the budgets behind them.

1 Structure
===========

One flat level is used because every chain crosses between three related
clocks, and the 80 ps crossing skew is easier to hold in one clock tree than
across a partition boundary. The two chains leave on different faces of the
PHY notch, so a hardened chain could not be placed twice without rotation.
Both chains are instances of one module, so their latency is equal by
construction.

The units are listed below in data-flow order.

============  ==========================  ==================================================
Unit          Clocks                      Function
============  ==========================  ==================================================
clkgen        clk_dac, clk_mac            root gates, divider counter, test muxes, chain
                                          gates, reset synchronizers and sequencing
ingest        clk_mac, clk_qtr            link port, packet tracker, FIFO, parser, slot
                                          allocation, bank and descriptor writes
config        clk_qtr                     per-chain frequency, advance and gain, read-back
status        clk_qtr, clk_mac            event and read-back merge, overflow count, FIFO,
                                          status port
strobe        clk_mac, clk_qtr            strobe capture and toggle synchronizer
replay        clk_qtr                     eight banks, one write port, two read ports
seqmap        clk_qtr                     two sequence maps with their valid flip-flops
cutover       clk_qtr                     routing, timeline, arming, scheduling, drain
chain (x2)    clk_qtr, clk_half, clk_dac  frame reader, mapper, RRC, serializer,
                                          half-band, serializer, integer delay, Farrow,
                                          NCO, mixer, output stage
============  ==========================  ==================================================

SRAMs, clock gates, clock multiplexers and synchronizers are instantiated only
through their wrappers (ram_256x64, ram_64x28, clock_gate, clock_mux,
reset_sync, sync_bit).

2 Clocks and modes
==================

The clocks are listed below with their SDC names and constrained periods.
Periods are rounded down and uncertainties rounded up, so no rounding makes a
constraint easier than its target.

=========  ====================  ==========  ===========  ============
Clock      Source                Period ps   Setup unc.   Hold unc.
=========  ====================  ==========  ===========  ============
clk_dac    port, PHY PLL         888.888     26.667       10
clk_half   clk_dac / 2 on block  1777.777    53.334       10
clk_qtr    clk_dac / 4 on block  3555.555    106.667      10
clk_mac    port, MAC fabric      2000        60           10
scan_clk   port, test pin        10000       300          10
=========  ====================  ==========  ===========  ============

The modes are ``func`` and ``shift``. In func, test_mode and scan_en are 0 by
case analysis. In shift, test_mode is 1 by case analysis and scan_en is a
timed input on scan_clk. A clock multiplexer at the root of each functional
clock then selects scan_clk, so the dividers are bypassed. No clock gate has
its enable or test enable held at 1 by case analysis in either mode. The
cell would pass every edge, but the timer passes none through a gate so
held, and the registers behind it would go untimed.

clk_half and clk_qtr are made by clock gates, not by divider flip-flops. A
2-bit counter drives the enables of three equal root gates, which pass every
clk_dac pulse, every second pulse and every fourth pulse. The three roots
therefore have the same cell delay, and no flip-flop lies in a divided clock
path. The clk_dac gate's enable register is set asynchronously by rst_dac_n,
because it is clocked through its own gate and would otherwise stay closed
if it powered up at 0. It is kept out of scan with the reset synchronizers.

Paths between clk_dac, clk_half and clk_qtr are single-cycle paths of the
faster clock and carry no exception. Every such crossing is placed between
registers side by side, and every long wire stays inside clk_qtr, which has
four clk_dac periods to cross the die. clk_mac is asynchronous to the rest
and is crossed only by the two FIFOs, the strobe synchronizer and the reset
synchronizers.

Each chain has a clock gate on each of its three clocks, at the root of the
chain's branch, with its enable registered in the gated clock's own domain.
The cutover controller turns a chain on while it serves, while it is armed as
the new chain, and for 64 clk_qtr cycles after the cutover that ends its
service. Both chains are on while the converter side is in reset and for 64
clk_qtr cycles after its release (section 5.2).

3 Pipeline and rates
====================

Each chain takes one symbol a clk_qtr cycle and gives one sample a clk_dac
cycle. The stages and their rates are listed below.

=======================================  ========  ====================
Stage                                    Clock     Rate
=======================================  ========  ====================
Frame reader and symbol unpack           clk_qtr   1 symbol a cycle
Mapper with gain                         clk_qtr   1 symbol a cycle
RRC, roll-off 0.25, 21 taps              clk_qtr   2 samples a cycle
Serializer to clk_half                   clk_half  1 sample a cycle
Half-band, 23 taps                       clk_half  2 samples a cycle
Serializer to clk_dac                    clk_dac   1 sample a cycle
Integer delay 0 to 3, Farrow             clk_dac   1 sample a cycle
NCO and complex mixer                    clk_dac   1 sample a cycle
Output stage with valid gating           clk_dac   1 sample a cycle
=======================================  ========  ====================

The RRC and half-band coefficients are fixed, and both filters are in
transposed direct form, so the input is multiplied by every coefficient at
once and the products are formed as shared shift-and-add terms in canonic
signed digit form (multiple constant multiplication), as in the literature
on digit-serial FIR filters with MCM. The Farrow branches also have fixed
coefficients and are built the same way. The three Horner multiplications by
mu, the NCO's sine and cosine correction and the four mixer products are
general multipliers, pipelined with a bounded number of adder levels between
registers, following the shift-accumulation structure of bit-level
pipelinable digit-serial/parallel multipliers. The NCO phase accumulator is
32 bits wide and closes its loop in one clk_dac cycle. It is split into two
16-bit halves with a registered carry, so each loop is a 16-bit addition.

FD_TAPS, the number of taps of each Farrow branch, is the sizing parameter.
It was planned at 6 and is accepted from 4 to 8. It changes the area only,
never the throughput, and was set once from the first synthesis to bring the
placed cell count nearest 50,000. The counts at the two values tried are
given below. Both placements met setup at the slow corner on ideal clocks.
FD_TAPS is therefore 4, where the Farrow filter is an exact cubic Lagrange
interpolator. The other values would only add cells, since every count lies
above the estimate.

=======  =================  ============  =======================================
FD_TAPS  Synthesized cells  Placed cells  Run
=======  =================  ============  =======================================
6        66,323             70,470        r02_release_bound, commit 4fa6178
4        53,220             59,188        r03_fd_taps_4 (runs table)
4        54,624             63,428        r09_release, commit b25bafc, routed
4        50,078             53,990        r10_area_recovery, commit f2c34fc,
                                          routed
4        50,078             53,923        r12_derivative, commit 39106ef,
                                          routed on the derivative outline
=======  =================  ============  =======================================

The routed count of release 1.0 included about 7,000 buffers that the
placement's timing repairs had inserted on a rough placement, 1,503 hold
buffers and 754 clock cells. Release 1.1 removed the data registers' resets
and leaves buffering to the design rule repair after placement. Its routed
count of the last row holds 1,783 design rule buffers, 843 hold buffers,
571 clock cells, the 472 buffers of the scan enable tree and the 8 scan
lockup latches (run record r10_area_recovery). It is the planned count from
release 1.1 on. Release 1.2, on the derivative outline, holds 1,890 design
rule buffers, 653 hold buffers and 579 clock buffers
(run record r12_derivative).

The chain's replay latency is 55 clk_dac cycles, measured by the bench's
workload run from the bank read of a frame's word 0 to the edge at which the
PHY samples its first sample.

4 Memories and frame handling
=============================

The memories are listed below. Each is instantiated through a wrapper with a
behavioural model written for this block, since the kit's model of the
256x64 RAM ORs each write into the old word and the 64x28 RAM has no model.

=======================  ===============  =====  ========  ====================================
Instance                 Macro            Count  Clock     Contents
=======================  ===============  =====  ========  ====================================
u_replay, banks 0 to 7   fakeram_256x64   8      clk_qtr   one frame a bank, up to 256 words
u_seqmap, maps 0 and 1   fakeram7_64x28   2      clk_qtr   one descriptor a sequence number
                                                           modulo 64
=======================  ===============  =====  ========  ====================================

A descriptor holds a 10-bit sequence number, a 3-bit slot, an 8-bit length
and a 7-bit launch offset, which makes 28 bits. Beside each map, 64 valid
flip-flops are set by a descriptor write and cleared at the frame's start and
by a converter reset, so a stale entry is never launched. The frame timeline,
slot ownership, routing and arming rules are given in Chitral-ULSW
interface, section 5, and were model-checked before the RTL was written
(Chitral-ULSW timeline models).

4.1 Memory clock gates
----------------------

From release 1.4 each memory is clocked through its own integrated clock
gate (the kit's ICG, through the clock gate wrapper) inside its RAM wrapper.
The memories' Liberty charges 1.345 pJ on each clock edge whatever the chip
enable is, so an ungated memory pays its clock on every clk_qtr cycle while
the workload uses 1.2% of them (Chitral-ULSW power plan, section 3). The
gate's signals are given below.

=============  ===========================  ======================================
Gate pin       Signal                       Purpose
=============  ===========================  ======================================
CLK            clk_qtr from the tree        clock of the memory
ENA            the memory's chip enable     read or write in this cycle
SE             scan_en                      every edge passes during scan shift
GCLK           the memory's clock pin       the only load
=============  ===========================  ======================================

A bank's chip enable is the OR of its two read hits and its write hit, and a
map's is its write or its read, decoded from registers on clk_qtr. The same
signal drives ENA and the memory's ce_in, so the memory sees an edge in
exactly the cycles in which it is read or written, and ce_in is high at
each of them. The read data do not change. The block's memory models give
rd_out a new word only after a clock edge with ce_in high and we_in low, and
hold it otherwise; the memories' Liberty times rd_out from every clock edge
and states no function. A cycle without an access left rd_out as it was in
the ungated design too, so no register sees a held word where it saw a
fresh one before, and the gate removes every edge in a cycle without an
access, so rd_out can change in fewer cycles than before, never in more.
The memory gate unit bench checks this against an ungated copy of each
memory in every cycle (Chitral-ULSW testbench, section 12).

The gate latches ENA while CLK is low, so the chip enable must settle before
the rising edge at the gate, which has a setup and a hold check like a
register's. In func, scan_en is 0 by case analysis, and the gate follows the
chip enable. In shift, scan_en is a timed input and test_mode selects
scan_clk at the root multiplexers, so every scan_clk edge reaches the
memories while scan_en is 1, as before the gates were added. The memories
are on no scan chain, and no chain takes its data from a memory output
during shift, so what the memories hold in test mode changes no scan
pattern. A capture cycle (scan_en 0 in test mode) clocks a memory only if
its chip enable is 1, as in the functional mode.

The gate stands beside the memory's clock pin, just outside the halo, and is
held there. The tree builder clocks the gate as one of its sinks, on a leaf
of clk_qtr beside the memory, so the memory is clocked one gate delay after
that leaf. Release 1.2 clocked each memory a buffer ahead of its registers
from one level higher, for the 50 ps of hold that the memories' Liberty
asks at their inputs. With the gates that lead is not taken: the leaves'
input nets near the memories are trunk nets of clk_qtr, and ten gates on
one of them broke the slew limit at the gates and slowed the branches below
it by up to 50 ps. The memories' hold is repaired by the routed stages at
SS and FF like any other, and the run record gives each memory's clock
arrival beside its registers'.

The tree stage replaces the RTL's ICGx2 with ICGx5 of the tree's threshold
(CTS_MEMORY_GATE). Driving the 25 fF clock pin of a memory, ICGx2 gave
196 ps of transition at SS in the first layout, against the 80 ps that the
specification allows at a clock pin. The gated memory pins are counted in
the clock report's insertion and skew of clk_qtr and of scan_clk at every
corner.

5 Resets
========

rst_dac_n resets the converter side alone and rst_mac_n the MAC side alone.
Each is synchronized on release in its own domain, and rst_dac_n is also
taken into clk_mac through a synchronizer, so that it acts there on clk_mac
edges and holds ing_ready low. A reset of either
side clears both FIFOs and both ends of the strobe synchronizer on both sides
by a reset handshake. The converter side is released in one step, on one
clk_qtr-aligned clk_dac edge, after the divided clocks have run for eight
clk_qtr cycles with reset asserted, and each domain then re-registers the
release locally. The outcome of each reset seen at the ports is given in
Chitral-ULSW interface, section 8.

5.1 Registers with a reset
--------------------------

From release 1.1 a register has a synchronous reset only where its value
can be read before it is loaded. The kit's scan flip-flop has no reset pin,
so each reset is a gate in front of D and a load on a reset net that the
fanout limit buffers. The valid and first flags, the state registers and
the counters that decide alone, configuration, the NCO frequency and phase
and the output registers keep their reset. A register without reset that
feeds a control decision is read only while a flag with a reset guards it,
and the inventory below names that guard: the frame reader's address under
read_enable, the cutover's launch count and scheduled frame under its
strobe and descriptor flags, and the parser's fields under its state, as in
release 1.0. The chains' data registers hold samples or products whose
value reaches a port only through an output register that a valid flag
gates, and have no reset from release 1.1. tx0_data and
tx1_data are therefore 0 while their valid is low (Chitral-ULSW interface,
section 7.6), and sts_data is gated by sts_valid, since the status FIFO's
storage has no reset.

The register groups of the synthesized netlist are listed below by unit in
data-flow order, with bits from the synthesis register list (chain rows
count both chains, and the 10,862 registers are the 10,855 of release 1.0
and the 7-bit flush counter, beside 315 bits removed as unused). A flush is
counted in edges of the group's own clock from the first clk_qtr edge at
which the chain's local reset acts (E_r + 16 when the chain's gates were
closed as the reset came, the worse case) up to E_r + 136, the earliest edge
at which a frame symbol can enter the mapper output (T_0 at E_r + 108, with
C = 16), and the edges it needs are set against those it gets in reset plus
after the release.

.. list-table::
   :header-rows: 1
   :widths: 14 15 17 6 8 8 17 15

   * - Unit and instance
     - Group
     - Count x width, per instance
     - Bits
     - Clock
     - Reset in 1.1
     - Reset or power-up value at a port or decision
     - Reaching the model's state
   * - clkgen (u_clkgen)
     - reset synchronizers
     - 3 x 2 x 1
     - 6
     - clk_dac, clk_mac
     - kept, asynchronous
     - yes, they are the resets, cleared by the level of the reset pins
     - .
   * - clkgen (u_clkgen)
     - clk_dac gate enable
     - 1
     - 1
     - clk_dac pin
     - kept, asynchronous set
     - yes, it opens the clk_dac root gate
     - .
   * - clkgen (u_clkgen)
     - divider and release flag
     - 2 + 4 + 3 x 1
     - 9
     - clk_dac
     - kept
     - yes, the release of every converter register
     - .
   * - clkgen (u_clkgen)
     - release synchronizer
     - 2 x 1
     - 2
     - clk_mac
     - kept
     - yes, holds ing_ready and sts_valid low
     - .
   * - clkgen (u_clkgen)
     - flush counter
     - 7
     - 7
     - clk_qtr
     - kept, new in 1.1
     - yes, holds both chains' gates open up to E_r + 300
     - .
   * - clkgen (u_clkgen)
     - chain gate enables
     - 3 x 2
     - 6
     - clk_dac, clk_half, clk_qtr
     - none already in 1.0
     - yes, a 0 held from before the reset withholds E_r + 8 from a chain's
       clk_half and clk_qtr, which then start at E_r + 10 and E_r + 12
     - overwritten before use, set at the first root edge of the reset
   * - ingest (u_ingest.u_link)
     - packet tracker
     - 8 + 1
     - 9
     - clk_mac
     - kept, MAC reset
     - yes, which words are dropped after a converter reset
     - .
   * - ingest (u_ingest.u_link.u_fifo)
     - FIFO storage
     - 16 x 64
     - 1,024
     - clk_mac
     - none already in 1.0
     - no, the parser takes a word only while word_valid is high
     - overwritten before use, a word is read only after its write
   * - ingest (u_ingest.u_link.u_fifo)
     - FIFO linked flags
     - 2 x 1
     - 2
     - clk_mac, clk_qtr
     - kept
     - yes, they gate ing_ready and word_valid
     - .
   * - ingest (u_ingest.u_link.u_fifo)
     - FIFO pointers and handshake
     - 2 x 5 + 7 x 1
     - 17
     - clk_mac, clk_qtr
     - none already in 1.0
     - yes, full, empty and clear, but only behind the linked flags
     - overwritten before use, both pointers are cleared before a side links
   * - ingest (u_ingest.u_link.u_fifo)
     - FIFO synchronizers
     - 14 x 2
     - 28
     - clk_mac, clk_qtr
     - none already in 1.0
     - no, read only behind the linked flags and the resets
     - overwritten before use, they follow their inputs within two edges
   * - ingest (u_ingest.u_link)
     - passed word count
     - 8
     - 8
     - clk_qtr
     - kept
     - yes, packet_abort
     - .
   * - ingest (u_ingest.u_parser)
     - state and write strobes
     - 3 + 2 x 1
     - 5
     - clk_qtr
     - kept
     - yes, word_ready and the bank and map writes
     - .
   * - ingest (u_ingest.u_parser)
     - header fields, word count and write data
     - 10 + 8 + 7 + 1 + 3 + 8 + 64
     - 101
     - clk_qtr
     - none already in 1.0
     - no, every use waits for a state after IDLE or for frame_end
     - overwritten before use, loaded from the header before the state
       leaves IDLE
   * - config (u_config)
     - frequency, advance and gain
     - 2 x (32 + 14 + 12)
     - 116
     - clk_qtr
     - kept
     - yes, read-back and frame parameters
     - .
   * - status (u_status)
     - MAC reset synchronizer
     - 2 x 1
     - 2
     - clk_qtr
     - kept
     - yes, holds the queue
     - .
   * - status (u_status)
     - queue count, hold and overflow
     - 3 + 1 + 16
     - 20
     - clk_qtr
     - kept
     - yes, OVERFLOW and the status link
     - .
   * - status (u_status)
     - queue entries
     - 4 x 32
     - 128
     - clk_qtr
     - none already in 1.0
     - no, a word leaves only from below the count
     - overwritten before use, an entry is written before the count covers
       it
   * - status (u_status.u_link.u_fifo)
     - FIFO storage
     - 16 x 32
     - 512
     - clk_qtr
     - none already in 1.0
     - no, sts_data is 0 while sts_valid is low (release 1.0 showed the
       storage there)
     - overwritten before use, a word is read only after its write
   * - status (u_status.u_link.u_fifo)
     - FIFO linked flags
     - 2 x 1
     - 2
     - clk_qtr, clk_mac
     - kept
     - yes, they gate the FIFO's ready and sts_valid
     - .
   * - status (u_status.u_link.u_fifo)
     - FIFO pointers and handshake
     - 2 x 5 + 6 x 1
     - 16
     - clk_qtr, clk_mac
     - none already in 1.0
     - yes, full, empty and clear, but only behind the linked flags
     - overwritten before use, both pointers are cleared before a side links
   * - status (u_status.u_link.u_fifo)
     - FIFO synchronizers
     - 14 x 2
     - 28
     - clk_qtr, clk_mac
     - none already in 1.0
     - no, read only behind the linked flags and the resets
     - overwritten before use, they follow their inputs within two edges
   * - strobe (u_strobe)
     - capture toggle
     - 1
     - 1
     - clk_mac
     - kept, converter reset seen in clk_mac
     - yes, the strobe
     - .
   * - strobe (u_strobe)
     - toggle synchronizer and taken copy
     - 3 x 1
     - 3
     - clk_qtr
     - none already in 1.0
     - no, strobe_seen is held low by the converter reset
     - overwritten before use, they follow the cleared toggle within 3 of
       the 9 clk_qtr edges in reset
   * - replay (u_replay)
     - read selects
     - 2 x 3
     - 6
     - clk_qtr
     - none already in 1.0
     - no, each is loaded by the bank read whose data it selects
     - overwritten before use, at each bank read
   * - seqmap (u_seqmap)
     - entry valid bits and read flags
     - 2 x 64 + 2 x 1
     - 130
     - clk_qtr
     - kept
     - yes, map lookups and scheduling reads
     - .
   * - seqmap (u_seqmap)
     - held read address
     - 1 + 6
     - 7
     - clk_qtr
     - none already in 1.0
     - no, used only with pending or read_valid
     - overwritten before use, loaded at every edge
   * - cutover (u_cutover)
     - timeline, slot and cutover state
     - 8 x 2 + 2 x 10 + 13 + 7 + 10 x 1
     - 66
     - clk_qtr
     - kept
     - yes, slots, L, N, STATE, starts and chain_on
     - .
   * - cutover (u_cutover)
     - slot numbers, slot chains and route number
     - 8 x 10 + 8 x 1 + 10
     - 98
     - clk_qtr
     - none already in 1.0
     - no, read only for a slot that is not free and for R once it is
       defined
     - overwritten before use, at slot allocation and the first routed
       header
   * - cutover (u_cutover)
     - strobe selection
     - 3 + 1 + 10
     - 14
     - clk_qtr
     - none already in 1.0
     - no, read only with strobe_q
     - overwritten before use, at every strobe
   * - cutover (u_cutover)
     - scheduled frame and launch count
     - 1 + 32 + 12 + 14 + 10 + 3 + 7 + 8 + 1
     - 88
     - clk_qtr
     - none already in 1.0
     - no, read only with scheduled, descriptor_known or start_q
     - overwritten before use, at the scheduling and its map read
   * - chain (u_chain0/1)
     - local resets
     - 3 x 1
     - 6
     - clk_qtr, clk_half, clk_dac
     - none already in 1.0
     - yes, they are the chain's resets
     - overwritten before use, each copies its domain's reset at the first
       edge of the chain's clock
   * - chain (u_chain0/1)
     - frame parameters
     - 12 + 10 + 32
     - 108
     - clk_qtr
     - kept
     - yes, gain, delay and frequency of the frame
     - .
   * - chain (u_chain0/1.u_reader)
     - read and unpack control
     - 6 x 1 + 6 + 13
     - 50
     - clk_qtr
     - kept
     - yes, bank reads and symbol_valid
     - .
   * - chain (u_chain0/1.u_reader)
     - bank read slot, address and last flag
     - 3 + 8 + 1
     - 24
     - clk_qtr
     - none already in 1.0
     - no, used only with read_enable
     - overwritten before use, at start
   * - chain (u_chain0/1.u_reader)
     - buffered words and symbol fields
     - 2 x 64 + 13 + 6 + 2 x 2
     - 302
     - clk_qtr
     - none already in 1.0
     - no, the mapper takes them only with symbol_valid
     - overwritten before use, at the header and word fetches
   * - chain (u_chain0/1.u_mapper)
     - gain and flags
     - 12 + 4 x 1
     - 32
     - clk_qtr
     - kept
     - yes, the zero gain makes the mapper output 0 in reset
     - .
   * - chain (u_chain0/1.u_mapper)
     - amplitudes
     - 2 x 12
     - 48
     - clk_qtr
     - none
     - no, scaled by the zero gain in reset and 0 without a symbol
     - flushed with zeros from u_reader.symbol_valid, needs 2, gets 8 + 22
   * - chain (u_chain0/1.u_mapper)
     - mapped samples
     - 2 x 12
     - 48
     - clk_qtr
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 2, gets 8 + 22
   * - chain (u_chain0/1.u_rrc)
     - RRC accumulators and outputs
     - 2 x 10 + 2 x 9 accumulators of 14 to 23 bits, 4 x 13
     - 1,652
     - clk_qtr
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 2 + 11 = 13, gets 8 + 22
   * - chain (u_chain0/1.u_rrc)
     - RRC flags
     - 2 x 1
     - 4
     - clk_qtr
     - kept
     - yes, the frame's cover and start marker
     - .
   * - chain (u_chain0/1.u_half_serializer)
     - phase toggles and flags
     - 4 x 1
     - 8
     - clk_qtr, clk_half
     - kept
     - yes, the serializer phase and the flags
     - .
   * - chain (u_chain0/1.u_half_serializer)
     - samples
     - 2 x 13
     - 52
     - clk_half
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 25, gets 14 + 46
   * - chain (u_chain0/1.u_halfband)
     - half-band products
     - 2 x 6 of 14 to 23 bits
     - 444
     - clk_half
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 25 + 1 = 26, gets
       14 + 46
   * - chain (u_chain0/1.u_halfband)
     - half-band accumulators and outputs
     - 2 x 11 accumulators of 15 to 24 bits, 2 x 13
     - 1,012
     - clk_half
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 25 + 13 = 38, gets
       14 + 46
   * - chain (u_chain0/1.u_halfband)
     - centre-tap delay line
     - 2 x 7 x 13
     - 364
     - clk_half
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 25 + 7 = 32, gets
       14 + 46
   * - chain (u_chain0/1.u_halfband)
     - half-band flags
     - 4 x 1
     - 8
     - clk_half
     - kept
     - yes, the frame's cover and start marker
     - .
   * - chain (u_chain0/1.u_dac_serializer)
     - phase toggles and flags
     - 4 x 1
     - 8
     - clk_half, clk_dac
     - kept
     - yes, the serializer phase and the flags
     - .
   * - chain (u_chain0/1.u_dac_serializer)
     - samples
     - 2 x 13
     - 52
     - clk_dac
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 76, gets 26 + 94
   * - chain (u_chain0/1.u_delay)
     - delay line and delayed samples
     - 2 x 3 x 13 + 2 x 13
     - 208
     - clk_dac
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 76 + 3 = 79, gets
       26 + 94
   * - chain (u_chain0/1.u_delay)
     - delay select, cover and valid window
     - 6 + 3 + 2 + 1 + 1 + 3 + 1
     - 34
     - clk_dac
     - kept
     - yes, the integer delay and tx_valid
     - .
   * - chain (u_chain0/1.u_farrow)
     - frame marker and fractions
     - 6 + 3 x 13
     - 90
     - clk_dac
     - kept
     - yes, the fraction of each Horner step and the frequency loads
     - .
   * - chain (u_chain0/1.u_farrow)
     - input multiples and products
     - 2 x 3 multiples and 2 x 3 products of 14 to 24 bits
     - 424
     - clk_dac
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 77 + 2 = 79, gets
       26 + 94
   * - chain (u_chain0/1.u_farrow)
     - branch accumulators and outputs
     - 2 x 9 accumulators of 14 to 26 bits, 2 x 4 of 14 and 15 bits
     - 1,004
     - clk_dac
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 79 + 4 = 83, gets
       26 + 94
   * - chain (u_chain0/1.u_farrow)
     - Horner branch delays
     - 2 x (4 x 14 + 2 x 15)
     - 344
     - clk_dac
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 83 + 4 = 87, gets
       26 + 94
   * - chain (u_chain0/1.u_farrow)
     - Horner multipliers and Booth codes
     - 2 x 3 multipliers of 14 to 18 bits, 2 x 21
     - 648
     - clk_dac
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain, needs 83 + 7 = 90, gets
       26 + 94
   * - chain (u_chain0/1.u_nco)
     - valid pipeline, frequency and phase
     - 9 + 4 x 16 + 1 + 2
     - 152
     - clk_dac
     - kept
     - yes, sample_valid and the phase
     - .
   * - chain (u_chain0/1.u_nco)
     - table lookup, correction, sine and cosine
     - 2 x 13 + 2 x 22 + 15 + 3 x 2 + 2 x (23 + 32 + 14) + 2 x 14
     - 514
     - clk_dac
     - none
     - no, every sample that the mixer passes as valid meets values of the
       restarted phase
     - overwritten before use, four stages behind phase_high, which restarts
       at 0 with the first valid sample
   * - chain (u_chain0/1.u_mixer)
     - mixer valid pipeline
     - 2 + 1
     - 6
     - clk_dac
     - kept
     - yes, tx_valid
     - .
   * - chain (u_chain0/1.u_mixer)
     - products and sums
     - 4 x (15 + 2 x 20 + 27) + 2 x 12
     - 704
     - clk_dac
     - none
     - no, tx_data is 0 while tx_valid is low
     - flushed with zeros from u_mapper.gain (a zero Booth code gives a
       zero product whatever the NCO holds), needs 90 + 3 = 93, gets
       26 + 94
   * - chain (u_chain0/1.u_output)
     - tx registers
     - 24 + 1
     - 50
     - clk_dac
     - kept
     - yes, tx_data and tx_valid
     - .
   * - all units
     - registers
     - .
     - 10,862
     - .
     - .
     - .
     - .
   * - all units
     - bits removed as unused (constant low bits of accumulators, the
       reader's symbol_last, the status FIFO's write_request_held)
     - .
     - 315
     - .
     - .
     - .
     - .

5.2 Clearing the data pipelines
-------------------------------

A chain's data registers reach the reference model's state after a
converter reset, which is all zeros, by running on zeros. The head of the
pipeline is the mapper, whose amplitudes are 0 unless symbol_valid is set.
symbol_valid and the gain are reset, so the root-raised-cosine filter's
input is 0 from the second clk_qtr edge of the local reset on, and whenever
no frame symbol is present. Every later stage computes 0 from inputs of 0,
since its rounding constant is below its shift.

In the converter reset clk_dac runs throughout, while clk_half and clk_qtr
are stopped until E_r + 8 and then see 16 and 8 edges before the release at
E_r + 40. A chain whose gates were closed when the reset came opens them at
its first divided edge, since its enable registers are clocked by the
stopped roots, and gets its first clk_half and clk_qtr edges at E_r + 10
and E_r + 12, 15 and 7 in all. That does not clear a chain, and the clk_dac
stages are fed from a half-band filter that is not yet clocked. Both
chains' six gates therefore stay open for 64 clk_qtr cycles after the
release, the length of a drain, through a counter in clkgen that STATE does
not show. A chain holds 65 samples of filter span (the last valid sample of
a frame comes 65 samples after the start of its last symbol) and about 35
clk_dac cycles of register stages from the mapper to the pins, so it is
clear after about 100 clk_dac cycles, 25 clk_qtr cycles, of zeros. The
four-state run measures every stage output of both chains known from
E_r + 105, 65 clk_dac cycles after the release, and the flush ends at
E_r + 296.

After the flush chain 0 serves and runs on, and chain 1 stops with a clear
pipeline and stays so while its clocks are off. The drain of 64 clk_qtr
cycles after a chain's last frame clears it again before its clocks stop,
as in release 1.0, so every cutover starts the new chain from zeros.

5.3 Where a reset value could show
----------------------------------

The cases below were worked through the RTL. In none of them does a
register without reset reach a port, or a control decision unguarded.

* A converter reset in the middle of a frame. The output registers and the
  valid flags are reset, so tx0 and tx1 are 0 from the third clk_dac edge
  after rst_dac_n falls, and the frame's samples in the pipelines are
  replaced by zeros in the reset and the flush. Chain 0 serves and runs on after the flush. By the early figures
  of the timing model, the first symbol after the reset reaches its mapper
  at the earliest about 24 clk_qtr cycles after the mapper's output turned
  to 0 (five or six edges in the reset, then the parser's restart, a write
  of the advance, a header and a word, the descriptor write, the launch
  base of 24 cycles less the largest coarse advance of 16, and the
  reader). What must be clear when it
  arrives is the filters' span of 65 samples, about 17 clk_qtr cycles. The
  register stages between the filters carry their old values ahead of it
  and out of the pipeline.
* A cutover into a chain whose clocks were stopped since the last
  handover. Its pipeline was cleared by its last drain, or by the flush if
  it has not served since the reset, and a stopped clock keeps it so.
  Arming also starts its clocks before its first frame: in the earliest
  case the gates open two cycles after the arming and its first symbol
  reaches the mapper 18 clk_qtr edges of zeros later, one more than the 17
  that the filters' span needs. The flush is kept so that a chain's
  clearing does not rest on that one edge of the arming's timing.
* Functional operation after scan shift. Shift leaves arbitrary values in
  every register, control registers included, so functional operation
  starts with a converter reset and a MAC reset, as after power-up, and the
  flush clears the chains.
* A MAC reset alone. It resets the MAC side's control registers and the
  FIFO pointers. The FIFOs' storage had no reset in release 1.0 either, and
  a word is read only after it was written. The chains are not touched.

The four-state run (Chitral-ULSW own checks) starts every register
unknown and checks that no output is unknown in or after the reset, that
every stage output of both chains is known after the flush, and that the
chain clocks run through the flush and chain 1's stop after it. The sign-off
runs the bench on the synthesized and final netlists from three random
starts and from all ones, and the bench was also run so on the RTL.

6 Budgets
=========

6.1 PHY outputs
---------------

The PHY samples tx0 and tx1 at its own pins with 355 ps of setup and 30 ps
of hold against clk_dac at its pins. The output budget therefore counts from
the clk_dac pin and includes the clock's insertion delay. Of the 888.9 ps
period, 355 ps go to the PHY and 26.7 ps to uncertainty, which leaves 507 ps
for insertion, clock-to-output and the wire to the pin. An RVT output
register with 5% derate does not fit beside 350 ps of insertion, so the 50
output registers and their port buffers are LVT or SLVT and placed at the
pins, and clk_dac insertion is planned at 320 ps or less.

6.2 MAC links
-------------

The ingest and status links and the frame strobe have 900 ps of input and
output delay (100 ps minimum) against clk_mac at the mean clock arrival. An
input path therefore has 2000 - 900 - 60 = 1040 ps inside the block, and so
has an output path. Each port has a register next to its pin.

6.3 Clock arrival
-----------------

All three related trees start at the matched root gates at the notch's inner
corner. The limits are 350 ps of insertion on clk_dac and 420 ps on the
divided clocks, measured from the clk_dac pin, and 80 ps of skew within each
clock and between the three related clocks at every crossing register pair.
Because the roots are matched, one arrival window serves every limit at
once. Every register of the three related clocks is planned to receive its
clock between 260 and 330 ps, including the clk_qtr registers at the replay
banks about 150 um west of the root. The SRAM clock pins are hung on the
register tree after the tree is built, each with a leaf buffer of its own,
since one pin loads like 54 flip-flops.

The clock figures are taken on the routed database with its extracted
parasitics, at the slow, typical and fast corners, each in a session of its
own, without the OCV derates, which the timing checks add on top. They use
the rising edge at the clock pin of every register and memory that a clock
reaches, counted from the clock's port. Insertion is the latest arrival, and
skew is the spread from the earliest to the latest within one clock. The
80 ps skew target holds for every functional clock in the functional mode
and for scan_clk in the shift mode, where scan_clk reaches every scanned
register through the root multiplexers. The insertion limits hold at every
corner.

The clk_mac tree is small, and under scan_clk it would reach its registers
about 90 ps before the clk_dac trees. Once the trees are built, buffers are
added behind the clk_mac root multiplexer until the middle of its arrival
window from scan_clk lies within half a buffer of the middle of the clk_dac
trees' window. In the functional mode clk_mac is asynchronous to the other
clocks and its port budgets follow its mean arrival, so the added insertion
costs it no timing.

6.4 Power and IR drop
---------------------

Static IR drop must stay within 3% of the supply on each rail, which is 21 mV
at the typical corner's 0.7 V. For the IR analysis each bank counts 2.0 mW
and each map 0.6 mW, 17.2 mW for the ten macros. The grid uses M1 rails, M2
rails where the kit places them, straps on M5 and M6 that cross every
macro's M4 supply pins, and the block's supply pins as straps on M8 and M9.
Signals are routed on M1 to M7.

6.5 Design rules
----------------

Both modes set the same limits, and the flow repairs them at SS after
placement, after global routing and in the routed ECO stage.

==========================  ========  ==============================================
Limit                       Value     Derivation
==========================  ========  ==============================================
Transition, data pins       160 ps    a point of the cells' tables (5 to 320 ps),
                                      in the upper half of their range, and 18% of
                                      the 888.9 ps clk_dac period
Transition, clock pins      80 ps     half the data limit, so that a clock edge
                                      takes at most 10% of the clk_dac period at
                                      either grade (9% at 1.125 GHz)
Fanout                      24        24 pins of about 0.6 fF and their wire stay
                                      inside the tables' 46 fF load range
==========================  ========  ==============================================

The tree builder aims at 50 ps at the register clock pins (section 6.3),
inside the clock limit. The kit's Liberty sets a 320 ps transition limit and
no fanout limit, so these are the binding ones.

7 Floorplan
===========

The outline is an L cut from a 1.5:1 rectangle. Its northeast corner, 35% of
the width by 40% of the height, belongs to the converter PHY. The outline is
sized for 54% starting utilization of the L, counting standard cells after
scan insertion, taps and macros. The derivation from the synthesized netlist
and the final figures are in the floorplan document (Chitral-ULSW
floorplan).

The data flow runs from west to east. The link pins, the FIFOs and the parser
sit in a strip along the west edge. The eight banks stand in two rows of four
in the west part, one row against the north edge and one against the south
edge. Each row is two back-to-back pairs, so every pin edge faces a channel
at least 18 um wide that holds the bank interface registers and their hold
buffers, with rows of at least 14 um beside the macro halos. The sequence
maps, configuration and cutover controller sit in the band between the
rows. Chain 0 runs east through the northern half and ends at the notch's
west face. Chain 1 runs east through the southern half and the east leg and
ends at the notch's south face. The clk_dac pin, the divider, the clock
multiplexers and the chains' clk_dac root gates sit at the notch's inner
corner. Test and reset pins sit on the south edge east of the south bank
row.

The outlines are given below. Releases 1.0 and 1.1 were routed on the
outline that release 1.0's netlist gave, which the sign-off command first
measured in run r06_port_buffers. Release 1.2 is a derivative outline,
sized again for the area-recovered netlist (run r12_derivative).

=============================  ==========================  ==========================
Figure                         Releases 1.0 and 1.1        Release 1.2
=============================  ==========================  ==========================
Die width                      216.324 um                  213.030 um
Die height                     144.180 um                  142.020 um
Notch                          75.708 x 57.780 um from     74.574 x 56.700 um from
                               (140.616, 86.400)           (138.456, 85.320)
Die area, rectangle around L   31,190 um2                  30,254.5 um2
Core area of the L             26,041 um2                  25,264 um2
Die area of the L alone        26,815 um2                  26,026 um2
Starting utilization           54.3% (1.0), 52.2% (1.1)    53.8% of the L's core
=============================  ==========================  ==========================

Pins on the notch's faces stand 0.096 um inside the die, since the router
takes the notch for a wide obstruction and keeps the wide-metal spacing
from it.

8 Test
======

Full scan uses 16 chains of equal length (677 to 679 flops), stitched by
location after global placement, so that a scan load takes 679 shifts. A
chain passes from one clock tree to another only through a lockup latch,
and the trees are grouped so that no chain holds more than one latch (eight
in all). The stitching and the chain figures are given in the floorplan
document (Chitral-ULSW floorplan, section 7). ASAP7's scan flop has
no asynchronous reset, so every reset in the RTL is synchronous except
those of the reset synchronizers and the clk_dac gate's enable register,
which are kept out of scan and forced inactive in shift mode. Section 5.1
lists which registers have a reset. The clock gates' test
enable is driven from scan_en. No chain ends on a synchronizer's first stage.

9 Targets
=========

The targets are listed below with the check that measures each. Those marked
sign-off are judged by the sign-off command from the specification's limits.
The rest are measured by the block's own scripts.

==========================================  ===============================  ===================
Target                                      Value                            Measured by
==========================================  ===============================  ===================
Setup and hold at SS; hold at FF            no negative slack, both modes    sign-off
Static IR drop                              3% a rail                        sign-off
Signal layers                               M1 to M7                         sign-off
Throughput                                  1 sample a clk_dac cycle, each   sign-off, workload
Replay read to output pin                   at most 120 cycles, equal        sign-off, workload
Skew within each clock                      80 ps                            own script
Insertion delay                             350 ps clk_dac, 420 ps divided   own script
Skew between related clocks at crossings    80 ps                            own script
Starting utilization                        54% of the L                     own script
SLVT share                                  at most 28% of cells             own script
Scan                                        16 chains, each flushed          own script
==========================================  ===============================  ===================

10 Speed grades
===============

From release 1.6 the block is offered in two speed grades, which are one
layout signed off at two sample clocks. The 1.25 GHz grade runs clk_dac at
800 ps, and the 1.125 GHz grade keeps the 888.888 ps of section 2. The
layout is new and is built to the 1.25 GHz grade's constraints, on release
1.4's outline, pins and pin order. Its function is release 1.4's cycle for
cycle. Each grade has its own functional constraints, limits and sign-off
configuration, as listed below.

===================  ======================================  ==================================
File                 1.25 GHz grade                          1.125 GHz grade
===================  ======================================  ==================================
Functional SDC       constraints/func_1g25.sdc               constraints/func.sdc
Shift SDC            constraints/shift.sdc                   constraints/shift.sdc
Limits               signoff/chitral_ulsw_1g25.limits.toml   signoff/chitral_ulsw.limits.toml
Sign-off             signoff/chitral_ulsw_1g25.toml          signoff/chitral_ulsw.toml
===================  ======================================  ==================================

constraints/func_1g25.sdc sets the sample period and the three setup
uncertainties and then reads constraints/func.sdc, so the two grades share
every other functional constraint. Read alone, constraints/func.sdc gives
the 1.125 GHz values. The hand-off gives each grade's functional
constraints as one file that stands alone, with the shared lines taken in
(Chitral-ULSW integration notes, section 14).

10.1 Clocks
-----------

Only clk_dac and the two clocks divided from it change with the grade. The
clocks of both grades are given below. Setup uncertainty is 3% of each
period at both grades, and hold uncertainty is 10 ps. The 1.25 GHz periods
are exact, so no rounding is needed there.

=========  ==========  ==========  ===========  ==========  =========
Clock      Period ps   Setup unc.  Period ps    Setup unc.  Hold unc.
           1.25 GHz    1.25 GHz    1.125 GHz    1.125 GHz   both
=========  ==========  ==========  ===========  ==========  =========
clk_dac    800         24          888.888      26.667      10
clk_half   1600        48          1777.777     53.334      10
clk_qtr    3200        96          3555.555     106.667     10
clk_mac    2000        60          2000         60          10
scan_clk   10000       300         10000        300         10
=========  ==========  ==========  ===========  ==========  =========

clk_half and clk_qtr are generated clocks of exactly one half and one
quarter of clk_dac, so their periods follow clk_dac's exactly (the table
rounds them). The modes, case analysis, clock gates and crossings of
section 2 are the same at both grades.

10.2 Budgets
------------

The PHY keeps its 355 ps of setup and 30 ps of hold at its own pins, so the
whole cut in the period comes off the block's part of the tx paths. Counted
from the clk_dac pin, the latest change at a tx pin is the period less the
PHY's setup and the setup uncertainty, and the earliest is the PHY's hold
plus the hold uncertainty. Both grades are given below.

============================  ==========  ===========
Figure                        1.25 GHz    1.125 GHz
============================  ==========  ===========
clk_dac period                800 ps      888.888 ps
PHY setup at its pins         355 ps      355 ps
Setup uncertainty             24 ps       26.667 ps
Latest tx change              421.0 ps    507.2 ps
PHY hold at its pins          30 ps       30 ps
Hold uncertainty              10 ps       10 ps
Earliest tx change            40 ps       40 ps
============================  ==========  ===========

The 421 ps must hold the clk_dac insertion to the output registers, their
clock-to-output delay, the port buffer and the wire, with the 5% derates.
With the +20 ps setup goal of section 10.4, the latest change at SS may be
at most 401 ps. Release 1.4's layout changes tx1 460.5 ps after the clk_dac pin at
SS (Chitral-ULSW integration notes, section 3.2), so the grade's layout
must bring its output paths in by at least 59.5 ps. The rule of section 6.1
stands, with the 50 output registers and their port buffers LVT or SLVT and
placed at the pins.

clk_mac keeps its 2000 ps, so the links keep the 1040 ps inside the block of
section 6.2, and the crossings between clk_mac and the related clocks keep
their 2000 ps bounds. Their slack does not grow at 1.125 GHz, and these
paths must meet that grade's +30 ps goal in the one layout. The functional
bounds on the scan ports and on the reset assertion are one sample period,
800 ps at 1.25 GHz and 888.888 ps at 1.125 GHz.

The sign-off holds every register on a port path within 5% of its clock's
period or 30 ps of the clock's mean arrival, at every corner. At 5% the
allowance is 40.0 ps of clk_dac at 1.25 GHz and 44.4 ps at 1.125 GHz, and
100 ps of clk_mac at both.

The design rules of section 6.5 are the same at both grades. The 160 ps
transition limit at data pins is 20% of the 800 ps period and 18% of
888.888 ps. The 80 ps limit at clock pins is 10% and 9%.

10.3 Function and time
----------------------

The grades share the layout, and with it the outline, pins, pin order and
LEF abstract of release 1.4 (Chitral-ULSW integration notes, section 2). The
abstract must equal release 1.4's byte for byte. A stage retimed for the
faster clock must leave every port's values in the same cycle, so every
figure counted in cycles is unchanged. The bench's throughput of 1,000
samples a kcycle, replay latency of 55 cycles and latency mismatch of 0
hold at both grades.

In time every latency scales by 800 / 888.888 = 0.9, and each chain's
sample rate by 1.25 / 1.125 = 1.111. The frequency word and the timing
advance are fractions of a sample, so one register value gives 1.111 times
the frequency and 0.9 times the advance in time at 1.25 GHz. The main
figures are given below at both grades.

================================  ==========================  ============  ============
Figure                            Counted as                  1.25 GHz      1.125 GHz
================================  ==========================  ============  ============
Sample rate, each chain           1 sample a clk_dac cycle    1.25 GS/s     1.125 GS/s
Replay latency                    55 clk_dac cycles           44.000 ns     48.889 ns
Replay latency limit              120 clk_dac cycles          96.000 ns     106.667 ns
First word after rst_dac_n        64 clk_dac cycles           51.200 ns     56.889 ns
Drain after a chain's last frame  64 clk_qtr cycles           204.800 ns    227.556 ns
Timing advance step               1/256 sample                3.125 ps      3.472 ps
Largest timing advance            16383/256 samples           51.197 ns     56.885 ns
NCO frequency step                1 LSB of the word           0.2910 Hz     0.2619 Hz
================================  ==========================  ============  ============

10.4 Goals and targets
----------------------

The two sign-off configurations set the goals below on the one layout. The
cell count and area are goals of the 1.25 GHz configuration. Hold checks do
not depend on the period, so the hold goal is one requirement on the
layout.

=============================  ==================  ==================
Goal                           1.25 GHz            1.125 GHz
=============================  ==================  ==================
Setup, SS, functional mode     at least +20 ps     at least +30 ps
Hold, FF                       at least +10 ps     at least +10 ps
Power, workload at TT          at most 40.0 mW     at most 38.0 mW
Placed cells                   at most 57,500      same layout
Standard-cell area             at most 8,550 um2   same layout
=============================  ==================  ==================

Every target of section 9 holds at each grade and at every corner. The clock
targets are absolute and do not follow the period. Skew within each clock
stays within 80 ps, insertion within 350 ps on clk_dac and 420 ps on the
divided clocks, and skew at every crossing register pair within 80 ps. The
starting utilization is 54% of the L, within 53.5% to 54.5%. SLVT cells are
at most 28% of the cells, and scan uses 16 balanced chains. The measured
figures are given in the record of the release run.

11 Four-bank derivative
=======================

The four-bank derivative holds the replay buffer in four fakeram_256x128
banks instead of eight fakeram_256x64 banks, so it has six macros with the
two sequence maps. At the ports it is release 1.6 at 1.125 GHz, cycle for
cycle. Only the replay unit, its bank wrapper and three inputs that the
replay unit takes from signals already at the top level change. REVISION
reads 0x0107 on the derivative and 0x0106 on release 1.6's layout. Every
other unit keeps its full size (FD_TAPS 4, eight slots of up to 256 words,
two chains, both maps).

==================  ======================================  =======================================
File                Release 1.6                             Four-bank derivative
==================  ======================================  =======================================
Design              design.json                             design_4bank.json
Replay unit         rtl/replay.sv                           rtl/replay_4bank.sv
Bank wrapper        rtl/ram_256x64.sv                       rtl/ram_256x128.sv
Release constants   rtl/release_pkg.sv                      rtl/release_4bank_pkg.sv
Functional SDC      constraints/func_1g25.sdc (layout)      constraints/func_4bank.sdc
Shift SDC           constraints/shift.sdc                   constraints/shift_4bank.sdc
Limits              signoff/chitral_ulsw.limits.toml        signoff/chitral_ulsw_4bank.limits.toml
Sign-off            signoff/chitral_ulsw.toml               signoff/chitral_ulsw_4bank.toml
Flow settings       flow/settings.mk                        flow/settings_4bank.mk
Build folder        build/chitral_ulsw/                     build/chitral_ulsw_4bank/
==================  ======================================  =======================================

Both replay units have the same module name and ports, so the top level and
every other file are shared. Release 1.6's replay unit leaves the three new
inputs unused.

11.1 Banks and rows
-------------------

The macro is 16.72 x 84.0 um with all 267 signal pins on its west face on
M4. It has no write mask, so a row is always written whole. Its Liberty is
typical only, with 218 ps from clock to output, 50 ps of setup and a
157 ps minimum period, so memory timing at SS and FF rests on the typical
figures and is an estimate.

Slot s lives in bank s / 2. A frame's 64-bit words are stored two to a
128-bit row, word w of slot s in row 128 (s mod 2) + w / 2, in the low half
for an even w and the high half for an odd w. A slot thus owns 128 rows, and
the two slots of a bank never share a row.

=========  ===============  =================  ==================
Instance   Slots            Rows of slot 2b    Rows of slot 2b+1
=========  ===============  =================  ==================
u_bank[b]  2b and 2b + 1    0 to 127           128 to 255
=========  ===============  =================  ==================

11.2 Read-ahead and posted writes
---------------------------------

A reader still sees its word one cycle after it issues the read, as in
release 1.6, but the word now comes from registers in the replay unit that
were filled from the bank ahead of time. The registers are listed below.

======================  ======  ====================================================
Register                Bits    Contents
======================  ======  ====================================================
First row               128     row 0 of the frame whose descriptor was read last
Row of reader r         128     the next row of the frame that reader r plays
Odd word of reader r    64      high half of the row that reader r read last
Read select of r        2       which register gives reader r's word
Assembly word           64      the even word of the row being written
Write queue             278     two posted rows, each with its slot, row and valid bit
======================  ======  ====================================================

The replay unit takes three more inputs, all present at the top level in
release 1.6: the qtr-domain reset, the map's read valid with the slot of the
descriptor read (the frame that starts next), and the frame end (slot_ready
or slot_abort).

A frame's rows reach the readers as follows.

1. When the map returns the scheduled frame's descriptor (cycle m), the
   first-row fetch of its slot is requested from cycle m + 1.
2. At the reader's read of word 0, the word comes from the first row's low
   half, and the fetch of row 1 of the slot into the reader's row is
   requested. At the read of word 1 the word comes from the first row's
   high half.
3. At a read of an even word 2k with k of at least 1, the word comes from
   the low half of the reader's row, the high half goes to the reader's odd
   word, and the fetch of row k + 1 is requested. A fetch past the frame's
   end reads a row that is never used.
4. At a read of an odd word 2k + 1 with k of at least 1, the word comes from
   the odd word.

A fetched row comes back on one 128-bit fill path from the four banks, so
one fetch is granted a cycle over the whole unit, and the first-row or
reader register takes the row at the end of the cycle after the grant. The
first row must be in its register by the cycle after the read of word 0,
in which that word is presented. A reader's row must be in its register by
the cycle of the even read that uses it, since its high half is copied to
the odd word at the end of that cycle.

The controller schedules one frame at a time, and a strobe that comes while
a frame is scheduled and not yet started, or at its start edge or the edge
after it, is dropped (Chitral-ULSW interface and behaviour, section 5.4).
Both maps share one read, so the replay unit sees at most one descriptor
read per scheduled frame, and one first-row register serves both chains.

A frame's rows are written as follows. An even word is held in the assembly
word. At the odd word the row {odd, even} is posted to the write queue. At a
frame's last word with an even address (the frame end is high with the
write) the row {0, even} is posted, so the last row of a frame with an odd
word count is half full. A write never waits at the parser, so ing_ready
keeps release 1.6's timing.

The parser writes at most one word a cycle and needs three cycles between
a frame's last word and the next frame's word 0 (its idle, header and
allocation states), and a frame holds at least two words (the header and
one payload word). Rows are therefore posted at most every second cycle
within a frame, in two consecutive cycles only at the end of a frame with
an odd word count, and then not for at least four cycles. A frame's last
row is posted in the cycle of its last write, which is also the cycle in
which the slot becomes ready, so the earliest descriptor read of that frame
comes two cycles later (the strobe register and the map's read register).

11.3 Arbitration
----------------

Each bank takes one access a cycle, and the fill path one fetch a cycle.
The fetches are granted in the order first-row fetch, reader 0's fetch,
reader 1's fetch. The write queue's oldest row is written in a cycle in
which no fetch is granted on its bank, so a reader is always served ahead
of the writer. One exception keeps the data right: a fetch of a slot and
row that the write queue still holds waits, and the write goes first. A
write on one bank and a fetch on another can share a cycle.

The order holds if every fetch is served before the reader needs it. The
windows below are counted in clk_qtr cycles from the cycle that requests
the fetch, and were derived from the frame reader and the cutover
controller of release 1.6.

==================  ==========  =========================================
Fetch               Window      Derivation
==================  ==========  =========================================
First row           2 cycles    the start can follow the descriptor read
                                two edges later, word 0 is read one edge
                                after the start and presented one edge
                                after its read
Row 1 of a frame    3 cycles    word 2 is read at the fifth edge after
                                word 0 at the earliest
Row k + 1, k >= 1   10 cycles   words 2k and 2k + 2 are a whole word of
                                at least 10 symbols apart
Write queue row     3 cycles    two rows may be posted in consecutive
                                cycles at a frame's end, and the next row
                                comes four cycles later at the earliest
==================  ==========  =========================================

At most one first-row fetch and one fetch of each reader can fall in any
three cycles, so the first-row fetch is granted in the first cycle of its
window unless a queued write of the same row goes first, and each reader's
fetch within the first three cycles of its window. The first row is
replaced no earlier than the end of the fifth cycle after the frame's start,
since a strobe seen at the start or the edge after it is dropped, and word 1
is presented in the fourth, so one cycle is spare. The cutover controller
itself starts a frame at least five cycles after its descriptor read (the
launch target is the offset plus 21 less a coarse advance of at most 16),
so the two-cycle first-row window is a bound that the controller keeps with
three cycles to spare. The bank model found that the two readers never have
a fetch waiting at once and that a fetch never meets its row in the write
queue, so the read-after-write wait is a guard that the timeline does not
reach. The wait stays in the design. It guards against a change of the
timeline that lets a slot be fetched while its last rows are still queued,
such as a shorter path from a frame's last word to its scheduling read, a
cut-through replay of a frame still arriving, or a deeper write queue that
drains later. Without the wait, such a change would return an old row with
no other symptom. Because the present timeline never reaches it, no
top-level case can show a fault in its compare, and the replay unit bench
tests it at the unit's ports. The timeline pipeline model checks
these windows with the arbitration in place (Chitral-ULSW timeline
models). The replay unit bench checks every word read against a flat
memory and asserts that the write queue never overflows.

11.4 Requests that meet
-----------------------

The outcome of each case in which requests can meet on one bank is given in
Chitral-ULSW interface and behaviour, section 10. None of them changes a
port's cycle timing.

A converter reset (rst_dac_n, through the qtr-domain reset) clears the
write queue, the fetch requests and the grants in the same cycle as it
frees every slot and resets the parser, so no held write lands after the
reset. The parser then drops the rest of the frame in flight, as in
release 1.6 (Chitral-ULSW interface and behaviour, section 8). A MAC reset
reaches the replay unit only through the parser. A frame that it cuts off
is aborted, its half-assembled row is dropped, and its posted rows may still
be written into the freed slot. The rows of a frame that ended before the
reset stay in the queue and are written, since that frame is ready and will
be read.

11.5 Clock gates and test
-------------------------

Each bank keeps its own clock gate inside its wrapper, as in section 4.1.
The gate opens in a cycle with an access granted on the bank, and the same
signal drives the macro's ce_in. In shift, scan_en opens every gate. The new
registers of the replay unit are scan flops on the clk_qtr chains like any
other, and the macros are on no chain.

11.6 Floorplan
--------------

The outline is sized by the rule of section 7 from the derivative's
synthesized netlist at 54% starting utilization of the L, with the notch at
35% of the width and 40% of the height and release 1.4's pin order and
faces. The 84 um banks are too tall for two rows in the west part, so they
stand in one row of two back-to-back pairs near the west edge, each pair
with its pin faces toward a channel. The channels hold the fill and
assembly registers, the readers' word selection stands east of the banks
between the two chains, and each memory clock gate stands beside its
macro's clock pin. The derivation and the held positions are in
Chitral-ULSW floorplan, section 10.

11.7 Goals
----------

The release goals are expected to be at least +30 ps of setup at SS, at
least +10 ps of hold at FF, at most 35.5 mW on the workload, at most 57,500
placed cells and every target of section 9. The outline goal is set at RTL
freeze from the frozen netlist.
