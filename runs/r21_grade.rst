.. ---------------------------------------------------------------------------
.. r21_grade.rst : run record of release 1.6's layout
.. ---------------------------------------------------------------------------

=============
Run r21_grade
=============

Release 1.6's layout is built to the 1.25 GHz grade's constraints on
release 1.4's outline, pins and pin order, from the RTL with REVISION at
0x0106 from tie cells. It was built with ``make final`` at 8 threads from
the flow of commit 90c738c and signed off at both grades with ``make
signoff-record``, whose record is in runs/signoff.csv and runs/r21_signoff.txt
(commit d1790b2). The builds before it are listed in section 5. Every
figure of the flow below is on the sign-off's parasitics (run record
r20_trial, section 1).

1 Output registers
==================

The trial's tx pins met the grade's 421 ps with +0.6 ps at global route and
+20.2 ps routed, the output registers clocked 339.3 ps into a tree whose
clk_dac mean was 336.7 ps. The sign-off holds a register on a port path
within 5% of the period (40 ps) or 30 ps of its clock's mean arrival, so the
registers could come earlier by up to that much. The clock tree stage now
feeds each leaf buffer of the 50 output registers one level higher while its
earliest register stays within TX_CLOCK_LEAD (25 ps) of the clk_dac mean on
the placed estimate; a whole level took about 48 ps, so a BUFx12 goes ahead
of the leaf, the largest of TX_DELAY_SIZES that keeps the lead (commit
fbd6821). Five of the six leaves moved, 18 to 25 ps earlier; the sixth,
which holds tx1 bits of chain 1, kept its place, since no buffer size kept
its earliest register inside the lead.

===================================  ===========  ===========  ===========
Figure                               r20_trial    r21a_tx      r21_grade
===================================  ===========  ===========  ===========
Latest output register clock, SS     339.3 ps     326.7 ps     336.1 ps
Earliest output register clock, SS   -            319.4 ps     278.8 ps
Worst tx pin, SS, 1.25 GHz           +20.2 ps     +37.5 ps     +27.4 ps
===================================  ===========  ===========  ===========

The latest figures are the tree stage's placed estimate and the earliest of
r21_grade is the clock report's; the kept leaf sets r21_grade's worst tx pin
(tx1_data[9]). The sign-off's clocks check, which holds the port registers
to their window at every corner, passes.

2 Hold buffers
==============

The trial had 1,105 hold buffers with the flow's 15 ps margin, and 1,193
with 12 ps (r21a_tx). The routed hold slack of the ends behind them was 20
to 45 ps at FF for 1,010 of 1,040 ends, so most were not needed. The
router's hold repair pads ends that meet the margin narrowly unless told
to mend only the misses (its log: "489 endpoints meet hold too narrowly
... They are padded"), and the flow gave it that option only at the routed
stage. With the option at every stage and one margin of 12 ps, which the
sign-off's parasitics now allow, the hold buffers fell to 464 (r21b_hold)
and 421 on the final layout, against 1,030 in release 1.4 and 653 in
release 1.2. The sign-off's worst hold is +12.1 ps at FF.

====================================  ===========  ===========  ===========
Hold buffers                          r20_trial    r21a_tx      r21_grade
====================================  ===========  ===========  ===========
Inserted by the placed repair         -            777          315
Inserted at global route              -            394          88
Inserted by the routed repair         -            23           18
Into a scan input (SI)                825          825          328
Into a data input (D) or a macro      280          368          93
On crossings between a chain's trees  about 300    about 300    86
Largest cluster of one leaf pair      29           29           13
Total                                 1,105        1,193        421
====================================  ===========  ===========  ===========

The repair logs of r20_trial were not kept, so its split by stage is not
given. No cluster of one leaf pair holds more than 20 buffers; the largest, 13 and
11, lie on scan shift paths inside the two output register leaves of chain
1, whose SDFHx4 SLVT registers leave less clock-to-QN for hold. The
crossings' 86 buffers are those of chain 0's clk_half into its clk_dac tree
(30), chain 1's (29), and the clk_qtr crossings (27). Measured on the final
layout's parasitics at FF, the median clock of chain 0's clk_dac sinks lies
12.0 ps after that of its clk_half sinks, and chain 1's 5.4 ps; the tree
stage balances them on the placed estimate only, and no step balances them
on routed parasitics.

3 Parser write data
===================

The parser's write data took 420 design-rule buffers in the trial, 321 on
the 64 write_data bits, since the repair cut each bit's net, which reaches
the eight banks' wd_in on four columns 86 um apart in two rows 98 um apart,
into runs of 55 um from the registers' corner. The detailed placement stage
now plans each net that reaches four or more memories by place before the
repair: a BUFx6f at the centre of each bank row's pins and a trunk BUFx6f
between the rows, with the driver sized to x3 (commit dad9e59). The
parser's class fell from 424 to 307 cells, of which 192 are the planned
trees and 114 are the repair's, and its worst write-data transition is
within the limit with room.

4 Figures
=========

The final layout's worst setup paths by class at SS in the functional mode
(``make path-classes``) are given below at both grades, with the count
under the grade's setup goal.

===================  =========  ==============  ==============
Class                Endpoints  1.25 GHz        1.125 GHz
===================  =========  ==============  ==============
Farrow to mixer      489        +53.7           +140.0
Farrow inside        4,705      +44.3           +130.5
NCO                  1,768      +48.4           +134.6
Cutover select       981        +164.0          +250.2
clk_half to clk_dac  58         +228.4          +314.7
clk_qtr to clk_dac   204        +164.0          +222.1
clk_dac to divided   976        +114.2          +181.1
tx outputs           50         +27.4           +113.7
Memory inputs        664        +1,439.6        +1,784.5
Memory outputs       193        +2,093.1        +2,438.0
MAC side             2,238      +152.4          +152.4
All functional       22,614     +27.4, 0 under  +113.7, 0 under
===================  =========  ==============  ==============

The clock report gives the insertion and skew of each clock below in the
functional mode (scan_clk in the shift mode), and the crossings' largest
skew at each corner.

==========  ======================  ======================  ======================
Clock       SS                      TT                      FF
==========  ======================  ======================  ======================
clk_dac     278.8 to 318.1 (39.3)   202.1 to 233.3 (31.1)   159.2 to 183.5 (24.3)
clk_half    294.4 to 309.2 (14.8)   212.5 to 224.7 (12.2)   166.2 to 176.0 (9.8)
clk_qtr     286.6 to 307.7 (21.1)   208.9 to 224.7 (15.8)   163.9 to 178.2 (14.4)
clk_mac     221.3 to 265.5 (44.1)   167.3 to 200.0 (32.6)   136.0 to 162.3 (26.2)
scan_clk    307.6 to 360.9 (53.3)   222.1 to 257.4 (35.3)   172.4 to 198.9 (26.4)
Crossings   26.9                    20.3                    15.9
==========  ======================  ======================  ======================

The sign-off's power on the workload is given below by kind at both
grades, each from a workload run at its own clk_dac period.

==========================  ==========  ==========
Power, TT, mW               1.25 GHz    1.125 GHz
==========================  ==========  ==========
Macros                      18.589      18.579
Sequential                  11.042      10.002
Clock                       3.959       3.595
Combinational               3.224       2.905
Total                       36.814      35.081
of which leakage            1.336       1.336
==========================  ==========  ==========

The layout has 55,189 placed cells without taps and fill, 561 of them
spare and tie cells, a starting utilization of 54.39% of the L's core and
5.1% SLVT cells (floorplan check). The LEF abstract of ``make views`` equals
release 1.4's byte for byte.

5 Builds
========

Each build below was made at 8 threads from the same synthesis of the grade
(but r21_grade's, which adds the REVISION ties and the parser's trees), and
judged at the final stage on the sign-off's parasitics.

==============================  ======  ======  ======  =======  ==================
Build                           Setup   Hold    Hold    Cells    Outcome
                                SS ps   FF ps   bufs
==============================  ======  ======  ======  =======  ==================
r20_trial (b610abb)             +20.2   +15.0   1,105   55,510   tx and Farrow at
                                                                 the goal
r21a_tx: output leaves,         +30.9   +12.1   1,193   55,700   tx +37.5 ps; hold
margin 12 ps (fbd6821)                                           padded
r21b_hold: hold misses only     +29.9   +12.1   464     55,383   hold buffers met
(5666506)
r21_grade: parser trees,        +27.4   +12.1   421     55,189   signed off
REVISION ties (90c738c)
==============================  ======  ======  ======  =======  ==================

6 Not checked
=============

* The crossings' subtrees are not balanced on routed parasitics (section 2).
* One of the six output register leaves could not be brought up.
