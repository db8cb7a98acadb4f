.. ---------------------------------------------------------------------------
.. r27_converter_reset.rst : run record of the converter reset repair
.. ---------------------------------------------------------------------------

=======================
Run r27_converter_reset
=======================

Both layouts were built again from the RTL after one change, and signed off
with the record written. The change is in commit a35459a. The sign-off
configurations gained the link reset bench's bad input in commit 2696c07,
and the layouts were built from the stage inputs of that commit (``make -j2
final-chitral_ulsw final-chitral_ulsw_4bank`` at 8 threads a flow, then
``make signoff-record``, ``make own-checks`` for each layout,
``make buffer-report`` and ``make layout-picture``). The excerpt of the
sign-off's output is runs/r27_signoff.txt.

1 Cause and repair
==================

rst_dac_n cleared the converter reset's synchronizer in clk_mac
asynchronously, and that synchronizer's output gated ing_ready, the link
write, sts_valid and sts_data combinationally. A fall of rst_dac_n inside a
clk_mac cycle therefore moved ing_ready inside the cycle, outside the 900 ps
output budget. A MAC that took ing_ready several hundred ps before the edge
counted a word that the block's packet count did not take. The count
survives a converter reset so that the rest of a cut packet can be
discarded, so one word of difference misframed every later packet until a
MAC reset.

The synchronizer still catches a fall of any length, and its output now
passes two flip-flops (u_clkgen.u_converter_mac_sync) before it forms the
converter reset seen in clk_mac. ing_ready, sts_valid and sts_data
therefore change only after clk_mac edges. The same reasoning was applied
to the MAC reset, which must still drop ing_ready at once, since the lock's
bench checks it at every clk_mac edge while rst_mac_n is low. There the
hazard is a word stored part old and part new where the fall lands in the
storage flops' setup window. The ingest FIFO now stores the word whatever
the write side's reset does, and only the pointer's single Gray bit
depends on it. A zero-delay simulation cannot show that window, so that
part rests on reasoning alone.

The link reset bench (Chitral-ULSW own checks, section 1.10) takes
ing_ready and the status link 800 ps before each clk_mac edge and drops
rst_dac_n 20 to 780 ps before an edge inside a frame packet. On the RTL
before the change (sim/async_converter_reset.patch) every cut fails, with
the first status word after the reset reading back 0x10001234 in place of
0x10000000. On the changed RTL every cut passes at both grades and on both
products, with ing_ready low from the third clk_mac edge after the fall.

2 Flow
======

Release 1.6's first build stopped in the clock tree stage. The pass that
feeds a lockup latch's leaf from one level higher removes a buffer left
without loads, and the loop walked a list of every instance taken before it
started, which then held the removed buffer. The new netlist placed such a
buffer after a latch in that list. The pass now lists the latches first
(commit 77580a2). The derivative's build did not reach that case, and its
final DEF after the comment of constraints/func.sdc changed, which reran
every stage, was byte for byte that of its first build.

3 Sign-off with the record
==========================

``make signoff-record`` gave SIGNOFF PASS on all three configurations (29,
28 and 29 checks), each in 9 to 12 minutes on a quiet machine, and wrote
the figures into runs/signoff.csv. The lock check passed with the lock's
testbench, which skips the first three clk_mac edges after a fall of
rst_dac_n. The table gives the figures beside run r26_release's.

==============================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                          1.6, 1.25 GHz,   1.6, 1.25 GHz,   1.6, 1.125 GHz,  1.6, 1.125 GHz,  1.7, four        1.7, four
                                r26              r27              r26              r27              banks, r26       banks, r27
==============================  ===============  ===============  ===============  ===============  ===============  ===============
Setup, SS, func                 +26.9 ps         +33.2 ps         +113.1 ps        +119.4 ps        +42.1 ps         +41.7 ps
Hold, FF                        +12.1 ps         +12.0 ps         +12.1 ps         +12.0 ps         +11.4 ps         +12.0 ps
Power, workload at TT           36.81 mW         36.86 mW         35.08 mW         35.12 mW         34.58 mW         34.63 mW
Placed cells                    55,189           55,684           55,189           55,684           56,559           56,652
Standard-cell area              8,236.3 um2      8,386.6 um2      8,236.3 um2      8,386.6 um2      8,551.2 um2      8,566.5 um2
Synthesized cells               51,223           51,028           51,223           51,028           52,434           52,338
Static IR drop                  0.66%            0.71%            0.65%            0.64%            0.69%            0.64%
Lines, branches covered         97.6, 98.5%      97.6, 98.5%      97.6, 98.5%      97.6, 98.5%      97.8, 98.7%      97.8, 98.7%
Mutants, all and control        30/30, 18/20     30/30, 18/20     30/30, 18/20     30/30, 18/20     29/30, 18/20     29/30, 18/20
==============================  ===============  ===============  ===============  ===============  ===============  ===============

Every goal holds. Release 1.6's layout has 495 more placed cells and
150.3 um2 more cell area, within its goals of 57,500 cells and 8,550 um2,
from 17 more hold buffers and a netlist that synthesis mapped afresh. The
derivative's cell area, which has no goal, rose by 15.3 um2. Hold at FF
sits at the flow's 12 ps margin on every layout, and the derivative's is
no longer set by a memory path. The survivors are those of run
r26_release: 91 and 97 of the control draw, and 4 (the read-after-write
compare) on the derivative.

4 Own checks
============

Every own check passed on both final layouts, and each rejected its bad
input (``make own-checks``, with HANDOFF_THREADS=4, beside the sign-off).

==============================  ======================  ======================
Figure                          Release 1.6             Four-bank derivative
==============================  ======================  ======================
clk_dac at SS, insertion, skew  316.2 ps, 47.0 ps       324.5 ps, 43.6 ps
clk_half, clk_qtr insertion,    300.5, 302.4 ps         309.3, 312.7 ps
SS
Worst skew in a clock, SS       47.0 ps (clk_dac)       43.6 ps (clk_dac)
scan_clk skew, SS               45.6 ps                 36.3 ps
Crossings, worst, SS            24.5 ps                 31.3 ps
Clock gates, worst hold, FF     +128.7 ps               +141.7 ps
Starting utilization            54.32%                  54.10%
SLVT share                      3.9%                    3.7%
Scan chains                     678 to 679 flops        733 to 734 flops
Scan flush                      935 shifts              990 shifts
Test mode exit                  after 743 shifts        after 798 shifts
Hold buffers                    438                     443
Hand-off boundary, SS and FF    -29.3, -16.7 ps         -28.3, -17.2 ps
check-sdc rows, func / shift    868 / 856, 0.000 ps     836 / 824, 0.000 ps
==============================  ======================  ======================

Release 1.6's boundary comparison reads 29.3 ps less slack in the view than
in the flat layout on the ingest outputs at SS, against a tolerance of
30 ps, where run r21_grade's layout read 24.8 ps. The tolerance stands for
the clk_mac tree's reconvergence credit, which only flat timing takes back
(Chitral-ULSW integration notes, section 6). The margin of 0.7 ps is
listed as open. The reset phase runs gave the same RESULT lines as before
on the RTL and on both netlists, and the four-state run passed at both
grades.

5 Not checked
=============

* A fall of rst_dac_n inside a flip-flop's setup window, where the
  synchronizer can take one more edge, is not simulated. A zero-delay
  simulation orders the fall and the edge in one time step, so the bench
  cuts no fall at an edge.
* The ingest FIFO's store without the write side's reset is argued, not
  simulated, for the same reason.
* The bench's MAC takes its samples 800 ps before each edge at one clk_mac
  phase against clk_dac.
