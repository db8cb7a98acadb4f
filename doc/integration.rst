.. ---------------------------------------------------------------------------
.. integration.rst : hand-off views, timing and test of chitral_ulsw
.. ---------------------------------------------------------------------------

================================
Chitral-ULSW integration notes
================================

Chitral-ULSW is delivered as one flat hard block, ``chitral_ulsw``, for the
modem's top level. It is an L whose missing northeast corner holds the
converter PHY, and both sample buses and clk_dac cross the faces of that
notch. These notes give what chip integration needs beyond the interface
document (Chitral-ULSW interface and behaviour), which specifies the ports,
packets, registers and behaviour.

Sections 1 to 13 give the figures of release 1.4's layout, run
r16_new_base, which run r17_release rebuilt byte for byte, unless a section
names another run; section 13 gives what release 1.5's metal-only change
alters. Sections 14 and 15 give the first issue of release 1.6 and of the
four-bank derivative, and section 16 the layout figures of the second
issue of both, whose layouts ``make views`` now reads.

1 Hand-off files
================

``make views`` writes the files below into ``build/chitral_ulsw/views`` from
the final layout. ``make check-sdc`` and ``make check-views`` check them
(section 10), and each has a ``-bad`` target that must fail. With
``LAYOUT=chitral_ulsw_4bank`` the same targets write and check the four-bank
derivative's files in ``build/chitral_ulsw_4bank/views`` (section 15).

==========================  ====================================================
File                        Content
==========================  ====================================================
chitral_ulsw.gds            layout, merged with the kit's cell layouts
chitral_ulsw.v              netlist with scan, clock trees and port buffers
chitral_ulsw.spef           parasitics extracted from the routed layout
chitral_ulsw.func.sdc       functional mode constraints, standing alone
chitral_ulsw.shift.sdc      scan shift constraints, standing alone
chitral_ulsw.lef            abstract with the L outline, pins and obstructions
chitral_ulsw.ss.lib         timing view at SS (0.63 V, 100 C), functional mode
chitral_ulsw.ff.lib         timing view at FF (0.77 V, 0 C), functional mode
==========================  ====================================================

The two SDC files hold the constraints of constraints/func.sdc and
constraints/shift.sdc. Those files take the clock arrival for the port
budgets from a procedure of the sign-off installation, which chip integration
does not have. The hand-off files give its answers as plain commands
instead: the reference pin of each budget, with the figures behind it in a
comment (section 4.2), and the propagation of every clock, which the procedure
sets once the tree is built. Each file states in its header the script that
wrote it.

2 Outline and pins
==================

Release 1.2 is a derivative outline: the L is sized again for 54% starting
utilization of the area-recovered netlist (Chitral-ULSW floorplan, section
1), and its die, notch and pins replace those of release 1.1's abstract,
which were release 1.0's. The die is a rectangle of 213.030 by 142.020 um
less a notch of 74.574 by 56.700 um, whose inner corner lies at
(138.456, 85.320) um. The notch holds no cell, wire or supply strap of the
block. Releases 1.3 to 1.5 keep this outline, its pins and their order.
The two outlines are compared below, in um from the die's lower left
corner.

==============================  ======================  ======================
Quantity                        Releases 1.0 and 1.1    Release 1.2
==============================  ======================  ======================
Die (bounding rectangle)        216.324 x 144.180       213.030 x 142.020
Die area of the rectangle       31,189.6 um2            30,254.5 um2
Notch                           75.708 x 57.780         74.574 x 56.700
Notch inner corner              (140.616, 86.400)       (138.456, 85.320)
West edge pins, y               18.780 to 125.436       17.676 to 124.332
Notch west face pins, x         140.370                 138.210
Notch west face pins, y         102.636 to 127.980      101.004 to 126.348
Notch south face pins, y        86.154                  85.074
Notch south face pins, x        141.612 to 168.012      139.452 to 165.852
clk_dac, x                      141.612                 139.452
South edge pins, x              124.860 to 197.436      123.228 to 195.804
==============================  ======================  ======================

The kit's technology LEF defines no overlap layer, so the abstract cannot
draw the L as an outline. Its SIZE is the bounding rectangle, and its
obstructions cover the L alone on the well, implant and device layers and
on M1 to M7, which leaves the notch free. M8 and M9 carry only the supply
straps, so the parent may route there between the straps and place bumps
over the block.

The pins by face are given below. Positions are pin centres in um from the
die's lower left corner. Pins on the notch faces stand 0.096 um back from
the face, because the router keeps wide-metal spacing from the notch.

==============  =====  ======================================  ==================
Face            Layer  Pins, in order along the face           Span
==============  =====  ======================================  ==================
west edge       M4     sts_data[31:0], sts_valid, sts_ready,   y 17.676 to
                       clk_mac, frm_strobe, ing_ready,         124.332, pitch
                       ing_valid, ing_data[63:0]               1.056
notch west      M4     tx0_data[23:0], tx0_valid               x 138.210,
face                                                           y 101.004 to
                                                               126.348
notch south     M5     clk_dac, tx1_data[23:0], tx1_valid      y 85.074,
face                                                           x 139.452 to
                                                               165.852
south edge      M5     rst_dac_n, rst_mac_n, scan_clk,         x 123.228 to
                       test_mode, scan_en, scan_in[15:0] and   195.804, pitch
                       scan_out[15:0] bit by bit               2.016
==============  =====  ======================================  ==================

3 Clocks at the pins
====================

3.1 Arrival window
------------------

clk_dac enters at the notch's inner corner. The block makes clk_half and
clk_qtr with root clock gates matched to the clk_dac root, so one arrival
window serves all three clocks. clk_mac enters on the west edge and is
asynchronous to the rest.

Each memory is clocked through its own clock gate, which sits on a clk_qtr
leaf beside the memory, so the memory's clock pin sees the edge one gate
delay after that leaf (Chitral-ULSW block plan, section 4.1). Release 1.2
clocked the memories a buffer ahead of their registers instead. The gated
pins still set the early end of clk_qtr's window, since bank 4's clock pin
is the earliest clk_qtr pin at both corners.

The table below gives the earliest and latest rising clock arrival at the
registers, lockup latches and memories, from each clock pin, with the 5%
derates of the functional hand-off constraints, as the flat sessions of
``make check-views`` report them in run r17_release. The earliest is an
early arrival and the latest a late one. Without the derates the SS window
of clk_dac is 270.5 to 323.8 ps (``make clock-report``, run r17_release).

=========  ===================  ===================
Clock      SS, ps               FF, ps
=========  ===================  ===================
clk_dac    243.7 to 339.9       142.2 to 196.0
clk_half   263.8 to 326.4       151.3 to 186.5
clk_qtr    261.4 to 325.4       148.4 to 188.5
clk_mac    223.6 to 302.9       135.7 to 182.2
=========  ===================  ===================

3.2 PHY sample buses
--------------------

The PHY samples tx0 and tx1 at its own pins with 355 ps of setup and 30 ps
of hold against clk_dac at its pins, and the PHY's clk_dac pin is taken to
be the block's. The output delays of the functional constraints say
this (355 ps maximum, -30 ps minimum, against clk_dac at the pin), so the
block's clk_dac insertion counts into its output budget. With 26.7 ps of
setup and 10 ps of hold uncertainty, an output must settle within 507.2 ps
of the clk_dac edge and may not change before 40 ps after it.

The table below gives the window in which the tx pins change after a
clk_dac edge at the pin, and the slack that the PHY's setup and hold leave.
The window is the latest late and the earliest early arrival at the tx pins
in the flat layout, with the derates, as the sign-off times them in run
r17_release. The layout tool's timer, which section 6 uses, reads the worst
tx setup slack 2.0 ps below the sign-off's (44.7 against 46.7 ps at SS).
Each output register and its port buffer sit next to the pins.

=================  ======================  ======================
Figure             SS                      FF
=================  ======================  ======================
Latest change      460.5 ps (tx1)          254.3 ps (tx1)
Earliest change    372.3 ps (tx0)          212.9 ps (tx0)
Setup slack        +46.7 ps (tx1)          +252.9 ps (tx1)
Hold slack         +332.3 ps (tx0)         +172.9 ps (tx0)
=================  ======================  ======================

The parent must route clk_dac from the PHY to the block's pin so that the
PHY's clock pin and the block's see the same edge. Any skew between them
comes off the setup or hold slack above.

4 Port budgets
==============

4.1 Budgets
-----------

The budgets outside the block are given below. They are the ones that the
sign-off holds the block to.

=======================  ==========  =============================================
Ports                    Clock       Budget outside the block
=======================  ==========  =============================================
ing_data, ing_valid,     clk_mac     input delay 900 ps max, 100 ps min, from the
sts_ready, frm_strobe                mean clk_mac arrival at the registers
ing_ready, sts_data,     clk_mac     output delay 900 ps max, 100 ps min, from the
sts_valid                            mean clk_mac arrival at the registers
tx0_*, tx1_*             clk_dac     PHY setup 355 ps and hold 30 ps at its pins
scan_in, scan_en         scan_clk    input delay 3.0 ns max, 0.5 ns min, from the
                                     mean scan_clk arrival at the registers
scan_out                 scan_clk    output delay 3.0 ns max, 0.5 ns min, from the
                                     mean scan_clk arrival at the registers
rst_dac_n, rst_mac_n     none        asynchronous, bounded inside (section 5)
=======================  ==========  =============================================

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output
to see 4 fF.

4.2 Mean clock arrival
----------------------

The link and scan budgets count from the mean clock arrival at the block's
registers. The hand-off constraints name the register clock pin that lies
nearest that mean at both corners as the reference pin of each budget. A
parent that reads the netlist and parasitics can keep that form. A parent
that reads the timing views cannot see the pin and must add its arrival to
the budgets, relative to the clock at the block's pin, as given below for
run r17_release.

==========  ============================================  =========  ===========  ===========
Clock       Reference pin                                 Corner     Mean, ps     Pin, ps
==========  ============================================  =========  ===========  ===========
clk_mac     u_ingest.u_link.u_fifo.storage[8][11]         SS         281.7        262.5/301.0
            $_DFFE_PP_/CLK                                FF         169.5        158.3/180.7
scan_clk    u_chain0.frame_frequency[19]$_DFFE_PP_/CLK    SS         347.2        323.5/370.7
                                                          FF         193.6        180.8/206.4
==========  ============================================  =========  ===========  ===========

The pin's arrival is given as early/late. With the views, a link input then
takes an input delay of 900 ps plus the late arrival as its maximum and
100 ps plus the early arrival as its minimum, and a link output takes
900 ps less the early arrival and 100 ps less the late arrival. At SS this
is 1201.0 and 362.5 ps for the inputs and 637.5 and -201.0 ps for the
outputs. The boundary check's parent constraints do exactly this
(tests/cases/boundary_top.sdc).

When the sign-off reads one corner in a session, the procedure takes the pin
nearest the mean at that corner alone, which can be another register. On
release 1.1's layout the sign-off, which also extracts its own parasitics,
took another register than the hand-off pin at every corner in both modes.
On the layout of run r06_port_buffers, in sessions of one corner each, such
a pin's arrival differed from the hand-off pin's by 0.25 ps at most, and the
worst slack of each path group moved by 0.13 ps at most. The slack of single
ports moved by up to 6.4 ps (scan_out[10] in shift at SS), where the two
pins share a different part of the tree with the launching register and so
take back a different share of reconvergence pessimism.

Timers differ in how they take a reference pin on an output delay. On
release 1.1's layout, OpenSTA's own timer read the functional hand-off file
on the netlist and parasitics without a warning on the constraints. At SS it
gave the layout tool's clk_dac slacks to 0.5 ps, but up to 12.5 ps more
setup slack on the link outputs (sts_data[28], 240.2 against 227.7 ps) and
up to 17.8 ps more hold slack (sts_data[6], 418.2 against 400.4 ps). On the
link inputs it agreed to 0.8 ps, except the hold slack of sts_ready,
frm_strobe and ing_valid, which it read up to 5.3 ps higher.

5 Exceptions
============

The exceptions of both modes are listed below for merging into the chip's
constraints. Neither mode disables a timing arc or declares clock groups.
clk_mac is asynchronous to the other clocks, yet its crossings are bounded
by set_max_delay rather than cut, so the parent must keep these bounds and
must not put clk_mac and clk_dac into asynchronous clock groups, which would
remove them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mode
     - Exception
     - Reason
   * - func
     - ``create_generated_clock`` clk_half and clk_qtr on
       ``u_clkgen.u_gate_half.u_icg/GCLK`` and ``u_gate_qtr.u_icg/GCLK``
       (edges 1 2 5 and 1 2 9 of clk_dac)
     - The divided clocks are made by root clock gates that pass every
       second or fourth clk_dac pulse. No flip-flop lies in the clock path.
   * - func
     - ``set_case_analysis 0`` on test_mode
     - The root clock multiplexers select the functional clocks.
   * - func
     - ``set_case_analysis 0`` on scan_en
     - Scan flops take their functional data and the clock gates follow
       their enables.
   * - func
     - ``set_max_delay 888 -ignore_clock_latency`` from scan_in[*], with
       ``set_false_path -hold``
     - scan_en at 0 deselects the scan inputs. The bound keeps the paths
       timed, and their hold does not apply.
   * - func
     - ``set_max_delay 888 -ignore_clock_latency`` to scan_out[*], with
       ``set_false_path -hold``
     - The scan outputs show the last flop of each chain, which nothing
       outside reads in this mode. The bound keeps the paths timed.
   * - func
     - ``set_max_delay 2000 -ignore_clock_latency`` from clk_mac to clk_qtr
       and from clk_qtr to clk_mac, each with ``set_false_path -hold``
     - FIFO pointers, FIFO words and the strobe toggle cross through
       synchronizers. One clk_mac period lets a Gray pointer settle before
       the next is launched. Hold does not apply across unrelated clocks.
   * - func
     - ``set_max_delay 2000 -ignore_clock_latency`` from clk_dac to clk_mac,
       with ``set_false_path -hold``
     - The converter release flag crosses into clk_mac through a level
       synchronizer, bounded like the FIFO crossings.
   * - func
     - ``set_max_delay 888 -ignore_clock_latency`` from rst_dac_n and
       rst_mac_n, with ``set_false_path -hold``
     - Each reset reaches only the asynchronous clears of its
       synchronizers, and rst_dac_n also the set of the clk_dac root gate's
       enable. A cleared synchronizer acts inside a cycle only on the side
       that its own reset holds. The converter reset reaches clk_mac through
       two more flip-flops, on clk_mac edges. Assertion is bounded to one
       clk_dac period so both stages of each synchronizer clear in one
       cycle, and release is synchronized.
   * - shift
     - ``set_case_analysis 1`` on test_mode
     - The root multiplexers select scan_clk, which bypasses the dividers,
       and the reset synchronizers hold their outputs inactive.
   * - shift
     - ``set_case_analysis 0`` on clk_dac
     - The converter clock is stopped during shift, so the root clock gates,
       whose outputs the multiplexers do not select, see no edge.
   * - shift
     - ``set_max_delay 10000 -ignore_clock_latency`` from the link inputs and
       to the link and sample outputs, each with ``set_false_path -hold``
     - The functional ports carry no shift data. The tester holds the inputs
       steady and ignores the outputs. The bound keeps the paths timed.
   * - shift
     - ``set_max_delay 10000 -ignore_clock_latency`` from rst_dac_n and
       rst_mac_n, with ``set_false_path -hold``
     - The resets stay asynchronous pins of the reset synchronizers, whose
       outputs the test mode holds inactive.

6 Timing views
==============

Each corner's view is written in a layout session of its own with only that
corner's libraries, from the functional hand-off constraints without their
set_driving_cell line, since the parent adds its own driver. A view written
with the driving cell came out the same as one without it, line for line,
so the layout tool's writer does not count it in this version. The views
model the functional mode only. Shift timing at the parent needs the
netlist, the parasitics and the shift constraints.

A parent that reads the views must do three things that the block's own
constraints do inside, or it reads other timing than the block's.

* Propagate clk_dac and clk_mac. The views hold the block's clock tree
  delays, which count only on a propagated clock, and an ideal clock reads
  up to 319 ps of extra setup slack on the sample buses.
* Derate the block's arcs by 0.95 early and 1.05 late
  (``set_timing_derate -cell_delay`` on the instance). The views hold the
  delays without the derates, and the sample buses then read up to 20 ps
  more setup and hold slack than the flat layout.
* Carry the crossing bounds of section 5 between clk_dac and clk_mac. The
  views leave out every exception that names a -to or -through point, and
  without the bound a clk_dac register's path to sts_data is timed as a
  single-cycle path into clk_mac and fails by 1.4 ns.

The figures of these three points were measured on release 1.2's layout
(run r12_derivative) and were not taken again on release 1.4's.

The table below compares each interface's worst slack in such a parent
(``make check-views``) with the flat layout's at the same corner, both with
the hand-off constraints and the budgets of section 4, in run r17_release.
The view may read at most 1.5 ps more and at most 30 ps less slack than the
flat layout. The link outputs read about 26 ps less in the view at SS and
16 ps less at FF, because the flat timing takes back the reconvergence
pessimism of the clk_mac tree that the launching register shares with the
reference pin, which the parent cannot see. That credit is at most the 10%
spread of the derates on the clk_mac insertion, which reaches 288.5 ps at
SS (``make clock-report``), so the credit is at most 28.9 ps, inside the
tolerance.

==============  =====  =========  =========  =========  =========
Interface       Check  SS flat    SS view    FF flat    FF view
==============  =====  =========  =========  =========  =========
ingest inputs   setup  399.9      400.7      715.5      715.9
ingest inputs   hold   99.6       99.6       90.1       90.0
ing_ready       setup  630.5      604.4      836.8      820.9
ing_ready       hold   294.1      268.4      190.7      175.5
sts_ready       setup  744.3      745.1      894.6      895.0
sts_ready       hold   155.5      155.5      116.8      116.7
status outputs  setup  154.2      128.1      599.1      583.3
status outputs  hold   317.0      291.5      199.5      184.2
frm_strobe      setup  817.2      817.9      929.1      929.6
frm_strobe      hold   146.0      146.1      110.5      110.4
tx0 bus         setup  54.5       54.1       255.1      254.8
tx0 bus         hold   333.6      334.0      173.3      173.5
tx1 bus         setup  44.7       44.2       252.0      251.6
tx1 bus         hold   339.3      339.7      174.5      174.7
==============  =====  =========  =========  =========  =========

Slacks are in ps. Every port of these interfaces was also compared alone,
316 rows at each corner. The largest differences were -27.0 ps at SS
(sts_data[31] setup) and -16.1 ps at FF (sts_data[15] setup), within the
tolerance.

7 Resets
========

rst_dac_n and rst_mac_n are asynchronous, active low and independent, and
may be asserted at any time. Each is synchronized on release in its own
domain. The MAC side also takes rst_dac_n through a synchronizer on clk_mac,
so that ing_ready, sts_valid and sts_data change only after clk_mac edges
and the MAC and the block see each transfer alike. The converter side needs
clk_dac running while rst_dac_n is low, so that its synchronous resets act.
The table below gives the edges at which a converter reset acts at the
ports. E_r is the first rising clk_dac edge after rst_dac_n rises
(Chitral-ULSW interface, section 8.1).

======================  ======================================================
Time                    Event
======================  ======================================================
third clk_dac edge      tx0_valid, tx1_valid, tx0_data and tx1_data are 0
after rst_dac_n falls   until the reset ends
third clk_mac edge      ing_ready and sts_valid are low until the release
after rst_dac_n         (the fourth edge where the fall lands close to an
falls                   edge); a word taken before it is cleared with the
                        ingest FIFO and counts toward the packet that the
                        reset cuts
E_r + 8                 clk_half and clk_qtr rise together for the first
                        time, in the same phase against clk_dac in every run
E_r + 40                every converter register with a reset leaves it
third clk_mac edge      the first edge that can take a strobe; a strobe is
after E_r + 40          always taken from the fourth
64 clk_dac cycles       the converter side accepts its first packet word
after rst_dac_n rises,
at most
======================  ======================================================

After a MAC reset, a strobe can be taken from the third clk_mac edge after
rst_mac_n rises, and is always taken from the fourth.

A reset of one side alone has the effects below. No port accepts a transfer
while the logic behind it is in reset.

==========  ================================================================
Reset       Effect
==========  ================================================================
rst_dac_n   Resets the converter side: every slot is freed, every map valid
            bit cleared, chain 0 serves and no cutover is armed. tx0_valid,
            tx1_valid and ing_ready are low from the edges that the table
            above gives. Both FIFOs and both ends of the strobe synchronizer
            are cleared. A packet that the reset cut is taken from the link
            and discarded afterwards, and words pass again from the next
            packet header.
rst_mac_n   Resets the MAC side: ing_ready, sts_valid and the captured
            strobe are low, and both FIFOs and the strobe synchronizer are
            cleared. A frame that the reset cut is aborted (event 0xB). The
            converter side keeps its state, so ready frames stay ready and
            the frame that is playing plays on. Up to four status words wait
            for the FIFO, and further ones are counted in OVERFLOW.
==========  ================================================================

8 Test
======

8.1 Shift mode
--------------

Full scan runs with test_mode at 1, which makes the root clock multiplexer
of every clock select scan_clk, bypasses the dividers and holds the reset
synchronizers inactive. clk_dac is held at 0 during shift. scan_en is a
timed input on scan_clk at 100 MHz, with the budgets of section 4.1, and
drives the test enable of every clock gate. The ten memory clock gates are
among them, so every scan_clk edge reaches the memories during shift, as
it did before the gates were added. The reset synchronizers and the
clk_dac gate's enable register are not in the chains. ASAP7's scan flop has
an inverting output, so a chain of odd length inverts the pattern that it
shifts. Shift leaves every register at an arbitrary value, so after
test_mode returns to 0 both rst_dac_n and rst_mac_n must be asserted with
both clocks running, as at power-up, before functional operation
(Chitral-ULSW interface, section 8).

8.2 Chains
----------

Chain n runs from scan_in[n] to scan_out[n]. The 16 chains hold 10,855
flops, 677 to 679 each, so a load takes 679 shift cycles, which is 6.79 us
at 100 MHz. The chains follow the clock trees, and a chain that passes from
one tree to the next does so through a lockup latch. The latch is open
while its clock is low and is clocked from the tree of the flop before it.
The next flop samples on the rising edge, after the latch has closed, so
the hold margin between two trees is half a scan period whatever their
skew. Eight chains hold one latch each, and the others none. Seven latches
are DLLx1, and the flow sized chain 4's to an LVT DLLx3. The latch passes
its data unchanged, so the thirteen chains of odd length, all but chains 5,
8 and 12, invert the pattern that they shift.

The chains of run r16_new_base are listed below with the trees that each
passes through, from scan_in to scan_out, and the flops on each tree where
there are two. The lengths are those of the flow's scan chain report, and
the trees those that the floorplan check prints in run r17_release. The
scan stitching found 10,855 flops in 16 chains over 10 clock trees, with
8 lockup latches. A tree is named by its clock and by the converter chain
whose clock gate drives it. The generator trees hold the clock generator's
flops behind the clk_dac and clk_half root multiplexers, and the clk_qtr
root tree holds the clk_qtr flops outside the converter chains.

=====  ======  =========================================================
Chain  Flops   Trees from scan_in to scan_out
=====  ======  =========================================================
0      679     clk_half chain 0 (595), clk_dac chain 0 (84)
1      679     clk_dac chain 0
2      679     clk_dac chain 0 (677), clk_half generator (2)
3      679     clk_qtr chain 0 (329), clk_half chain 0 (350)
4      679     clk_dac chain 1 (551), clk_qtr chain 0 (128)
5      678     clk_dac generator (11), clk_qtr chain 1 (667)
6      679     clk_dac chain 1
7      679     clk_dac chain 0
8      678     clk_half chain 1
9      679     clk_dac chain 1
10     679     clk_qtr chain 1 (469), clk_dac chain 1 (210)
11     679     clk_qtr chain 0
12     678     clk_qtr root
13     677     clk_qtr root (410), clk_half chain 1 (267)
14     677     clk_mac (405), clk_qtr root (272)
15     677     clk_mac
=====  ======  =========================================================

The gate-level scan simulation flushes every chain in 935 shift cycles,
256 more than the longest chain, and compares at each scan output the bits
that have passed through the whole chain.

9 Power and IR drop
===================

The block has one supply, VDD at 0.7 V typical, and ground VSS, each as
straps on M8 and M9 over the L. The figures below are the sign-off's for
the bench's sustained workload at TT.

==============================  =========================================
Figure                          Value
==============================  =========================================
Power, workload at TT           34.79 mW, memories included
Leakage                         1.32 mW
Memories, as assumed            17.2 mW: 2.0 mW a bank (8), 0.6 mW a map (2)
Memories in the power figure    18.58 mW (sign-off's macro power)
Static IR drop in the block     0.65% (4.5 mV) of 0.7 V
Limit of the stack              3% (21 mV)
Share that the block takes      22% of the limit
Left for the parent             2.35% (16.5 mV) to the block's M9 straps
==============================  =========================================

The block's drop was analysed with ideal supplies at its M9 straps. The
parent's drop up to those straps adds to it, so it must stay within the
2.35% that is left if the 3% is to hold at every cell of the block. The
figures are those of run r16_new_base (release 1.4); release 1.3 drew
42.07 mW with 1.21% of drop.

10 Estimates and checks
=======================

The memories have a typical timing view only and no power view. Their paths
take a 10% derate at both corners instead of 5%, so every slack of a path
into or out of a bank or a map is an estimate, and so are the power and the
IR drop, which rest on the assumed memory power. No interface path of
section 6 passes through a memory.

The hand-off files are checked as follows. ``make check-sdc`` times both
modes at SS and FF with the original and with the hand-off constraints, in
sessions that load both corners as the generator does, and every path
group's and every port's worst slack was equal to 0.01 ps (788 rows in the
functional mode and 776 in shift, run r17_release). It fails on a copy
whose link budgets lost their reference pin (301.0 ps apart at SS). The
check now also lists the worst setup and hold slack into and out of each
memory at both corners, since no path group's worst path need pass through
a memory, and it fails on a copy without the memory derate, which the
group and port rows alone passed. That copy gives the memories' output
paths 10.9 ps more slack on release 1.6's layout and on the derivative's
(sections 14.1 and 15.6).
``make check-views`` checks that the views' constraints have no driving
cell, that the abstract has the L outline of the die and of the layout's
settings, the pins on their faces and layers, obstructions on M1 to M7 over
the L and none above, and VDD and VSS on M8 and M9 within the L, and
compares the interfaces as in section 6. It fails on constraints with
driving cells, on the abstract as the writer leaves it (the notch
obstructed on every layer, and M8, M9 and Pad blocked), on settings with
release 1.0's width of 216.324 um, and on the FF view read at SS.

The sign-off passed on this layout in run r17_release, as in run
r16_new_base, with the figures below.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Worst setup, SS, functional mode   +36.2 ps, chain 0's Farrow filter output to a
                                   cosine sum of its mixer
Worst hold, FF, both modes         +14.6 ps, chain 0's NCO offset code to the
                                   scan input of a cosine partial sum
Static IR drop                     0.65% of 0.7 V
Power, workload at TT              34.79 mW
=================================  ==============================================

11 Release 1.3
==============

Release 1.3 is release 1.2's layout with one functional ECO: OVERFLOW
(0x23) clears when it is read (Chitral-ULSW interface, section 4.1). The
figures of this section are those of run r14_eco.

For software, a read of OVERFLOW returns the words dropped since the last
read that cleared it, or since the converter reset, and clears the count.
A driver adds the values that it reads to a total of its own, instead of
keeping the last value. A saturated read (0xFFFF) means at least 65,535
drops since the read before. A read-back word that is dropped at the status
FIFO takes its value with it, and a MAC reset that clears such a word from
the FIFO loses the drops it reported (Chitral-ULSW interface, section 8.2). A
driver that needs an exact total therefore keeps the status link drained
around its OVERFLOW reads and reads OVERFLOW again after a MAC reset. Every
other register, event and status word is unchanged.

For the parent, nothing changes at the boundary. The ECO keeps the outline,
pins, pin order, clock trees and every start cell's place, and its LEF
abstract equals release 1.2's byte for byte. At commit a9543ef, ``make
eco-views`` wrote the hand-off files into ``build/chitral_ulsw_eco/views``
with the same names as in section 1. In later commits the ECO tools
(flow/eco.mk) take the start layout and the change list as arguments and
build in ``build/eco``. The files were checked as in section 10: the
hand-off constraints give the originals' slacks, and the boundary
comparison reads -27.0 ps at SS and -16.2 ps at FF against the tolerance of
30 ps, as for release 1.2. The timing views, GDS, netlist and SPEF replace
release 1.2's. Clock insertion and skew at the pins are release 1.2's, and
so are the port budgets and exceptions of sections 3 to 5. Power on the
workload is 42.071 mW and the IR drop 1.21%.

12 Release 1.4
==============

Release 1.4 is a new layout of the same block on release 1.2's outline,
pins and pin order, from run r16_new_base. For the parent the changes are
the following.

* The LEF abstract of ``make views`` equals release 1.2's and release
  1.3's byte for byte. The GDS, netlist, SPEF, timing views and hand-off
  constraints replace release 1.3's and are checked as in section 10.
* Power on the workload falls from 42.07 mW to 34.79 mW, and the static
  drop in the block from 1.21% to 0.65% (section 9). The saving is in the
  memories' clock pins, which are now clocked only in a cycle that reads or
  writes them (Chitral-ULSW block plan, section 4.1). The memories' power
  stays an estimate, since they have no power view.
* OVERFLOW clears when it is read, as in release 1.3 (section 11 and
  Chitral-ULSW interface, section 4.1); the behaviour is now in the RTL.
* scan_en also opens the ten memory clock gates. During scan shift every
  scan_clk edge reaches the memories, as before; the memories are on no
  chain. After test mode both resets are needed, as before (section 7).
* The layout holds 500 tied spare cells in 50 clusters and 50 tie cells
  (doc/spare_cells.csv), for a later change in the metal layers only.
  They have no function and no port.
* The clock trees are built again. Insertion at SS is 323.8 ps for clk_dac
  and up to 310.8 ps for the divided clocks, and the arrival windows and
  port budgets of sections 3 and 4 are those of the new layout. The port
  budgets keep their form.

13 Release 1.5
==============

This section describes release 1.5's hand-off, whose make targets stand at
its commit edab3fd.

Release 1.5 is release 1.4's routed layout with one change in the metal and
via layers alone. It adds the read-only register REVISION (0x25), which
reads 0x0105. The new logic is made of release 1.4's spare cells, rewired,
and no cell is added, removed, resized or moved.

For software, REVISION gives the release, the major release in bits 15:8
and the minor release in bits 7:0 (Chitral-ULSW interface, section 4.2).
Releases up to 1.4 return 0 at 0x25, as at any unknown address, so a read of
0 means release 1.4 or earlier. A value of 0x0105 or above means that
OVERFLOW clears on a read. A read of 0 says nothing about OVERFLOW, because
releases 1.3 and 1.4 clear it on a read and releases up to 1.2 do not. A
driver that must know tells the two apart by two reads of OVERFLOW with the
status link drained, as the interface document describes. Every other
register, the unknown addresses from 0x26 up, every event, the status link's
order and the sample outputs are unchanged.

For the parent, nothing changes at the boundary. The ports, pins, pin order,
outline, cell places and clock trees are release 1.4's, and the LEF
abstract of ``make revision-views`` equals release 1.4's byte for byte. The
port budgets and exceptions of sections 4 and 5 stand as they are. The GDS,
netlist, SPEF and timing views of the revision, in
``build/chitral_ulsw_revision/views``, replace release 1.4's, and ``make
revision-views`` checks them as in section 10: the views time the interfaces within -27.0 ps of the flat
layout at SS and -16.1 ps at FF, as release 1.4's do (run r18_revision).
Only the metal and via layers V1 to M5 differ from release 1.4's GDS, and
M1 differs in shapes inside cell pins but not in mask. Power on the
workload is 34.79 mW, the static drop 0.65% and the worst clock insertion
at SS 323.8 ps, as in release 1.4. clk_qtr's latest arrival at SS rose by
0.8 ps to 310.7 ps with the coupling of the new wires.

14 Release 1.6
==============

Section 16 gives the layout figures of release 1.6's present layout, and
those of this section are of the earlier layout of runs r21_grade and
r22_release.

Release 1.6 is a speed grade of the block. It is a new layout on release
1.4's outline, pins and pin order, with the same function cycle for cycle,
signed off with clk_dac at 1.25 GHz and again at 1.125 GHz (Chitral-ULSW
block plan, section 10). The parent chooses the grade by the clk_dac that it supplies.

For the parent, the clock is the only change at the boundary. The ports,
pins, pin order, outline and LEF abstract are release 1.4's, clk_mac and
scan_clk keep their periods, and the link and scan budgets of section 4.1
stand as they are. Three exceptions of section 5 are bounded to one clk_dac
period and follow the clock. The functional bounds from scan_in, to
scan_out and from the resets are 800 ps at 1.25 GHz.

The PHY keeps its 355 ps of setup and 30 ps of hold at its pins, so a
shorter period narrows the window in which tx0_data, tx0_valid, tx1_data
and tx1_valid may change at the block's pins. The window is counted from the
clk_dac edge at the block's pin. Its latest end is the period less the
PHY's setup and the setup uncertainty, and its earliest end the PHY's hold
plus the 10 ps of hold uncertainty. The windows of both grades are given
below.

==================  ==========  ===========
Figure              1.25 GHz    1.125 GHz
==================  ==========  ===========
clk_dac period      800 ps      888.888 ps
Setup uncertainty   24 ps       26.667 ps
Earliest change     40 ps       40 ps
Latest change       421.0 ps    507.2 ps
Window              381.0 ps    467.2 ps
==================  ==========  ===========

On release 1.6's layout the latest change, at SS, comes 393.6 ps after the
clk_dac pin on tx1_data[9], which leaves +27.4 ps of the PHY's setup at
1.25 GHz and +113.7 ps at 1.125 GHz in the flow's timing on the sign-off's
parasitics (run record r21_grade, section 4). The earliest change, at FF,
leaves +144.9 ps of the PHY's hold at both grades, on tx1_data[23]. Any
skew between the PHY's clock pin and the block's comes off those slacks, and
at 1.25 GHz there is 86.2 ps less setup slack to take it from.

The hand-off of release 1.6 holds the files of section 1 written from its
layout, with the functional constraints of each grade standing alone:
chitral_ulsw.func.sdc at 1.125 GHz and chitral_ulsw.func_1g25.sdc at
1.25 GHz, each with the lines that the grade's file reads from the shared
one taken in, beside chitral_ulsw.shift.sdc. ``make check-sdc`` holds each
to the slacks of the file that it was written from. The timing views are
written from the 1.125 GHz context, as before; their arcs do not depend on
the period. The LEF abstract is release 1.4's byte for byte.

For software, REVISION at 0x25 reads 0x0106 (Chitral-ULSW interface, section
4.2), at both grades, so it does not tell the grades apart. Every register,
event and status word is unchanged, and so is every count in cycles. The
frequency word and the timing advance are fractions of a sample, so a
driver that programs a Doppler offset in Hz or an advance in ns converts it
at the sample rate that the block runs at. One LSB of the frequency word is
0.2910 Hz at 1.25 GHz and 0.2619 Hz at 1.125 GHz, and one LSB of the advance
is 3.125 ps and 3.472 ps.

14.1 Hand-off rebuilt on main
-----------------------------

The shared constraint files (constraints/func.sdc and constraints/shift.sdc)
now derate the memories that a variable, memory_masters, names. Read alone,
they take release 1.6's masters, and the four-bank derivative sets the
variable before it reads them. The hand-off writer names the layout's masters in the derate
lines instead, and leaves out the variable, its default, the loop that
builds the cell list and the comment's sentence on it, so that the derate
of a hand-off file cannot follow a variable that the reader has set.

Release 1.6's views were written again with ``make views`` on main, with the
writer of commit 81e50e2, from release 1.6's layout as run r24_4bank_pass
rebuilt it, which is byte for byte run r22_release's. Each file was compared
with the same file of run r22_release's views, with the results below.

==============================  ================================================
Files                           Result
==============================  ================================================
chitral_ulsw.func.sdc,          equal byte for byte
chitral_ulsw.func_1g25.sdc,
chitral_ulsw.shift.sdc
chitral_ulsw.lef,               equal byte for byte
chitral_ulsw.ss.lib,
chitral_ulsw.ff.lib,
chitral_ulsw.v
chitral_ulsw.spef               equal but for the date of extraction (``*DATE``)
chitral_ulsw.gds                equal but for the dates of the library and its
                                280 structures, 281 of 9,085,759 records
==============================  ================================================

The writer before commit 81e50e2 wrote each of the three constraint files
with one difference from run r22_release's, in the memory derate. Where run
r22_release's files derate ``{*/fakeram_256x64 */fakeram7_64x28}`` by name,
those files carried the default of memory_masters, the loop and two
set_timing_derate lines on the list that the loop builds, with two more
comment lines. The writer now gives run r22_release's text, so no
difference is left to explain. On the rebuilt views ``make check-sdc``
passes with 868 rows in each functional mode and 856 in shift, all equal to
0.000 ps, and ``make check-views`` with the boundary within -24.8 ps at SS
and -15.0 ps at FF (sts_data[1] setup), the figures of run r21_grade's
layout (Chitral-ULSW own checks, section 7).

15 Four-bank derivative
=======================

Section 16 gives the layout figures of the derivative's present layout, and
those of this section are of the earlier layout of run r24_4bank_pass.

The four-bank derivative holds the replay buffer in four fakeram_256x128
banks in place of release 1.6's eight fakeram_256x64 banks (Chitral-ULSW
block plan, section 11). Its ports, packets, registers, events and timeline
are release 1.6's at 1.125 GHz, cycle for cycle (Chitral-ULSW interface and
behaviour, section 10). It has one grade, with clk_dac at 1.125 GHz.

``make LAYOUT=chitral_ulsw_4bank views`` writes the files of section 1 from
the derivative's final layout into ``build/chitral_ulsw_4bank/views``, with
the same names. The functional constraints come from
constraints/func_4bank.sdc, and there is no chitral_ulsw.func_1g25.sdc. The
figures of this section are those of run r24_4bank_pass's final layout,
which is release 1.7's layout, on which the views were written and checked with ``make
LAYOUT=chitral_ulsw_4bank check-sdc check-views`` and their ``-bad``
targets. The sign-off figures are run r24_4bank_pass's.

15.1 Outline and pins
---------------------

The derivative's L is sized by the floorplan rule from its own netlist
(Chitral-ULSW floorplan, section 10). Its die is one site narrower than
release 1.0's, and its notch has release 1.0's size. The outlines and pin spans
of release 1.6 and of the derivative are compared below, in um from the
die's lower left corner.

==============================  ======================  ======================
Quantity                        Releases 1.2 to 1.6     Four-bank derivative
==============================  ======================  ======================
Die (bounding rectangle)        213.030 x 142.020       216.270 x 144.180
Die area of the rectangle       30,254.5 um2            31,181.8 um2
Area of the L                   26,026.2 um2            26,807.4 um2
Notch                           74.574 x 56.700         75.708 x 57.780
Notch inner corner              (138.456, 85.320)       (140.562, 86.400)
West edge pins, y               17.676 to 124.332       18.780 to 125.436
Notch west face pins, x         138.210                 140.316
Notch west face pins, y         101.004 to 126.348      102.636 to 127.980
Notch south face pins, y        85.074                  86.154
Notch south face pins, x        139.452 to 165.852      141.564 to 167.964
clk_dac, x                      139.452                 141.564
South edge pins, x              123.228 to 195.804      126.108 to 198.684
==============================  ======================  ======================

The pins, their order along each face, their layers and their pitches are
those of section 2, 102 on the west edge, 25 on the notch west face, 26 on
the notch south face and 37 on the south edge, as the final DEFs of both
layouts show. Each face has moved as a whole: the west edge pins by
1.104 um in y, the notch west face by 2.106 um in x and 1.632 um in y, the
notch south face by 1.080 um in y and 2.112 um in x, and the south edge
pins by 2.880 um in x. The abstract has the form of section 2, with
obstructions on M1 to M7 over the L alone and VDD and VSS on M8 and M9.

15.2 Clocks and the sample buses
--------------------------------

The clock pins stand where section 15.1 puts them, and the clock trees are
built as in release 1.6. The table below gives the earliest and latest
rising arrival at the registers, lockup latches and memories from each
clock pin, with the 5% derates of the functional hand-off constraints, as
the flat sessions of ``make check-views`` report them.

=========  ===================  ===================
Clock      SS, ps               FF, ps
=========  ===================  ===================
clk_dac    266.5 to 345.8       150.9 to 199.3
clk_half   264.2 to 331.8       150.5 to 188.8
clk_qtr    260.7 to 338.5       147.4 to 197.0
clk_mac    267.3 to 318.2       162.2 to 191.8
=========  ===================  ===================

The PHY's setup and hold at its pins are those of section 3.2, so at
1.125 GHz the tx pins may change from 40 ps to 507.2 ps after the clk_dac
edge at the block's pin, a window of 467.2 ps. The table below gives where
the derivative's tx pins change in that window and the slack left at each
end, in the layout tool's timer on the flow's parasitics with the hand-off
constraints (the flat sessions of ``make check-views``).

=================  ======================  ======================
Figure             SS                      FF
=================  ======================  ======================
Latest change      452.4 ps (tx0)          251.5 ps (tx0)
Earliest change    367.1 ps (tx1)          206.3 ps (tx1)
Setup slack        +54.8 ps (tx0_data[2])  +255.7 ps (tx0)
Hold slack         +327.1 ps (tx1)         +166.3 ps (tx1_data[7])
=================  ======================  ======================

The same sessions on release 1.6's layout give +113.7 ps of setup and
+144.9 ps of hold slack at 1.125 GHz, as section 14 gives them, since that
layout was built to the 1.25 GHz grade. The derivative was built to
1.125 GHz and leaves +54.8 ps, so a parent that skews the PHY's clock pin
against the block's has less setup slack to take it from.

15.3 Port budgets and reference pins
------------------------------------

The budgets of section 4.1 and the exceptions of section 5 stand, at
1.125 GHz. The hand-off constraints name other reference pins than release
1.6's, and a parent that reads the timing views adds their arrivals, given
below, to the budgets as section 4.2 describes.

==========  ============================================  ======  ========  ===========
Clock       Reference pin                                 Corner  Mean, ps  Pin, ps
==========  ============================================  ======  ========  ===========
clk_mac     u_ingest.u_link.u_fifo.storage[3][3]          SS      296.1     276.0/316.3
            $_DFFE_PP_/CLK                                FF      178.9     167.3/190.6
scan_clk    u_chain0.u_mixer.u_q_sine.product[1]          SS      382.6     354.9/411.5
            $_DFF_P_/CLK                                  FF      209.3     194.2/223.3
==========  ============================================  ======  ========  ===========

At SS a link input then takes 1216.3 ps as its maximum and 376.0 ps as its
minimum input delay, and a link output 624.0 ps and -216.3 ps as its output
delays.

15.4 Timing views
-----------------

The views are written and read as in section 6. The table below compares
each interface's worst slack in a parent that reads the abstract and the
view with the flat layout's, with the hand-off constraints and the budgets
of section 15.3, in ps.

==============  =====  =========  =========  =========  =========
Interface       Check  SS flat    SS view    FF flat    FF view
==============  =====  =========  =========  =========  =========
ingest inputs   setup  458.3      459.2      744.7      745.3
ingest inputs   hold   95.3       95.3       88.6       88.4
ing_ready       setup  633.9      605.9      844.2      827.2
ing_ready       hold   283.2      255.8      187.7      171.5
sts_ready       setup  748.9      749.8      897.1      897.7
sts_ready       hold   150.9      150.9      114.1      113.9
status outputs  setup  175.8      147.8      610.3      593.5
status outputs  hold   294.1      266.9      187.4      171.2
frm_strobe      setup  839.7      840.7      938.5      939.1
frm_strobe      hold   134.5      134.5      106.3      106.0
tx0 bus         setup  54.8       54.3       255.7      255.4
tx0 bus         hold   330.3      330.6      169.0      169.2
tx1 bus         setup  62.1       61.6       260.6      260.2
tx1 bus         hold   327.1      327.4      166.3      166.5
==============  =====  =========  =========  =========  =========

Every port of these interfaces was also compared alone, 316 rows at each
corner. The largest differences were -28.9 ps at SS and -17.2 ps at FF,
both on sts_data[24] setup, within the tolerance of 30 ps.
The reconvergence credit that the flat timing takes back is at most 10% of
the clk_mac insertion, which reaches 318.2 ps at SS with the late derate
(303.0 ps without it), so the credit can reach 30.3 ps, 0.3 ps over the
tolerance. A later layout of the derivative can therefore fail ``make
check-views`` by up to 0.3 ps with views that are right.

15.5 Test
---------

Shift mode is that of section 8.1. The scan stitching found 11,738 flops in
16 chains over 10 clock trees, with 8 lockup latches. The chains hold 733 or
734 flops, so a load takes 734 shift cycles, which is 7.34 us at 100 MHz.
Chains 4, 5, 8, 12, 13 and 15 hold 733 flops and invert the pattern that
they shift. The memories are on no chain.

15.6 Power, IR drop and estimates
---------------------------------

The table below gives the sign-off's figures for the bench's sustained
workload at TT beside release 1.6's at 1.125 GHz (run r22_release).

==============================  ==================  ====================
Figure                          Release 1.6         Four-bank derivative
==============================  ==================  ====================
Power, workload at TT           35.08 mW            34.58 mW
Static IR drop in the block     0.65%               0.69% (4.86 mV)
Share of the 3% limit           22%                 23%
Left for the parent             2.35% (16.5 mV)     2.31% (16.1 mV)
==============================  ==================  ====================

Of the derivative's power, 0.80 mW is leakage and 18.02 mW is the
memories' power as the sign-off takes it.

The memories have a typical timing view only and no power view, as in
section 10. The fakeram_256x128 view gives 218 ps from clock to output and
50 ps of setup, and every slack of a path into or out of a bank or a map is
an estimate at SS and FF. The least of them in the slack tables of ``make
check-sdc`` are +12.2 ps of hold at FF into map 1 and +29.8 ps into bank 2,
and +176.8 ps of hold at FF out of bank 1. The power and the IR drop rest on the memories'
power and are estimates too. No interface path of section 15.4 passes
through a memory.

15.7 In place of release 1.6
----------------------------

For software the derivative is release 1.6 at 1.125 GHz. REVISION at 0x25
reads 0x0107 (rtl/release_4bank_pkg.sv), which tells the derivative from
release 1.6 (0x0106). One LSB of the frequency word is 0.2619 Hz and one
LSB of the advance 3.472 ps, the 1.125 GHz figures of section 14.

A chip that takes the derivative in place of release 1.6 must change the
following.

* The floorplan. The block's rectangle grows to 216.270 x 144.180 um, and
  the PHY's notch to 75.708 x 57.780 um with its inner corner at
  (140.562, 86.400) um. The parent's routes to every pin and the PHY's pins
  on the notch faces follow the moves of section 15.1.
* The hand-off files. All of section 1 is replaced by the derivative's. The
  module name, the ports and the views' library names are release 1.6's,
  so the parent's netlist keeps its instance, and the two releases' views
  cannot be loaded side by side.
* The clock. clk_dac runs at 1.125 GHz at most. The 1.25 GHz grade and its
  constraints are not offered, and the tx window of section 15.2 applies.
* The budgets at the views. A parent that reads the timing views takes the
  reference pin arrivals of section 15.3.
* The constraints in flat timing. The hand-off files derate
  fakeram_256x128 in place of fakeram_256x64, which a parent that merges
  them must keep.
* Test. The chains are 733 and 734 flops long, and patterns are generated
  again for the new netlist.
* The supply. The block takes 0.69% of the drop, and 2.31% is left for the
  parent up to the block's M9 straps.

16 Converter reset repair: both layouts again
=============================================

Release 1.6 and the four-bank derivative (release 1.7) were laid out again
from the RTL after one change to the converter reset, in run
r27_converter_reset from the stage inputs of commit ad32496. Release 1.6 was
signed off at 1.25 and 1.125 GHz and the derivative at 1.125 GHz, all three
without the release bars, and the own checks passed on both layouts.
REVISION still reads 0x0106 and 0x0107. The figures of this section are
those of run r27_converter_reset and take the place of the layout figures of
sections 14 and 15.2 to 15.6.

16.1 Boundary
-------------

The MAC side now takes rst_dac_n through a two-flop synchronizer on clk_mac
(u_clkgen.u_converter_mac_sync), so a converter reset changes ing_ready,
sts_valid and sts_data only after clk_mac edges, at the edges that section 7
gives. A fall of rst_dac_n inside a clk_mac cycle could formerly drop
ing_ready inside that cycle, outside its output budget. The ingest FIFO now
also stores a word whatever the MAC reset does to its write pointer, so a
word that becomes readable is never part old and part new.

Nothing else changes at the boundary. The ports, pins, pin order, outlines
and form of the abstract are those of sections 2 and 15.1, and the budgets
of section 4.1 and the exceptions of section 5 stand. The constraint sources
differ from those of the earlier layouts only in the comment that gives the
reason for the reset bound, which now reads as in section 5, and the
hand-off files differ besides in their reference pins (section 16.4).
``make check-sdc`` found the hand-off files' slacks equal to the originals'
to 0.000 ps, in 868 rows for each functional mode and 856 in shift on
release 1.6 and in 836 and 824 rows on the derivative.

The earlier abstracts were not at hand, so the new ones could not be
compared with them byte for byte. Instead the pin section of each layout's
chitral_ulsw.lef was compared with sections 2 and 15.1. The SIZE and, on
every face, the layer, the number of pins, their order as section 2 lists
them, the span of their centres, the pitch and the set-back of 0.096 um from
the notch faces all agree. In both abstracts the abstract check of ``make
check-views`` found obstructions over the L alone on the 17 layers up to M7,
and VDD and VSS on M8 and M9.

16.2 Sample buses
-----------------

The table below gives where the tx pins change after the clk_dac edge at the
block's pin, and the slack that the PHY's setup and hold leave, against the
windows of section 14. The figures come from OpenROAD sessions of one corner
each on the final DEF, the parasitics and the grade's hand-off constraints,
which give the sign-off's tx slacks to 0.01 ps. The flat sessions of ``make
check-views`` read up to 0.5 ps more setup slack. Hold does not depend on
the grade.

===============================  =========================  =========================
Figure                           Release 1.6                Derivative
===============================  =========================  =========================
Latest change, SS                386.1 ps (tx1_data[19])    430.5 ps (tx1_data[6])
Latest change, FF                223.5 ps (tx1_data[19])    240.6 ps (tx0_data[21])
Earliest change, SS              324.5 ps (tx0_data[3])     357.6 ps (tx0_data[0])
Earliest change, FF              186.8 ps (tx0_data[3])     202.9 ps (tx1_data[10])
Setup slack, SS, 1.25 GHz        +34.9 ps                   not offered
Setup slack, SS, 1.125 GHz       +121.1 ps                  +76.7 ps
Setup slack, FF, 1.125 GHz       +283.8 ps                  +266.7 ps
Hold slack, SS                   +284.5 ps                  +317.6 ps
Hold slack, FF                   +146.8 ps                  +162.9 ps
===============================  =========================  =========================

Release 1.6 now leaves +34.9 ps of the PHY's setup at 1.25 GHz, where the
earlier layout left +27.4 ps, and the derivative +76.7 ps at 1.125 GHz in
place of +54.8 ps. Any skew between the PHY's clock pin and the block's
comes off these slacks.

16.3 Clock arrival
------------------

The table below gives the earliest and latest rising clock arrival at the
registers, lockup latches and memories, with the 5% derates of the
functional hand-off constraints, as the flat sessions of ``make
check-views`` report them, in ps.

=========  ================  ================  ================  ================
Clock      Release 1.6, SS   Release 1.6, FF   Derivative, SS    Derivative, FF
=========  ================  ================  ================  ================
clk_dac    240.3 to 332.0    140.1 to 192.8    256.1 to 340.8    148.4 to 196.2
clk_half   241.2 to 315.5    140.5 to 181.7    258.6 to 324.7    149.5 to 185.1
clk_qtr    250.4 to 317.5    144.0 to 182.7    259.2 to 328.3    146.7 to 189.3
clk_mac    242.4 to 280.7    146.4 to 169.8    265.5 to 316.0    163.1 to 193.8
=========  ================  ================  ================  ================

16.4 Reference pins
-------------------

The hand-off constraints of both layouts name new reference pins. A parent
that reads the timing views adds their arrivals, given below, to the budgets
as section 4.2 describes.

===========  ========  =========================================================  ======  ========  ===========
Layout       Clock     Reference pin                                              Corner  Mean, ps  Pin, ps
===========  ========  =========================================================  ======  ========  ===========
Release 1.6  clk_mac   u_ingest.u_link.u_fifo.storage[7][55]                      SS      261.3     243.3/279.3
                       $_DFFE_PP_/CLK                                             FF      157.9     147.3/168.4
Release 1.6  scan_clk  u_chain1.u_farrow.part[0].filter[2].stage[2].used.sum[18]  SS      333.6     309.5/357.7
                       $_DFF_P_/CLK                                               FF      186.0     173.2/198.7
Derivative   clk_mac   u_ingest.u_link.u_fifo.storage[0][49]                      SS      294.2     274.2/314.1
                       $_DFFE_PP_/CLK                                             FF      179.9     168.2/191.7
Derivative   scan_clk  u_chain0.u_rrc.u_odd_q.stage[5].sum[19]                    SS      375.1     349.0/402.4
                       $_DFF_P_/CLK                                               FF      205.8     191.3/219.2
===========  ========  =========================================================  ======  ========  ===========

At SS a link input of release 1.6 then takes 1179.3 ps as its maximum and
343.3 ps as its minimum input delay, and a link output 656.7 ps and
-179.3 ps as its output delays. The derivative's are 1214.1 and 374.2 ps
for the inputs and 625.8 and -214.1 ps for the outputs.

16.5 Timing views
-----------------

The views are written and read as in section 6. The tables below compare
each interface's worst slack in a parent that reads the abstract and the
view with the flat layout's, with the hand-off constraints and the budgets
of section 16.4, in ps. Release 1.6's are given first.

==============  =====  =========  =========  =========  =========
Interface       Check  SS flat    SS view    FF flat    FF view
==============  =====  =========  =========  =========  =========
ingest inputs   setup  478.3      478.9      757.3      757.7
ingest inputs   hold   106.9      106.9      92.4       92.2
ing_ready       setup  599.4      570.0      831.9      815.2
ing_ready       hold   297.9      274.8      187.2      173.4
sts_ready       setup  733.5      734.4      891.1      891.7
sts_ready       hold   137.9      137.9      107.1      106.8
status outputs  setup  237.0      213.0      634.2      619.6
status outputs  hold   265.5      242.6      172.1      158.2
frm_strobe      setup  832.9      833.9      937.8      938.4
frm_strobe      hold   145.2      145.1      109.4      109.2
tx0 bus         setup  123.1      122.7      285.5      285.2
tx0 bus         hold   284.8      285.2      146.9      147.1
tx1 bus         setup  121.4      121.0      283.9      283.7
tx1 bus         hold   286.1      286.6      148.6      148.9
==============  =====  =========  =========  =========  =========

The derivative's comparison follows.

==============  =====  =========  =========  =========  =========
Interface       Check  SS flat    SS view    FF flat    FF view
==============  =====  =========  =========  =========  =========
ingest inputs   setup  410.9      411.7      720.9      721.4
ingest inputs   hold   101.0      101.0      89.6       89.4
ing_ready       setup  610.1      582.0      833.9      816.8
ing_ready       hold   305.1      278.1      193.5      177.2
sts_ready       setup  766.3      767.2      904.1      904.7
sts_ready       hold   137.3      137.3      107.6      107.4
status outputs  setup  116.2      88.6       584.9      568.0
status outputs  hold   294.4      267.6      188.1      171.7
frm_strobe      setup  846.0      846.9      938.7      939.3
frm_strobe      hold   117.6      117.7      100.0      99.8
tx0 bus         setup  78.6       78.1       266.8      266.5
tx0 bus         hold   317.7      318.0      163.4      163.6
tx1 bus         setup  77.2       76.8       269.1      268.8
tx1 bus         hold   321.5      321.8      162.9      163.1
==============  =====  =========  =========  =========  =========

Every port was also compared alone, 316 rows at each corner. On release
1.6 the largest differences were -29.3 ps at SS and -16.7 ps at FF, both on
ing_ready setup, and the next port at SS read -24.4 ps (sts_data[7] setup).
On the derivative they were -28.3 ps at SS (sts_data[21] setup) and
-17.2 ps at FF (sts_data[23] setup), and 68 of its 302 ports read between
-25 and -28.3 ps at SS. All lie within the tolerance of 30 ps, but
release 1.6's ing_ready is 0.7 ps inside it. It is also 2.6 ps more than
the reconvergence credit that section 6 allows on this layout, 10% of its
clk_mac insertion of 267.3 ps at SS without the derates (``make
clock-report``), so part of that difference has another cause, which has
not been traced. On the derivative the credit can reach 30.1 ps (301.0 ps
of insertion).

16.6 Test
---------

Shift mode is that of section 8.1. The scan stitching found 10,857 flops in
16 chains over 10 clock trees on release 1.6 and 11,740 on the derivative,
with 8 lockup latches on each. A load takes 679 shift cycles (6.79 us at
100 MHz) on release 1.6 and 734 (7.34 us) on the derivative. The chains'
lengths are given below, from the scan chain reports.

=====  ===========  ==========
Chain  Release 1.6  Derivative
=====  ===========  ==========
0      679          734
1      678          734
2      678          734
3      679          734
4      679          734
5      678          734
6      679          734
7      678          733
8      679          734
9      679          734
10     679          734
11     678          734
12     679          733
13     678          733
14     679          734
15     678          733
=====  ===========  ==========

A chain of odd length inverts the pattern that it shifts. On release 1.6
these are the nine chains of 679 flops (0, 3, 4, 6, 8, 9, 10, 12 and 14),
and on the derivative the four chains of 733 (7, 12, 13 and 15). The
latches lie on chains 1, 3, 5, 8, 9, 11, 12 and 13 of release 1.6 and on
chains 2 to 6, 10, 12 and 14 of the derivative. The gate-level scan
simulation flushed every chain in 935 shift cycles on release 1.6 and in
990 on the derivative.

16.7 Power, IR drop and estimates
---------------------------------

The table below gives the sign-off's figures for the bench's sustained
workload at TT, each grade from a workload run at its own clk_dac period.

==============================  ================  ================  ================
Figure                          1.6 at 1.25 GHz   1.6 at 1.125 GHz  Derivative
==============================  ================  ================  ================
Power, workload at TT           36.86 mW          35.12 mW          34.63 mW
Leakage                         1.33 mW           1.33 mW           0.81 mW
Memories in the power figure    18.59 mW          18.58 mW          18.02 mW
Static IR drop in the block     0.71% (4.97 mV)   0.64% (4.50 mV)   0.64% (4.46 mV)
Share of the 3% limit           24%               21%               21%
Left for the parent             2.29% (16.0 mV)   2.36% (16.5 mV)   2.36% (16.5 mV)
==============================  ================  ================  ================

A parent that runs release 1.6 at 1.25 GHz must keep its own drop up to the
block's M9 straps within 2.29%. The derivative's figures also replace those
of the supply item of section 15.7.

The power and IR drop rest on the memories' assumed power, as in section 10,
and the memory paths remain estimates. The least memory slacks in the slack
tables of ``make check-sdc`` are all hold slacks at FF. On release 1.6 they
are +13.5 ps into bank 4, +14.8 ps into map 0 and +182.9 ps out of map 0,
and on the derivative +26.5 ps into bank 3, +26.6 ps into map 0 and
+175.9 ps out of map 1.
