.. ---------------------------------------------------------------------------
.. r10_area_recovery.rst : release 1.1 layout and its whole sign-off
.. ---------------------------------------------------------------------------

====================
r10 area recovery
====================

1 Changes
=========

Release 1.0 placed 63,428 cells against the first estimate of about 50,000.
Run r10_area_recovery rebuilt the layout from synthesis at 8 threads with
the changes below.

* RTL (6df3f5f). The chains' data registers have no reset: the filters,
  serializers, delay line, Farrow filter, multipliers, NCO table pipeline,
  mixer sums and mapper samples. Flags, control, configuration, the NCO
  frequency and phase and the output registers keep theirs. Both chains'
  clocks run 64 clk_qtr cycles after a converter reset, so that their
  pipelines run on zeros, and sts_data is 0 while sts_valid is low.
  Chitral-ULSW block plan, section 5, lists every register group and gives
  the reasons.
* Outline (76c2765). The die is frozen at release 1.0's 216.324 x 144.180
  um instead of being sized from each netlist, so the notch, the pins and
  the abstract stay where they are.
* Flow (f2c34fc). Global placement leaves the netlist as it is
  (PLACE_KEEP_RESIZE = 0), setup repair sizes cells and swaps their
  threshold voltage but adds no buffers (SETUP_BUFFERING = 0), and scan_en
  gets a tree planned by place. 8429001 legalizes the resized root clock
  cells before they are held, since one overlapped its neighbour in the new
  netlist.

The sign-off command passed every check on the layout of commit f2c34fc:
SIGNOFF PASS, 29 checks passed, with frozen, antenna, rebuilt, levels and
record not applicable, run by ``make signoff-record`` at commit ab4a2ed,
which changes no flow input of f2c34fc. It wrote runs/signoff.csv.
r10_signoff.txt holds its output, and r10_paths.txt the worst paths of its
timing reports. ``make own-checks`` passed on the same database, every bad
input rejected.

2 Where the cells went
======================

The RTL change alone, built with release 1.0's flow settings, gave 57,268
placed cells and flow setup of +30.4 ps at SS. The inserted cells of that
layout were traced to their root nets (``make buffer-report``,
scripts/buffer_classes.tcl). Of release 1.0's 6,859 rebuffer cells, every
one was inserted by the timing-driven global placement's repairs, which
run on a rough placement at overflows of 0.3 and 0.18 and are kept. They
stood one on nearly every full adder's output (1,485 on FAx1 outputs),
most on nets of one to eight pins, and 889 formed scan_en's tree, about
twice the 472 buffers that 10,864 pins need at a fanout of 24. The reset
nets took 597. The setup repair after the clock tree then removed about
1,000 buffers and inserted 1,500 in one pass to gain 3 ps.

The trial builds below were each made from the same synthesis in a build
folder of their own, the second and third at 8 threads and the last two at
6, and judged at the final stage of the flow by its own timer.
The cell counts are placed cells without taps and fill.

==========================================  ========  ===============  ========
Flow                                        Cells     Setup SS (flow)  Hold FF
==========================================  ========  ===============  ========
1.0 settings, 8 threads (main build)        57,268    +30.4 ps         +4.6 ps
placement keeps no repair                   57,209    +37.2 ps         +14.0 ps
planned scan_en tree                        57,337    +32.9 ps         +9.5 ps
no setup buffers                            56,807    +33.5 ps         +4.1 ps
no placement repair, no setup buffers,      53,990    +38.0 ps         +4.9 ps
planned scan_en tree
==========================================  ========  ===============  ========

The placement's repair and the setup repair's buffers each took the other's
place when only one was turned off, and the planned tree saved its 430
buffers only to see the repairs spend them elsewhere. With both repairs
held to sizing and threshold voltage, the design rule repair after
placement inserts 1,779 buffers where the limits ask for them, and setup
closes at a larger slack, with the SLVT share at 6.5% against 6.6%. The
last row is the flow of f2c34fc, which gave the same figures at 8 threads.

3 Figures
=========

The sign-off figures of r10_area_recovery are given below beside those of
r08_closure (release 1.0, equal to r09_release). The clock, utilization and
SLVT figures come from ``make own-checks`` on the same database.

===============================  ==================  ==================
Figure                           r08_closure (1.0)   r10_area_recovery
===============================  ==================  ==================
Setup slack, func SS             +35.4 ps            +44.0 ps
Setup slack, shift SS            +4,399.1 ps         +4,460.1 ps
Hold slack, worst (FF)           +11.3 ps            +4.1 ps
Router markers, DRC markers      0, 0                0, 0
Placed cells                     63,428              53,990
Synthesized cells                54,624              50,078
Registers                        10,855              10,862
Standard-cell area               8,852 um2           8,052 um2
Utilization of the L's core      56.6%               53.6%
Wire length                      290,576 um          260,819 um
Power (TT, workload)             42.97 mW            42.08 mW
Static IR drop                   1.22% (8.5 mV)      1.23% (8.6 mV)
SLVT share                       6.6%                6.5%
Worst skew, functional clocks    24.4 ps             32.4 ps (clk_dac, SS)
Worst skew, scan_clk             50.1 ps             52.5 ps (SS)
Largest insertion                286.6 ps            317.7 ps (clk_dac, SS)
Worst crossing pair              30.2 ps             22.9 ps
Scan chains                      16 of 677 to 679    16 of 677 to 679
===============================  ==================  ==================

The power split of the sign-off's workload run is given below.

=================  ==========  ==========
Group              1.0         1.1
=================  ==========  ==========
Macros             26.04 mW    26.04 mW
Sequential         10.09 mW    9.72 mW
Clock              3.52 mW     3.54 mW
Combinational      3.32 mW     2.77 mW
Total              42.97 mW    42.08 mW
Leakage (in it)    1.35 mW     1.32 mW
=================  ==========  ==========

The combinational power fell with the reset gates and the buffers, and the
sequential power with the registers' lighter D loads. The clock power is
unchanged: the register count is the same, and the chains' clocks run 64
clk_qtr cycles longer only after a converter reset.

The placed cells by kind are given below.

==================================  ==========  ==========
Cells                               1.0         1.1
==================================  ==========  ==========
From synthesis                      52,501      50,110
Placement's repair (rebuffer)       6,859       0
Setup repair's rebuilt logic        1,448       0
Design rule repair                  154         1,783
Hold buffers                        1,503       843
Clock tree and clk_mac delay        754         571
scan_en tree, planned               0           472
Port buffers                        184         186
Ties, lockup latches, port buffer   25          25
Total                               63,428      53,990
==================================  ==========  ==========

4 Repair buffers by net class
=============================

The buffers and inverters that the flow inserted are counted below by the
class of the root net behind them, hold and clock buffers included.

==================  ==========  ==========
Root net            1.0         1.1
==================  ==========  ==========
Reset nets          619         25
scan_en             906         526
test_mode           5           1
Clock nets          759         575
Ports               268         242
Data nets           8,346       2,487
==================  ==========  ==========

Of the 1.1 data nets' 2,487 cells, 1,644 are design rule buffers and 841
hold buffers. The largest data group is the parser's write data, whose 64
bits each reach the eight banks in both rows (519 cells with their
drivers' nets). No clock gate's enable took a buffer in either release.

5 Hold buffers
==============

Hold buffers fell from 1,503 to 843. In 1.0, 1,002 of them sat on direct Q
to SI links of the scan chains within one clock tree. In 1.1, 433 lie on
flop-to-flop paths without logic, 297 on paths through logic and 113 on
paths into the macros. The largest clusters are crossings from a chain's
clk_qtr or clk_half leaf into its clk_dac leaf, where the capture leaf
comes earlier: chain 0's NCO frequency registers take 37 buffers between
one clk_qtr leaf and one clk_dac leaf, and chain 0's clk_dac serializer 20
from one clk_half leaf. These clusters were not moved to other leaves in
this run, since the crossing pairs are also bound by the 80 ps crossing
skew, which the tree now holds at 22.9 ps.

The worst hold path is a sequence map's data input at FF, +4.1 ps, from the
parser's length register through a hold buffer; the map needs 50 ps of
hold at its pins. The flow reads +4.9 ps there and repairs in its routed
ECO only what misses, so its 15 ps margin is not kept at the end. This is
the same limiter as in 1.0, where the bank address read +11.3 ps.

6 Setup where a reset gate left the D path
==========================================

The worst setup paths of 1.0 ended on the Farrow filter's Horner sums,
whose registers lost their reset. The flow's timer, with extracted
parasitics at SS on both final databases, gives the slack of those
endpoints below.

==============================================  ========  =========
Endpoint or group (chain 0)                     1.0       1.1
==============================================  ========  =========
Farrow step 2, partial 0, sum 12 (1.0's worst)  +26.8 ps  +100.3 ps
Farrow step 2, partial 0, sum 19                +27.7 ps  +49.9 ps
Farrow step 3, partial 0, sum 20                +30.4 ps  +59.4 ps
Farrow Horner sums, 192 endpoints, worst        +26.8 ps  +49.9 ps
Farrow products, 122 endpoints, worst           +46.9 ps  +40.4 ps
Mixer multiplier sums, 220 endpoints, worst     +43.5 ps  +39.4 ps
NCO multiplier sums, 110 endpoints, worst       +54.3 ps  +38.0 ps
==============================================  ========  =========

The Horner sums gained 23 ps at their worst. The products, mixer and NCO
sums read a little less, since setup repair now stops at its target
instead of buffering beyond it, and they set the new worst path (+44.0 ps
at sign-off, a Farrow product through 24 cells, in r10_paths.txt).

7 Not done
==========

* The hold clusters of section 5 were repaired with buffers, not moved to
  other leaves.
* The hold margin at FF is 4.1 ps, against 11.3 ps in 1.0. The routed ECO
  repairs hold only where a scene misses.
* The commit message of 6df3f5f repeats the figure that every one of 1.0's
  10,855 registers had a synchronous reset. The inventory of Chitral-ULSW
  block plan, section 5.1, shows that 2,408 had none already.
