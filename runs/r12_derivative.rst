.. ---------------------------------------------------------------------------
.. r12_derivative.rst : release 1.2 outline, clocks, hold and sign-off
.. ---------------------------------------------------------------------------

=================
r12 derivative
=================

1 Changes
=========

Release 1.1 met every target of the specification but the starting
utilization: its netlist filled release 1.0's outline to 52.2%. Release 1.2
is a derivative outline on the same RTL and bench. Run r12_derivative
rebuilt the layout from synthesis at 8 threads with the changes below, each
judged first on a build of its own (section 7). The sign-off command passed
every check on the layout of commit 39106ef: SIGNOFF PASS, 29 checks passed,
with frozen, antenna, rebuilt, levels and record not applicable, run by
``make signoff-record`` at that commit, which wrote runs/signoff.csv.
``make own-checks`` passed on the same database, every bad input rejected.

* Outline (c260894, 833ae33). The floorplan script runs the sizing rule on
  every height of the row-pair grid and takes the one closest to 54%:
  213.030 x 142.020 um (30,254.5 um2), frozen in the settings. The north
  bank row is asked one track lower where the placement's snap would lift it
  out of the core, as it did by 0.036 um in releases 1.0 and 1.1.
* Tree builder (48c495a). The skew bound is 15 ps instead of 40.
* Tree adjustments (c24160f, f3baa00). Buffers on the scan_clk inputs of the
  early root multiplexers, lockup latches and single-load delay chains that
  land late moved up, and every memory clocked a buffer ahead of its
  registers (Chitral-ULSW floorplan, section 6).
* Routed ECO (a24c6e9, 26b701b, ed9400a, 39106ef). Hold is repaired up to
  the flow's 15 ps margin at every corner, on the ends that miss it only,
  and at the slow corner SLVT cells that keep 40 ps of setup slack take LVT
  of the same footprint.
* Checks. The floorplan check holds starting utilization to 53.5% to 54.5%
  on the scan-stitched design, every macro inside the core and the 13 root
  cells within 30 um of the notch's inner corner. The test mode exit run and
  the three four-state bad inputs of release 1.1 are sign-off faults.

2 Outline
=========

The sizing rule gives 213.030 x 142.020 um for the area-recovered netlist,
with the core of the L at 25,263.9 um2 and a starting utilization of
54.00% on the rule's estimate of the taps. The floorplan check measures
53.79% on the scan-stitched design, whose taps (3,438 cells) are fewer than
the rule counts. Release 1.1's outline with the same design gives 52.19%,
which the check now rejects. Its output on release 1.1's own layout, with
release 1.1's frozen size, was::

    utilization: 0.5219 of the L's core after scan insertion (target 0.540 +/- 0.005)
    outline: 216.324 x 144.180 um (frozen 216.324 x 144.180)
    FAULT utilization: starting utilization 0.5219 is outside 0.535 to 0.545

Bank rows, strip, channel, maps and pins follow from the die by the same
rules as before (Chitral-ULSW floorplan, sections 2 and 3). The new check
that every macro lies inside the core failed on the first 1.2 layouts::

    FAULT macros: macro u_replay.u_bank\[0\].u_macro at (20.088, 98.976, 36.808, 140.976) leaves the core

since the placement snaps each bank up onto the M4 tracks, which had lifted
the north row 0.036 um out of the core in releases 1.0 and 1.1 as well. The
row is now asked one track lower (833ae33).

3 Clocks
========

The clk_dac insertion of release 1.1, 317.7 ps at SS, was that of one
register, u_clkgen.enable_dac, which drives the root gate's enable and is
clocked from the clk_dac port ahead of every gate. The builder matched it to
the gated trees with a chain of nine single-load BUFx4 cells. It lands on
the estimate (320.1 ps against a median of 310.0 ps at the tree stage), but
after routing the long branches of the gated trees came 16 ps earlier,
while the chain, with almost no wire, did not (317.3 ps routed). Every other
clk_dac register was at 305 ps or less.

The sign-off's clock skew figure of release 1.1, 67.4 ps, was scan_clk in
the shift mode at SS: from u_chain0.u_halfband.u_even_i.stage[5].sum[6] at
308.8 ps to the opening edge of scan_lockup_13_0 at 376.2 ps. Two causes
added up. scan_clk enters the four root multiplexers at once, while the
functional clock reaches them through root gates at different depths of the
port's tree (59, 82 and 91 ps at SS), so the trees below the multiplexers
differ in insertion, and the shift mode sees the difference. And a lockup
latch opens on the falling edge, which the long clk_mac trunk, 110 um from
the root multiplexers to the west strip, delayed 38.6 ps more than the
rising edge that the builder balances.

The fixes of section 1 act on these causes. The first 1.2 layouts, on the
new outline with release 1.1's tree settings (run r12a_outline), had the
same pattern: clk_dac at 325.1 ps behind the same chain, clk_half at
37.3 ps of skew, scan_clk at 54.6 ps. At a builder bound of 15 ps the
registers behind the clk_half multiplexer, 24 ps after the subtrees, came
within 4 ps of them, and the tree took 652 buffers instead of 781. The
scan_clk branch buffers took the shift mode's skew from 54.6 to 33.8 ps at
SS (run r12c_clocks). With the north row moved, the chain of enable_dac
landed at 291.5 ps. The clock report's figures of the final layout are in
section 6.

4 Hold
======

Release 1.1's worst FF hold, +4.1 ps, and that of run r12c_clocks, +7.2 ps
in the sign-off, was a parser register into a sequence map's data input.
The map needs 50 ps of hold, and its own leaf buffer, derated late, put its
clock 2 to 5 ps after the launching register's at FF before derates. Every
memory's leaf is now fed from one level higher (f3baa00), which clocks it a
buffer ahead: the sign-off's worst FF hold became +17.1 ps, on a scan
shift path, and the fast corner's hold buffers before routing fell from 434
to 395. clk_qtr's skew, which counts the memories, grew from 22.7 to
39.4 ps at SS.

The routed ECO now repairs hold up to the flow's 15 ps margin. Its first
runs found 16 to 43 ends under the margin at FF and inserted 1,451 to 1,478
hold buffers each, nearly all on scan shift paths, because the router's hold
repair also pads ends that meet the margin narrowly. A scan shift path
between neighbouring flops has 17.6 ps of hold slack at FF before skew
(clock-to-QN 33.8 ps, hold 6.2 ps, uncertainty 10 ps), so every such path
with a capture a few picoseconds late was padded. Taking the repair's
options from the router's hook, so that it mends only the ends under the
margin (26b701b, ed9400a), the ECO inserted 32 buffers for 29 ends and left
every end at 15.1 ps or more in the flow's timing; the sign-off reads
+14.4 ps at FF on the final layout.

The hold buffers of release 1.1 clustered on crossings from a chain's
clk_qtr and clk_half leaves into its clk_dac leaves, up to 37 from one
clk_qtr leaf into one clk_dac leaf on chain 0's NCO frequency registers.
The subtree medians of each chain agree within a few picoseconds at the
tree stage, but routing moves them apart again by up to 9 ps, which the
crossings' hold sees. The largest cluster of the final layout is given in
section 6; the crossings were not balanced on routed parasitics.

5 Parser write data
===================

The largest group of design rule buffers in release 1.1 was the parser's
write data, 519 buffers and hold cells on 167 nets, since each bit of the
64-bit write_data register reaches all eight banks in both rows. A trial
gave the south bank row a register copy of its own, with the reason in its
commit message (549df2c on c24160f, not landed; its RTL change is kept as
runs/r12_parser_copy.patch). The
bench passed all 12 runs, the four-state run and the reset runs passed and
rejected their bad inputs, equivalence passed, and both mutant draws gave
release 1.1's figures (30 of 30 and 18 of 20 with survivors 91 and 98; 28
of 30 and 19 of 20 with survivors 5, 8 and 97). Synthesis gave 64 registers
and 92 cells more.

The layout was built from it on the flow of c24160f, at 7 threads since
another build ran beside it. The placer put both copies between the bank
rows, 2 um apart in mean height, so each bit's nets still spanned half the
die:

===============================  =================  =================
Figure                           Without the copy   With the copy
===============================  =================  =================
Synthesized cells                50,078             50,170
Registers                        10,862             10,926
Placed cells                     55,710             55,747
Parser buffers and hold cells    564                559
Design rule buffers, all         1,909              1,775
===============================  =================  =================

The copy lowered neither the parser's buffers nor the placed count, so it
was not kept, and the RTL of release 1.2 is release 1.1's.

6 Figures
=========

The sign-off figures of r12_derivative are given below beside those of
r10_area_recovery (release 1.1). The clock, utilization and SLVT figures
come from ``make own-checks`` on the same database, and the buffer counts
from ``make buffer-report``.

===============================  ==================  ==================
Figure                           r10 (release 1.1)   r12_derivative
===============================  ==================  ==================
Die                              216.324 x 144.180   213.030 x 142.020
Die area, rectangle              31,190 um2          30,255 um2
Starting utilization             52.2%               53.8%
Setup slack, func SS             +44.0 ps            +24.9 ps
Setup slack, shift SS            +4,460.1 ps         +4,468.5 ps
Hold slack, worst (FF)           +4.1 ps             +14.4 ps
Router markers, DRC markers      0, 0                0, 0
Placed cells                     53,990              53,923
Synthesized cells                50,078              50,078
Standard-cell area               8,052 um2           8,051 um2
Power (TT, workload)             42.08 mW            42.07 mW
Leakage (in it)                  1.32 mW             1.31 mW
Static IR drop                   1.23% (8.6 mV)      1.21% (8.5 mV)
SLVT share                       6.5%                2.4%
Wire length                      260,819 um          265,108 um
Worst skew, functional clocks    32.4 ps (clk_dac)   39.5 ps (clk_qtr)
Worst skew, scan_clk             52.5 ps (SS)        39.5 ps (SS)
Sign-off clock skew figure       67.4 ps             33.6 ps
clk_dac insertion                317.7 ps (SS)       291.5 ps (SS)
clk_half, clk_qtr insertion      302.7, 305.6 ps     283.4, 287.2 ps
Worst crossing pair              22.9 ps             29.5 ps
Hold buffers                     843                 653
Clock tree buffers               571                 579
Design rule buffers              1,783               1,890
Scan chains                      16 of 677 to 679    16 of 677 to 679
===============================  ==================  ==================

The hold buffers of the final layout by path and by tree are given below.

=====================================================  ========
Hold buffers                                           Count
=====================================================  ========
Flop to flop, scan input                               446
Flop to flop through logic, data input                 203
Into a memory through logic                            4
On crossings into a chain's clk_dac tree               178
Largest cluster of one leaf pair (chain 1 NCO)         18
=====================================================  ========

Release 1.1 had 113 hold buffers on paths into the memories; clocking each
memory a buffer ahead took them to 4. The worst paths are in
r12_paths.txt: setup on chain 1's NCO sine sums from its offset code, hold
on scan shift paths. The sign-off command's output is in r12_signoff.txt.

7 Trial builds
==============

Each build below was made at 8 threads from the same synthesis, in a build
folder of its own where it ran beside another, and judged at the final
stage by the clock report and the buffer report. The sign-off's timing ran
on the layouts marked with its slacks. Runs r12a_outline and r12c_clocks
are also in the runs table.

======================================  =======  ======  ======  =======  ==========  ==========
Build (commit of its flow)              Cells    Hold    Clock   clk_dac  Skew, SS    Setup,
                                                 bufs    bufs    insert.  func/shift  hold (SO)
======================================  =======  ======  ======  =======  ==========  ==========
r12a_outline: new outline on            55,828   2,340   781     325.1    37.3/54.6   not run
release 1.1's flow (c260894)
r12c_clocks: skew bound 15 ps,          55,710   2,346   652     317.0    34.4/33.8   +42.1,
scan_clk branches, latches (c24160f)                                                  +7.2
parser copy on c24160f, 7 threads       55,747   2,484   589     not run  not run     not run
north bank row in the core (833ae33)    55,392   2,147   582     291.3    18.3/21.4   not run
memories a buffer ahead (f3baa00)       55,333   2,086   579     291.5    39.4/39.4   +39.8,
                                                                                      +17.1
ECO mends only the misses (ed9400a)     53,901   654     579     291.5    39.4/39.4   +39.8,
                                                                                      +14.4
leakage swaps (39106ef), final          53,923   653     579     291.5    39.5/39.5   +24.9,
                                                                                      +14.4
======================================  =======  ======  ======  =======  ==========  ==========

The ECO of r12a_outline ran partly with the margin-keeping script, which
changed while it ran, so its 1,478 ECO hold buffers are not release 1.1's
flow; its other figures are. The layouts from r12c_clocks to f3baa00 each
took 1,451 to 1,478 hold buffers in the ECO, which ed9400a removed. The
layout of ed9400a signed off in full (SIGNOFF PASS, 29 checks) but drew
42.117 mW. A first leakage step, the router's own power recovery, took
buffers out of routed nets and left 63 nets open, and was dropped; a swap
of the SLVT cells that keep 20 ps (twice the setup margin) gave 42.062 mW at
+22.5 ps of setup, and the 40 ps kept in the final flow gave 42.070 mW at
+24.9 ps.

8 Not done
==========

* The crossings' subtrees were not balanced on routed parasitics, and the
  delay chain behind u_clkgen.enable_dac is trimmed only on the placed
  estimate, which cannot see that it lands late after routing.
* A clock-aware order of the scan chains, which would spare hold buffers on
  scan shift paths between leaves, was not tried.
* The ECO keeps 40 ps at each swapped cell's output in the flow's timing,
  not the sign-off's; the sign-off reads 8 ps less on the worst path.

9 Other drc draws
=================

The drc check runs the deck on 66 of the die's 330 windows. Four further
draws were run on the final layout with
``signoff run signoff/chitral_ulsw.toml --only drc --seed N``, each with an
output folder of its own. Every draw found no marker in a judged rule. The
markers in the rules that stock blocks break too, which the check does not
judge, are counted below.

========  ===============  ========================
Draw      Judged markers   Markers in stock rules
========  ===============  ========================
default   0                34,208
seed 2    0                33,800
seed 3    0                33,676
seed 4    0                35,141
seed 5    0                33,940
========  ===============  ========================

Together the five draws cover at most 330 windows, with overlaps between
draws not counted, so part of the die was not drawn in any of them.
