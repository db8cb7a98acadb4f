.. ---------------------------------------------------------------------------
.. r23_4bank_trial.rst : run record of the four-bank derivative's trial
.. ---------------------------------------------------------------------------

===================
Run r23_4bank_trial
===================

The trial built the four-bank derivative (Chitral-ULSW block plan, section
11) with ``make LAYOUT=chitral_ulsw_4bank detail_place`` at commit f894fb7,
at 4 threads, from synthesis through detailed placement with repair. Timing
at placement is that of the detailed placement stage: SS, the derivative's
1.125 GHz constraints (constraints/func_4bank.sdc), scan flops, clock gates,
5% derates, the memories' 10% and every clock's uncertainty, on ideal clocks
and the placement estimate. The clock tree stage was run once after it to
see the memory clock gates placed. Nothing was routed, and no sign-off run
was made beyond the early check of ``make ci-4bank``.

1 Outline and placement
=======================

The outline is the sizing rule's answer for the derivative's netlist
(Chitral-ULSW floorplan, section 10.1). The figures of the placed design are
given below beside release 1.6's placement (build r21_grade, at the
1.25 GHz grade's constraints).

==========================================  ==============  ==============
Figure                                      Derivative      Release 1.6
==========================================  ==============  ==============
Synthesized cells                           52,440          51,233
Placed cells without taps                   55,201          53,691
Standard-cell area without taps             8,386.8 um2     8,040.1 um2
Design area with macros and taps            14,285 um2      13,938 um2
Share of the L's core                       54.9%           55.2%
Starting utilization (floorplan check)      54.15%          54.39%
Scan flops, chains                          11,738 in 16    10,855 in 16
Write data tree buffers                     128             192
Scan enable tree buffers                    511             473
Worst setup at placement                    +13.2 ps        -0.1 ps
==========================================  ==============  ==============

The design area is 47% of the core's bounding rectangle, the figure that
report_design_area prints, which counts the notch. The placed count stays
2,299 under the goal of 57,500. Release 1.6 gained 1,498 cells from
placement to its final layout, so the derivative is expected near 56,700.

2 Paths by class
================

``make path-classes CLASS_ODB=build/chitral_ulsw_4bank/6_detail_place.odb``
times the placed database with ideal clocks, as the stage does. The
replay unit's bank inputs, bank outputs and arbitration (the fetch
requests and the write queue, up to the banks, their clock gates and the
registers) are classes of their own.

======================  =========  ========  =========  ========
Class                   Endpoints  Under 0   Under 20   Worst ps
======================  =========  ========  =========  ========
Farrow to mixer         492        0         1          +19.3
Farrow inside           4,665      0         1          +13.2
NCO                     1,768      0         4          +14.0
Cutover select          1,259      0         0          +265.6
clk_half to clk_dac     59         0         0          +253.9
clk_qtr to clk_dac      203        0         0          +154.9
clk_dac to divided      985        0         0          +110.7
Output stage            100        0         0          +373.2
tx outputs              50         0         0          +375.4
Memory inputs           624        0         0          +1,805.9
Memory outputs          407        0         0          +2,928.4
MAC side                2,238      0         0          +237.2
MAC inputs              1,044      0         0          +474.7
Replay bank inputs      552        0         0          +2,208.6
Replay bank outputs     384        0         0          +2,928.4
Replay arbitration      1,168      0         0          +1,774.3
All functional          24,336     0         8          +13.2
======================  =========  ========  =========  ========

The worst path is release 1.6's, inside the Farrow filter of chain 0. The
replay unit runs on clk_qtr, whose period of 3,555.6 ps leaves its fill
path (218 ps of typical clock-to-output, 1.1 times derated, and the 4:1
selection) and its arbitration more than 1.7 ns. The worst ends of its
classes are a write queue data register, a bank's address pin and a
reader's row register.

3 Congestion and picture
========================

``make congestion CONGESTION_ODB=build/chitral_ulsw_4bank/6_detail_place.odb``
routes the placed database globally at the flow's adjustment of 0.25, with
the clock nets still unbuffered. The route ends without overflow.

=======  ==========  =========  ========
Layer    Resource    Demand     Usage
=======  ==========  =========  ========
M2       464,041     56,584     12.19%
M3       727,577     136,554    18.77%
M4       546,262     73,482     13.45%
M5       661,669     35,046     5.30%
M6       419,554     102,174    24.35%
M7       428,538     59,738     13.94%
Total    3,247,641   463,578    14.27%
=======  ==========  =========  ========

doc/placement_4bank.png, drawn by ``make LAYOUT=chitral_ulsw_4bank
placement-picture``, shows the placed cells with the replay unit in red,
the write data trees in blue and the memory clock gates in green. The
fill path's registers gather in the south of the channel, beside the read
data pins, and the write queue and assembly word north of bank 0, toward
the parser. The bank gates stand east of the banks at placement; the clock
tree stage moves each beside its bank's clock pin (Chitral-ULSW floorplan,
section 10.4). After that stage the placed estimate read -126.8 ps of
setup and -218.3 ps of hold before repair, against -90.3 ps and -170.8 ps
for release 1.6 at the 1.25 GHz grade.

4 Release 1.6
=============

For the default layout every stage hash file that the Makefile writes is
the text of release 1.6's build, but for the sums of the three stage
scripts that changed (floorplan, detailed placement, clock tree). Release
1.6 was rebuilt with them from its synthesized netlist at 4 threads: every
stage DEF from the floorplan to the routed ECO, the final DEF and the final
netlist are byte for byte as built, the SPEF differs only in its date line
and the GDS only in its dates.

5 Not checked
=============

The derivative was not routed, so its hold, the memories' timing at SS and
FF (an estimate from typical views) and the channel's routing are judged on
estimates alone. The clock gates beside the clock pins were seen after the
clock tree stage only.
