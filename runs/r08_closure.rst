.. ---------------------------------------------------------------------------
.. r08_closure.rst : closure layout and its whole sign-off
.. ---------------------------------------------------------------------------

==============
r08 closure
==============

1 Changes
=========

Run r08_closure rebuilt the layout from synthesis at 8 threads with the
changes below, each made at its cause. The RTL is unchanged since its freeze
at d6c919c.

* The flow times one corner a session from the repair stage on, and its
  routed stages feed extraction to the timer through a SPEF file (section 4).
* Both modes limit transition to 160 ps on data pins and 80 ps on clock
  pins, and fanout to 24 (Chitral-ULSW block plan, section 6.5). The flow
  repairs them at SS, test_mode's constant nets included.
* The four test clock multiplexers are one held cell at the notch corner
  with no copies, and the clk_mac tree gets buffers behind its multiplexer
  until its scan_clk arrival centres on the clk_dac trees' (section 3).
* The scan chains are restitched into 16 balanced chains with eight lockup
  latches (section 5).
* The bench has new runs and checks for the surviving mutants (section 6).

The sign-off command passed every check on the layout of commit 08a0dc5:
SIGNOFF PASS, 29 checks passed, with frozen, antenna, rebuilt, levels and
record not applicable, run by ``make signoff-record``, which wrote
runs/signoff.csv. r08_signoff.txt holds its output, and r08_paths.txt the
worst paths of its timing reports (section 7). Three layouts before it
failed the electrical check only, on 4 pins each over the new 160 ps
transition limit: first on test_mode's nets, which case analysis leaves
without a transition in the flow's timing, then on two data nets whose
transition the sign-off's extraction read up to 10% above the flow's. The
flow now repairs the design rules 12% inside their limits, with test_mode
free.

2 Figures
=========

The sign-off figures of r08_closure are given below beside those of
r06_port_buffers.

===============================  ==================  ==================
Figure                           r06_port_buffers    r08_closure
===============================  ==================  ==================
Setup slack, func SS             +44.9 ps            +35.4 ps
Setup slack, shift SS            +5,719.7 ps         +4,399.1 ps
Hold slack, worst (FF)           +13.6 ps            +11.3 ps
Router markers, DRC markers      0, 0                0, 0
Placed cells                     57,641              63,428
Logic cells, registers           53,116, 10,855      53,887, 10,855
Standard-cell area               8,413 um2           8,852 um2
Wire length                      277,516 um          290,576 um
Power (TT, workload)             42.3 mW             43.0 mW
Leakage                          1.32 mW             1.35 mW
Static IR drop                   1.23% (8.6 mV)      1.22% (8.5 mV)
Clock latency                    271.1 ps            368.0 ps
Clock skew (sign-off figure)     84.8 ps             43.8 ps
Clock slew                       24.6 ps             26.6 ps
Port skew                        59.1 ps             29.6 ps
Lines, branches covered          97.7%, 98.6%        97.7%, 98.6%
Mutants caught, all, control     86.7%, 85.0%        96.7%, 90.0%
===============================  ==================  ==================

The placed count grew by 5,787 cells. Of the cells that the flow added, the
repair buffers went from 2,589 to 7,013, most of them for the fanout limit of
24 and the 160 ps transition limit, the hold buffers from 1,070 to 1,503,
and the clock cells from 564 to 754, since the multiplexers are no longer
copied and every chain gate branch is built in full. The sign-off's clock
latency figure is now scan_clk's latest arrival in the shift mode at SS.

3 Clock trees
=============

The sign-off's clock skew figure of 84.8 ps in r06_port_buffers was traced
to its timing run. The command records, for every clock, mode and corner,
the late rising arrival at each register and memory clock pin (the 'sink'
lines of timing/MODE/CORNER/sta.tsv), and the figure is the widest spread
among them. In r06 that was scan_clk in the shift mode at SS, from
u_clkgen.u_reset_converter_mac.stage_last at 192.6 ps to u_clkgen.step[0]
at 277.4 ps. The clk_mac tree, which scan_clk enters at its own root
multiplexer, reached its registers about 85 ps before the clk_dac trees.
The project's clock report of r06 measured the functional clocks at SS only
(worst 40.7 ps), so it never saw that spread.

Two causes were found and mended in the clock tree stage. The tree builder
had copied the root multiplexers and moved them towards their registers,
one of them 126 um west of the notch, so scan_clk entered the trees at
different places; the four multiplexers are now one held cell each, placed
at the notch corner, with no copies. The clk_mac tree was shallow; one
BUFx4 behind its multiplexer, with the multiplexer's own place at the notch,
now centres its scan_clk arrival window on the clk_dac trees' window (the
stage log and the final DEF show one clk_mac_delay cell). The clock report
now measures both modes at SS, TT and FF with the definition of Chitral-ULSW
block plan, section 6.3, and still fails on its bad input (a 5 ps limit, and
a clock leaf loaded a hundred times, listed as a sign-off fault).

The clock report of r08_closure gives the figures below, in ps (late
rising arrival at the clock pins, no derates).

=========  =====  =============  =========  =============  =========  ============
Clock      Mode   SS window      SS skew    TT skew        FF skew    Insertion
                                                                       limit
=========  =====  =============  =========  =============  =========  ============
clk_dac    func   256.6-277.7    21.1       18.9           16.3       350
clk_half   func   262.2-286.6    24.4       18.9           15.1       420
clk_qtr    func   253.9-274.3    20.4       17.4           16.5       420
clk_mac    func   248.7-262.2    13.5       10.5           9.0        none
scan_clk   shift  338.0-388.2    50.1       37.5           31.7       none
=========  =====  =============  =========  =============  =========  ============

The worst skew at a crossing pair of the related clocks is 30.2 ps (clk_qtr
to clk_dac at SS). The sign-off's own figure for the same layout is 43.8 ps,
scan_clk in the shift mode at SS, between u_chain0.u_halfband.delay_q[5][4]
and scan_lockup_7_0. It is 6 ps below the clock report's, because the two
take their arrivals from separate extractions.

4 Hold in the flow and in the sign-off
======================================

Two causes made the flow's fast-corner hold read 23 ps below the sign-off's
in r06 (flow -9.8 ps, sign-off +13.6 ps). With the slow and fast libraries
loaded in one session, a divided clock took the slow latency up to its root
gate at the fast corner too; and the flow's extraction never reached its
timer, which takes parasitics only from a SPEF file, so the routed stages
timed the wires as missing. Read back one corner a session from the final
SPEF, the r06 layout gave +14.0 ps at FF, 0.4 ps from the sign-off.

The repair, global route, ECO and final stages now run one session for each
corner in turn: the slow session repairs the design rules and setup, and
each session repairs hold at its own corner. The ECO and final stages write
the extraction to SPEF and read it back. The figures are given below.

=================================  ==================  ==================
Figure                             r06_port_buffers    r08_closure
=================================  ==================  ==================
Flow's hold at FF, final stage     -9.8 ps             +14.1 ps
Sign-off's hold at FF              +13.6 ps            +11.3 ps
Hold buffers in the layout         1,070               1,503
=================================  ==================  ==================

The 2.8 ps left between the two figures is on the same path, a replay bank
address input at FF, and comes from the two extractions. The count of hold
buffers rose with the restitched chains, whose scan paths now run between
neighbouring flops of other trees, and with hold repaired at SS in a session
of its own; the flow no longer repairs misses that the sign-off does not
see, and no count of those was taken apart from the rest.

5 Scan chains
=============

The chains were restitched by location across the clock trees (Chitral-ULSW
floorplan, section 7). The figures are given below.

===========================  ==================  ==================
Figure                       r06_port_buffers    r08_closure
===========================  ==================  ==================
Chain lengths                2 to 1,060          677 to 679
Shifts for a scan load       1,060               679
Lockup latches               none                8
Shift setup, SS              +5,719.7 ps         +4,399.1 ps
Shift hold, FF               +13.6 ps            +11.3 ps
===========================  ==================  ==================

The worst shift setup path now starts at a lockup latch, which gives the
next flop half a scan period. The scan shift simulation flushed all 16
chains of the final netlist in 935 shifts, and rejects a netlist with two
scan inputs swapped. No chain ends on a synchronizer stage, and the reset
synchronizers and the clk_dac gate enable register stay out of scan.

6 Bench and mutants
===================

New runs and checks kill mutants 12, 25, 26 and 108 of the default draw
(Chitral-ULSW testbench, section 10). Mutants 5 and 98 are shown there to
be equivalent, and 91 changes only a timing that the interface document
leaves open. With the second draw (``--seed 2``) 28 of 30 are caught, 18 of
20 in control logic; 8, 22 and 101 are equivalent there and 97 is timing
only. The second draw was run on the bench alone, not in this run.

7 Worst paths
=============

r08_paths.txt gives the paths below in full. The three worst setup paths in
the functional mode at SS are the Farrow filter's coefficient products in
chain 0 (u_farrow.fraction to u_farrow.part[*].u_step*.partial), 20 to 21
cells within one clk_dac cycle, with +35.4 to +42.0 ps. They are limited by
the adder depth of one product step; the next step would be SLVT on the
carry chain or a capture-side clock delay, since the RTL is frozen.

The worst hold paths at FF are a replay bank's address input (+11.3 ps in
both modes, against the memory's 50 ps hold time) and flop-to-flop paths of
the half-band and RRC filters (+13.9 ps), which the repair leaves at its
15 ps margin less the extraction's difference. A hold margin of 20 ps at the
memory inputs would be tried next. The worst shift path runs from lockup
latch scan_lockup_8_0 into the next chain's flop, with +4,399.1 ps of half a
scan period. No NCO loop, cutover select or crossing between the related
clocks is among the worst paths; the worst crossing pair in the clock
report leaves 30.2 ps of skew.

8 Design rules
==============

The electrical check now judges the SDC's limits of 160 ps on data pins,
80 ps on clock pins and a fanout of 24, and passed all 19 items in
r08_closure, where r06 noted that nothing limited fanout.

9 Equivalence
=============

The CI equivalence target compares the scan-stitched netlist after global
placement (5_scan_stitch) with the RTL, with scan_en held at 0 and the scan
outputs taken off both. Run on this layout's netlist, it compared all 785
compare points, among them the 84 outputs and 674 pins of the ten memories,
with registers free rather than paired one to one. The proof found no
difference, and no point was left undecided (39 s at 8 threads).

10 Not checked
==============

The drc check draws 66 of the die's 330 windows; four further draws are
recorded in the release run's record. The flow's hold and the sign-off's
differ by 2.8 ps, which was not traced further. The placed count stays
above the estimate of about 50,000.
