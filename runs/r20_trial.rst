.. ---------------------------------------------------------------------------
.. r20_trial.rst : run record of the 1.25 GHz grade's trial
.. ---------------------------------------------------------------------------

=============
Run r20_trial
=============

Release 1.6 is a 1.25 GHz speed grade of release 1.4's block (Chitral-ULSW
block plan, section 10). The trial took release 1.4's RTL, flow and outline
and built them to the grade's constraints (constraints/func_1g25.sdc, clk_dac
at 800 ps with 24 ps of setup uncertainty), with scan flops, clock gates,
5% derates and every clock's uncertainty in, at 8 threads from the flow of
commit d694ae8 for placement and b610abb for routing. The trial was judged
at placement and global route, and then routed once to see the routed
figures with the sign-off's parasitics. No sign-off was run on it.

1 Extraction
============

Run r16_new_base traced a gap of 2 to 7 ps between the flow's final setup
and the sign-off's to the parasitics: the router's own extractor gave 11.5%
more net capacitance than the sign-off's on the same DEF and rules. On
release 1.4's final DEF (rebuilt byte for byte as r16_new_base's) the two
read as follows.

==========================================  ===========  ==========  ===========
Extraction of release 1.4's final DEF        Nets         Total pF    Worst setup
==========================================  ===========  ==========  ===========
Router's own extractor (flow until 1.5)      60,301       42.921      +28.6 ps
OpenROAD from the DEF (flow/extract.tcl)     60,301       38.453      +36.2 ps
Sign-off (parasitics/SS.spef of r19)         60,301       38.453      +36.2 ps
==========================================  ===========  ==========  ===========

The flow now extracts every routed stage by reading the stage's DEF in
OpenROAD with the kit's RC rules and cut resistances (flow/extract.tcl,
commit b610abb), since the router's extractor was seen to fail at giving the
sign-off's parasitics. Its SPEF of release 1.4's DEF equals the sign-off's
byte for byte but for the date line, and the flow's worst functional setup
at SS on that layout reads +36.2 ps, the sign-off's figure, in place of
+28.6 ps. The correction gives back 7.6 ps on the worst path, all of it
margin that the flow had hidden. The placement and global-route estimates
are unchanged.

2 Paths at placement and global route
=====================================

``make path-classes`` (scripts/path_classes.tcl) gives the worst setup
path of each class at SS in the functional mode with its count of
endpoints under 0 and under the +20 ps goal. At the repair stage, on the
placement estimate, two classes failed as expected and two more fell short.

===================  =========  =======  ========  =========  =========  ============
Class                Endpoints  Repair   Under 0   Global     Routed     Routed,
                                stage    (repair)  route      (r20)      1.4 (1.125)
===================  =========  =======  ========  =========  =========  ============
Farrow to mixer      491        -12.6    4         +16.2      +31.2      +36.2
Farrow inside        4,732      -53.8    13        +14.8      +20.2      +37.6
NCO                  1,768      -28.8    8         +11.7      +22.4      -
Cutover select       981        +107.9   0         +146.6     +153.1     -
clk_half to clk_dac  58         +288.9   0         +258.4     +252.1     -
clk_qtr to clk_dac   204        +107.9   0         +132.8     +153.1     -
tx outputs           50         -70.1    50        +0.6       +20.2      +35.1
Memory inputs        664        +1,428.9 0         +1,428.6   +1,486.0   -
Memory outputs       193        +2,096.0 0         +2,112.7   +2,135.6   -
MAC side             2,237      +194.8   0         +194.9     +110.4     -
===================  =========  =======  ========  =========  =========  ============

The repair stage reads the placement estimate before its own setup repair
has swapped cells, and the global route stage reads it after. The setup
repair at global route took every class above 0 by sizing and threshold
swaps (2,666 cells resized, 86 buffers, area +0.1%), with tx1_data[23] at
+0.6 ps the worst end. Routed and extracted as the sign-off does, the trial
read +20.2 ps, on the tx pins and inside chain 1's Farrow filter, and held
+15.0 ps at FF. The chain datapath therefore needed no RTL change: the
repair closes the Farrow filter and the NCO at 800 ps, and the routed
figures sit 6 to 16 ps above the global route's. Section 3 of run record
r21_grade gives the margin that the final layout keeps.

The tx pins were the class that the layout had to move. The latest tx pin
changed 420.4 ps after the clk_dac pin on the placement estimate, against
the 421 ps that the grade leaves (800 - 355 - 24 ps). The clock reached the
output registers at 339.3 ps, three buffers below chain 1's clk_dac gate,
and the clock-to-QN, inverter and port buffer took 81 ps. The output
registers sat 2.6 ps after the clk_dac mean (336.7 ps), so they could come
up to the sign-off's window for registers on port paths without leaving it.
Run record r21_grade, section 1, gives the change.

3 Buffers
=========

The trial's final layout had 55,510 placed cells without taps and fill,
1,105 hold buffers and 1,653 design-rule buffers, 420 of them in the
parser's class. The hold buffers fell on scan shift paths (825 into SI)
more than on the chains' crossings (about 300), and the routed hold slack
of the ends behind them was 20 to 45 ps at FF, against a margin of 15 ps.
Run record r21_grade, section 2, traces both counts.

4 Function at 800 ps
====================

The locked bench at 0.8 ns (``signoff run signoff/chitral_ulsw_1g25.toml
--only lock,design,bench``) failed two runs on the trial's RTL: maxframe
(104 status words received, 109 expected) and backpressure (the last
status word was not the OVERFLOW read-back). A probe of the status unit
showed the RTL dropping five words in a status hold, as the interface
specifies for a full status FIFO; the locked cases are generated for clk_dac
periods from 0.888889 to 1.0 ns, and at 0.8 ns a wait placed for that
envelope ends while read-backs are still draining. A trial with a 32-word
status FIFO passed maxframe at 0.8 ns but failed clear_link at 0.888889 ns,
whose expected drops then no longer happen, and was not kept. The grade's
bench runs the same programs generated for its own envelope
(Chitral-ULSW testbench, section 14).

5 Not checked
=============

* The trial was not signed off; its routed figures are the flow's, on the
  sign-off's parasitics.
* The extraction was compared with the sign-off's at SS only. The sign-off
  uses the same SPEF for TT and FF on ASAP7, which has one rule set.
