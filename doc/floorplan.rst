.. ---------------------------------------------------------------------------
.. floorplan.rst : outline, channels, pins and power grid of chitral_ulsw
.. ---------------------------------------------------------------------------

======================
Chitral-ULSW floorplan
======================

1 Outline
=========

The block is an L cut from a rectangle of aspect 1.5 to 1. The northeast
corner, 35% of the width by 40% of the height, belongs to the converter PHY
and holds no rows, cells, wires or supply straps. The die is drawn as the L
itself, a six-point polygon, and the rows follow the core polygon, which lies
1.08 um inside the die (four rows, twenty sites).

The outline is sized so that the standard cells after scan insertion, the
taps and the macros fill 54% of the core of the L. With H the die height,
W = 1.5 H on the site grid, a core margin m and the notch corner
((1 - n_x) W, (1 - n_y) H) snapped to the site and row-pair grids, the core
area of the L is

.. math::

   A_{core} = (W - 2m)(H - 2m) - (W - x_n)(H - y_n)

and the starting utilization is

.. math::

   U = \frac{A_{cells} + A_{scan} + A_{taps} + A_{macros}}{A_{core}}

where A_scan is the growth of every DFFHQN flop into its SDFH twin, and
A_taps counts two end caps and one tap per 25 um on every row. The floorplan
script evaluates U for every height on the row-pair grid (0.54 um) and takes
the one closest to 54%; the row-pair step moves U by about 0.4 points at this
size. It prints the result on the lines of its log that begin with
``Outline:``, beside the frozen size that the settings hold (OUTLINE_WIDTH
and OUTLINE_HEIGHT in flow/settings.mk). The frozen size is the rule's answer
for the netlist of the release that set it. Within a release a new netlist
moves only the logged answer, so that the PHY's notch, the pins and the
abstract stay put; a release that takes a new size is a derivative outline,
and its abstract replaces the previous one (Chitral-ULSW integration notes,
section 2).

Release 1.0 was sized from its own netlist at 216.324 by 144.180 um, and
release 1.1 kept that outline, which its smaller netlist filled to only
52.2%. Release 1.2 is sized again from the area-recovered netlist. The
figures of the rule for release 1.2's netlist are given below.

=================================  ======================
Quantity                           Value
=================================  ======================
Standard cells after synthesis     6,898.8 um2
Growth of the scan flops           791.3 um2
Taps and end caps                  158.9 um2 estimated, 100.3 um2 placed
Macros                             5,793.5 um2
Core of the L                      25,263.9 um2
Starting utilization (rule)        54.00%
Die                                213.030 by 142.020 um
Die area of the rectangle          30,254.5 um2
Notch                              74.574 by 56.700 um
Notch inner corner                 (138.456, 85.320) um
=================================  ======================

The floorplan check reads the scan-stitched design, whose taps and lockup
latches are the real ones, and holds its starting utilization to 53.5% to
54.5%, a band wider than the row-pair step, so that one height always
falls inside it. It measures 53.79% on
release 1.2's netlist, and 52.19% when the same design is drawn on release
1.1's outline, which it rejects. On the rule's basis the neighbouring
heights of the row-pair grid give 54.44% at 141.48 um and 53.64% at
142.56 um, the latter over the die-area goal of 30,300 um2; on the check's
basis, about 0.2 points lower.

2 Macros
========

The eight replay banks (fakeram_256x64, 16.72 by 42.0 um) stand in two rows
of four in the west part, one against the north edge of the core and one
against its south edge. Each row is two back-to-back pairs: an R0 bank, whose
pins face west, abuts an MY bank, whose pins face east. Every pin edge
therefore faces either the west strip, the channel between the two pairs, or
the band east of the banks.

The west strip and the channel between the pairs are 19 um wide. A macro
halo of 2 um on each side leaves rows of 15 um, above the 14 um under which
a row beside a macro gets no tap, and the channel exceeds the 18 um that the
bank interface registers and their hold buffers need. Rows of the channels
take taps like any other row.

The two sequence maps (fakeram7_64x28, 14.63 by 6.0 um) sit in the band
between the bank rows, in line with the channel between the pairs, map 0 above
the middle of the die for chain 0 and map 1 below it for chain 1. Both are
placed R0, so their pins face the west strip, where the parser writes them.

The positions follow from the die and the settings alone: the south row
stands on the core margin and the north row's top edge 0.012 um below the
core's top edge, at the highest position on the M4 tracks that keeps the
row inside the core, the first pair starts after the west strip and the second after the
channel, and the maps stand in the channel between the bank rows, 4 um above
and below the middle of the die. Release 1.2's positions, from its floorplan
(lower left corners, in um), are given below.

==========================  ============  =====================================
Macros                      Placement     Lower left corners
==========================  ============  =====================================
Banks 0 to 3 (north row)    R0 MY R0 MY   (20.088, 98.928), (36.808, 98.928),
                                          (72.522, 98.928), (89.242, 98.928)
Banks 4 to 7 (south row)    R0 MY R0 MY   (20.088, 1.104), (36.808, 1.104),
                                          (72.522, 1.104), (89.242, 1.104)
Map 0, map 1                R0            (55.728, 75.072), (55.728, 61.056)
==========================  ============  =====================================

The west strip is 19.0 um from the core edge to the first bank, the channel
between the pairs 18.994 um, and the band between the bank rows 55.82 um
high. East of the banks the north row leaves 31.4 um of core up to the
notch (32.5 um to its west face) and the south row 106.0 um up to the core's
east edge.

Macros are found by their master name, placed by the floorplan script, and
fixed. The macro placement snaps each macro so that its pins lie on the M4
tracks, which keeps them on the manufacturing grid. Each halo is also a hard
placement blockage, so that global placement keeps cells out of it.

3 Pins
======

Pins are drawn inside the die with one end on their edge: the west edge and
the notch's west face take M4, the south edge and the notch's south face take
M5. Each pin's centre lies on a routing track of its layer. Pins on the
notch's faces end 0.096 um short of the face, because the router takes the
notch for a wide obstruction and keeps the wide-metal spacing from it. The
table below gives each group.

========================================  ===========================  =========  =========
Pins                                      Edge                         Layer      Pitch
========================================  ===========================  =========  =========
ing_data, ing_valid, ing_ready,           west, centred                M4         1.056 um
frm_strobe, clk_mac, sts_ready,
sts_valid, sts_data
tx0_valid, tx0_data                       notch west face, centred     M4         1.056 um
clk_dac                                   notch south face, 1 um from  M5         
                                          the inner corner
tx1_data, tx1_valid                       notch south face             M5         1.056 um
rst_dac_n, rst_mac_n, scan_clk,           south, east of the south     M5         2.016 um
test_mode, scan_en, scan_in, scan_out     bank row, centred
========================================  ===========================  =========  =========

The scan inputs and outputs alternate bit by bit, so that each chain's input
and output pins are neighbours. The chains of the west strip run about
110 um to their pins, which is of no concern at the 100 MHz scan clock.

4 Power grid
============

The grid runs from the M1 rails to the block's supply pins on M8 and M9, and
stays out of the notch. The table below gives each layer.

=======  ==========  =========  =========  ===========  ================================
Layer    Direction   Width      Spacing    Pitch        Use
=======  ==========  =========  =========  ===========  ================================
M1       horizontal  0.018 um              0.54 um      rails on the rows
M2       horizontal  0.018 um              0.54 um      rails on the rows, as the kit's grid
M5       vertical    0.12 um    0.072 um   5.4 um       straps, crossing every macro
M6       horizontal  0.288 um   0.096 um   5.4 um       straps
M7       vertical    0.544 um   0.32 um    10.8 um      straps to the top layers
M8       horizontal  1.6 um     1.6 um     21.6 um      block supply pins
M9       vertical    1.6 um     1.6 um     21.6 um      block supply pins
=======  ==========  =========  =========  ===========  ================================

The memories' supply pins are horizontal M4 bars over the whole macro. The
M5 straps of the core grid pass over every macro, and a macro grid drops the
M4 to M5 vias. The vias between M6 and M7 and between M8 and M9 are spread to
a cut pitch of 0.34 by 0.08 um and 0.114 um, since the default via arrays
break the spacing rules of those cut layers. Signals are routed on M2 to M7
only, within the M1 to M7 that the requirements allow.

5 Taps
======

Taps and end caps are placed on every row by the floorplan script at a
distance of 25 um, under the 30 um that the kit's rule allows, with the 2 um
macro halos cut out of the rows. No row beside a macro is shorter than 14 um.

6 Clock trees
=============

The trees are built on the placed database, with clock wires estimated on
M5. The three root gates of clk_dac, clk_half and clk_qtr take one cell,
ICGx5p33DC in LVT, the six chain root gates take ICGx3 in LVT, and the four
test clock multiplexers take AO22x2 in LVT. All thirteen are held from
sizing, so that the divided clocks track clk_dac at every corner and
scan_clk enters every tree alike. The multiplexers are also held where the
placement put them, beside the root gates at the notch's inner corner, and
the tree builder makes no copies of them. Buffers are LVT BUFx4, BUFx8 and
BUFx12, with a sink slew aim of 50 ps at SS, clusters of up to 24 sinks
within 40 um and a skew limit of 15 ps for the builder. The memories stay on
the clock nets, and the builder clocks each from a leaf buffer of its own;
the stage fails if a memory shares its leaf.

Up to release 1.1 the builder had a skew limit of 40 ps. It then balanced
the chain gates' subtrees of the related clocks only coarsely, and matched
branches with few sinks, such as the registers that drive the root gates'
enables, by chains of single-load buffers that overshot. At 15 ps the
registers behind the clk_half multiplexer, which the tree stage put 24 ps
after the subtrees at 40 ps, come within 4 ps of them, and the routed tree
has 652 buffers instead of 781 (runs r12a_outline and r12c_clocks).

Once the trees are built, the stage makes five adjustments, the last four
timed on the placed estimate at SS:

* Every memory's leaf buffer is fed from the input of the buffer above it,
  so that the memory is clocked about a buffer ahead of the registers that
  write it, since it needs 50 ps of hold at its inputs. Each memory keeps a
  leaf of its own.
* A buffer of a single-load chain is taken out where that brings the median
  arrival of the sinks below it closer to the median of its clock's trees.
* scan_clk is timed as in the shift mode, and LVT BUFx4 cells are added
  behind the clk_mac multiplexer until the middle of the clk_mac tree's
  arrival window lies within half a buffer of the middle of the clk_dac
  trees' window.
* LVT BUFx4 cells are added on the scan_clk input of each early root
  multiplexer while they bring the median arrival of its tree closer to the
  latest tree's. The functional clock reaches the three clk_dac
  multiplexers through root gates at different depths of the port's tree,
  so their trees differ in insertion below the multiplexers, and scan_clk,
  which enters all four at once, would see that difference as skew. The
  functional paths do not pass these buffers.
* A lockup latch opens on the falling edge, which the tree delays more than
  the rising one that the builder balances, by over 30 ps on the long
  clk_mac trunk. Where a latch opens after the median scan_clk arrival, its
  leaf buffer is fed from one level higher if that brings it closer.

From release 1.6 a sixth adjustment brings the tx registers up. The tx
buses are timed at the PHY's pins, so the clock's arrival at the 50 output
registers counts in full against the 421 ps that the 1.25 GHz grade
leaves. Each leaf buffer of those registers is fed from one level higher,
through the largest BUFx of TX_DELAY_SIZES that keeps its earliest register
no more than TX_CLOCK_LEAD (25 ps) before the mean clk_dac arrival, inside
the sign-off's window for registers on port paths. A leaf that no size
keeps inside the lead stays where it was.

The definition of the clock figures is given in the plan (Chitral-ULSW
block plan, section 6.3), and the figures of the final trees are in the run
records r08_closure (release 1.0), r10_area_recovery (release 1.1),
r12_derivative (release 1.2) and r21_grade (release 1.6) under runs/.

7 Scan chains
=============

The 10,848 scan flops are stitched into 16 chains after global placement.
They hang on ten clock trees, each being the clock gate, multiplexer or port
that a flop's clock pin reaches through buffers and inverters: the clk_dac,
clk_half, clk_qtr and clk_mac multiplexers with the flops right behind them,
and the six chain gates below the first three. In shift mode scan_clk
reaches every tree through the root multiplexers, but each tree has an
insertion delay of its own, so a chain that passes from one tree to the next
does so through a lockup latch.

Each latch joins two trees, so a set of n trees that share chains costs
n - 1 latches. The stitching script therefore splits the ten trees into as
many sets as it can, each of which divides into whole chains within 2 flops
(SCAN_LENGTH_SLACK) of the mean of 678. Among equal splits it takes the one
with the shortest longest chain, then the fewest latches in any one chain,
then the shortest walk between the trees' centres. Two sets result. The
clk_mac, clk_qtr and clk_dac multiplexer trees and the chain 0 clk_half gate
fill five chains, and the other six trees fill eleven. Inside a set the
trees are walked in that order, each as a serpentine of 5 um strips that
starts at the corner nearest the end of the tree before it, and the walk is
cut into equal chains.

A chain may pass between two trees of one clock, between any two of
clk_dac, clk_half and clk_qtr, and from clk_mac to clk_qtr
(SCAN_CLOCK_PAIRS). The functional mode still times the latch's path into
the next scan input. These pairs are the ones it times as single-cycle
paths or bounds by the clk_mac to clk_qtr maximum delay. A set of clk_mac
with the chain 0 clk_half gate alone would save one latch, but its latch
path would be timed as a synchronous path between unrelated clocks.

The latch is a DLLx1 in RVT, open while its clock is low. It is clocked from
the clock net of the flop before it and placed on that flop, so that the
tree builder hangs it on the same tree. The flop of the next tree samples on
the rising edge, when the latch has closed on the bit of the previous cycle,
so the hold margin between two trees is half a scan period whatever their
skew, and the latch's path into the next flop has half a period for setup.
The latch passes its data unchanged, so a chain of L flops still inverts
when L is odd. A run of one tree that ends a chain or feeds a latch never
ends on a synchronizer's first stage, a flop fed from another tree or a flop
fed from a port, because the scan output or the latch would be a second load
on that stage.

The chains of the layout of run r08_closure (release 1.0) are listed below, with the
trees each passes through from scan_in to scan_out and the flops on each
tree where there are two. A tree is named by its clock and by the converter
chain whose clock gate drives it; the generator trees hold the clock
generator's flops behind the clk_dac and clk_half root multiplexers, and the
clk_qtr root tree the clk_qtr flops outside the converter chains. Chains
are numbered by their scan ports.

=====  ======  =========================================================
Chain  Flops   Trees from scan_in to scan_out
=====  ======  =========================================================
0      678     clk_dac chain 1
1      678     clk_dac chain 1
2      678     clk_dac chain 0
3      678     clk_dac chain 1 (591), clk_dac chain 0 (87)
4      678     clk_half chain 1 (506), clk_dac chain 1 (172)
5      678     clk_dac chain 0
6      679     clk_half chain 0 (668), clk_dac generator (11)
7      678     clk_dac chain 0 (676), clk_half generator (2)
8      678     clk_qtr root (401), clk_half chain 0 (277)
9      678     clk_qtr chain 1
10     678     clk_qtr chain 1 (239), clk_half chain 1 (439)
11     677     clk_qtr chain 0
12     678     clk_qtr chain 0 (459), clk_qtr chain 1 (219)
13     678     clk_mac (404), clk_qtr root (274)
14     678     clk_qtr root
15     678     clk_mac
=====  ======  =========================================================

The eight lockup latches are given below at their places after scan
stitching. The flow writes both tables to its reports scan_chains.rpt and
scan_lockups.rpt.

==================  =============================  =============================  ================
Latch               From                           To                             At (um)
==================  =============================  =============================  ================
scan_lockup_3_0     chain 1 clk_dac gate           chain 0 clk_dac gate           (142.7, 83.9)
scan_lockup_4_0     chain 1 clk_half gate          chain 1 clk_dac gate           (154.5, 3.8)
scan_lockup_6_0     chain 0 clk_half gate          clk_dac multiplexer            (87.7, 78.9)
scan_lockup_7_0     chain 0 clk_dac gate           clk_half multiplexer           (138.2, 44.6)
scan_lockup_8_0     clk_qtr multiplexer            chain 0 clk_half gate          (11.4, 98.4)
scan_lockup_10_0    chain 1 clk_qtr gate           chain 1 clk_half gate          (60.5, 4.7)
scan_lockup_12_0    chain 0 clk_qtr gate           chain 1 clk_qtr gate           (77.1, 50.0)
scan_lockup_13_0    clk_mac multiplexer            clk_qtr multiplexer            (9.8, 41.2)
==================  =============================  =============================  ================

The chains before and after the change are compared below. A scan load
takes as many shifts as the longest chain has flops, 6.79 us at the 100 MHz
scan clock.

==============================  ==============  ==============
Figure                          One tree each   Balanced
==============================  ==============  ==============
Chain lengths                   2 to 1,060      677 to 679
Shifts for one scan load        1,060           679
Lockup latches                  0               8
Shift simulation                1,316 shifts    935 shifts
Shift setup at SS, sign-off     5,719.7 ps      4,399.1 ps
Shift hold at FF, sign-off      13.6 ps         11.3 ps
==============================  ==============  ==============

The shift setup slack falls by the half period that the latch paths lose,
and its worst path now runs from a latch to the next flop. The sign-off
figures are those of runs r06_port_buffers and r08_closure. The worst
shift hold path is the same path as in the functional mode, into a replay
bank's address input; every path into a latch stays inside one tree.
Release 1.1's layout has 16 chains of 677 to 679 flops with eight lockup
latches at other crossings, and a shift setup of 4,460.1 ps at SS and shift
hold of 4.1 ps at FF (run r10_area_recovery).

Release 1.2's layout, on the new outline, also has 16 chains of 677 to 679
flops and eight lockup latches, listed below at their places after scan
stitching; its chains are listed with their trees in the integration notes
(Chitral-ULSW integration notes, section 8.2), as the floorplan check prints
them. Its shift figures are in run r12_derivative.

==================  =============================  =============================  ================
Latch               From                           To                             At (um)
==================  =============================  =============================  ================
scan_lockup_1_0     chain 1 clk_dac gate           chain 1 clk_half gate          (188.5, 13.9)
scan_lockup_4_0     chain 1 clk_half gate          chain 1 clk_qtr gate           (44.9, 52.3)
scan_lockup_8_0     chain 0 clk_dac gate           chain 0 clk_qtr gate           (68.7, 140.3)
scan_lockup_9_0     chain 0 clk_half gate          clk_half multiplexer           (69.1, 130.7)
scan_lockup_10_0    chain 0 clk_qtr gate           clk_dac multiplexer            (69.0, 44.9)
scan_lockup_11_0    chain 1 clk_qtr gate           chain 0 clk_dac gate           (127.1, 55.1)
scan_lockup_14_0    clk_mac multiplexer            clk_qtr multiplexer            (28.3, 50.4)
scan_lockup_15_0    clk_qtr multiplexer            chain 0 clk_half gate          (25.0, 95.9)
==================  =============================  =============================  ================

8 Spare cells
=============

The block carries tied spare cells for changes made in the metal layers
alone. They are added at the end of global placement by flow/spare_cells.tcl,
which flow/global_place.tcl sources before it writes its database. Each
cluster is put down as one row of cells with status PLACED, and the detailed
placement after scan stitching legalizes it with every other cell.

8.1 Count and contents
----------------------

The count is 1% (SPARE_SHARE) of the logic cells in the database at that
point, taps, fill and macros aside, rounded to whole clusters. A cluster
holds the ten cells of SPARE_MASTERS and one tie cell, all RVT, since the
spares stand idle for the life of the block and RVT leaks least. Its
contents are listed below.

===========  ======  ==========================================================
Cell         Count   Use
===========  ======  ==========================================================
INVx2        2       inversion, and the complement select of the multiplexer
BUFx2        1       buffering or a short delay
NAND2x1      2       two-input logic
NOR2x1       1       two-input logic
AOI21x1      1       and-or terms, inverted
OAI21x1      1       or-and terms, inverted
AO22x1       1       two-input multiplexer with one of the inverters, since the
                     kit has no multiplexer cell
DFFHQNx1     1       plain flop, which the scan stitch does not take
TIELOx1      1       holds every input of the cluster low
===========  ======  ==========================================================

A cluster is 4.266 um wide and covers 1.152 um2. Its 21 inputs share the
tie cell, under the fanout limit of 24 in the constraints. The netlists of
release 1.4 and of release 1.6 give the figures below (the global placement
logs of runs r16_new_base and r21_grade). The grade's netlist has more
logic cells, so the same rule gives it one more grid cluster.

============================================  ==============  ==============
Quantity                                      Release 1.4     Release 1.6
============================================  ==============  ==============
Logic cells at the end of global placement    49,800          51,223
Spares asked for                              498             512
Clusters                                      50, 42 on grid  51, 43 on grid
Spare cells                                   500, 50 ties    510, 51 ties
Area                                          57.6 um2        58.8 um2
============================================  ==============  ==============

8.2 Placement
-------------

Most clusters stand on a square grid over the core. A grid point is used
where a row passes under it, and the cluster is centred on the point within
that row. The rows stop at the macro halos and the notch, so every cluster
lies in free core. With G clusters for the grid and A_rows the area of all
rows, the pitch starts from

.. math::

   p = \sqrt{A_{rows} / G}

and shrinks by 2% until the rows hold at least G points. Points beyond G are
dropped nearest the unit clusters first. For 42 clusters the pitch comes
to 19.61 um, at which 45 points fall on rows and three are dropped.

No cluster stands within SPARE_ROOT_CLEARANCE (20 um) of a clock root gate
or multiplexer. The thirteen root cells stand together at the notch's inner
corner, where the trees start. A cluster among them in the first layout
with spares took the room of the first tree buffers, and the clk_dac tree
came out two levels deeper, with its insertion at 339.4 ps at SS against
the 350 ps limit; with the clearance it is 323.8 ps.

Two more clusters (SPARE_UNIT_CLUSTERS) go to each of the status,
configuration, parser and cutover units (SPARE_UNITS). These units hold
the control logic and the registers that software reads and writes, where
late changes are most likely, and release 1.3's OVERFLOW change touched two
of them. Only registers keep their unit's name through synthesis, so a unit
is found by its registers. The status unit's link FIFO and synchronizer are
sub-units and are left out, since the FIFO stands at the west edge, away
from the status registers. A unit's registers are cut across their longer
side into two equal groups, and a cluster goes to the free place nearest each
group's centre. The unit clusters of release 1.4 are given below.

==================  ======================================
Unit                Cluster places (um)
==================  ======================================
u_status            (24.4, 67.6), (31.2, 67.6)
u_config            (45.5, 70.3), (45.6, 76.0)
u_ingest.u_parser   (29.7, 78.4), (27.7, 90.9)
u_cutover           (35.5, 81.7), (48.6, 74.1)
==================  ======================================

The four units lie together between the bank rows, west of the sequence
maps. Nine clusters stand in the 36 by 35 um area that holds them, against
three from the grid alone.

8.3 Connections and protection
------------------------------

Every input of a cluster is tied low by its own TIELOx1 (spare_<c>_tie, net
spare_<c>_low), and every output is left without a net. The flop's D and
clock pins are tied low too, so it belongs to no clock tree, and its
DFFHQN master is not an SDFH one, so the scan stitch leaves it off the
chains. The timer lists the 50 spare clock pins as unclocked registers.
The sign-off accepts a constant clock pin, and the flow's design check
passes a register clock pin that a tie cell drives.

The tie cells and the logic spares are held by set_dont_touch, so that
repair and sizing leave them alone. Repair reports the 50 tie nets as
constant outputs with too many loads and leaves them whole. The flops are
not held. ODB refuses to disconnect a pin of a held cell (ODB-0370), which
the tree builder does to every flop that it clocks, so a spare flop that a
change puts on a clock must be free of dont_touch. For the same reason a
change clears the dont_touch of every logic spare that it rewires.

Cells are named spare_<c>_<cell>_<n>, where c is the cluster and n counts
the cells of one kind in it (spare_12_NAND2x1_1, for example). Clusters 0
to 41 are the grid's, numbered by rows from the south-west, and 42 to 49
the units', in the order of the table above.

8.4 Table of spare cells
------------------------

The table doc/spare_cells.csv lists every spare and tie cell with its
master and the lower left corner of its place in um. make spare-table
writes it from the final DEF by scripts/spare_table.py, whose header line
names the DEF and its hash. The script fails on a DEF without spare cells
or with one unplaced. The table is written again whenever the final layout
changes.

After a change that uses spare cells, SPARE_ROLES names a CSV with the
header spare,role that gives each used cell its new role. The table then
has a fifth column, role, which reads spare for an unused cell and tie for
a tie cell that the file does not name. The script fails on a role for a
cell that the DEF does not have (make spare-table-bad). SPARE_LEFT names a
second CSV that counts the unused spares by master, in one row for the
grid clusters together, one row for each unit cluster and a total. The
unit clusters are the last SPARE_UNIT_CLUSTERS times four, in the order of
SPARE_UNITS. Tie cells are not counted.

8.5 REVISION in spare cells
---------------------------

From release 1.6 REVISION stands in the RTL, each bit a tie cell of its own
that synthesis and the flow hold, and the spare cells of release 1.6's
layout are all unused. The rest of this section describes release 1.5's
ECO, whose files are at its commit edab3fd.

Release 1.5 builds the REVISION register (Chitral-ULSW interface, section
4.2) from the spare cells of release 1.4's routed layout, by a change in the
metal and via layers alone. scripts/spare_eco.py maps the change, given the
change list eco/revision_changes.txt, and the flow's ECO tools rewire and
route it (make revision-final). No cell is added, removed, moved or resized.

Each bit of the read-back word is found in the layout by simulation: the
net that shows CH0_FREQ and CH1_FREQ at their addresses and reads 0 at
unknown ones. Its gate (an OR4, OR5, AND4 or AOI211 of the read-back
multiplexer) keeps its output net, which runs on M6 and M7. The change
enters through one of the gate's inputs that is a term of its output,
chosen from the gate's Liberty function, so that the bit becomes
old or (select and tie). Per bit this takes one of three templates, an AO22
alone or an AOI21 or OAI21 with an inverter, in the cluster that adds the
least wire, and a spare buffer where the term's driver is weak and far.
A NAND2 or NOR2 with both inputs on one net serves as an inverter. One
cluster decodes address 0x25 from the cube net of addresses 0x20 to 0x2F
and four address bit nets, and its buffer drives the select to the bit
clusters, each of which has its own complement and select.

Every bit's tie input is on its cluster's low net (the TIELOx1) or on the
cluster's high net, driven by a spare NOR2 (an INVx2 in the decode
cluster) whose inputs stay on the low net. A later value moves tie pins between these two nets and changes
nothing else, so it needs no further cell. The tie table of the layout
(build/chitral_ulsw_revision/spare_ties.csv, written by the mapping) gives
each bit's spare, pin, the level that sets the bit and both nets, and
scripts/spare_retie.py writes the patch of a new value from it. make
revision-trial moves the pins for 0x0106 on a copy and judges the result:
two pins moved, two nets routed again on M2 and M3, and the sign-off's
frozen and equivalence checks passed (run r18_trial, run record
r18_revision, section 5). The change uses the spares below (run
r18_revision).

===============================  =====  =======================================
Use                              Cells  Masters
===============================  =====  =======================================
select decode and driver         5      NAND2x1 2, NOR2x1, AOI21x1, BUFx2
select complement and select     11     INVx2
high tie                         6      NOR2x1 5, INVx2 (in the decode
                                        cluster, whose NOR2 decodes)
bit gates                        26     AO22x1 6, AOI21x1 5, OAI21x1 5,
                                        NAND2x1 10
repeaters of weak terms          4      BUFx2
total                            52     in clusters 43 to 46, 48 and 49
===============================  =====  =======================================

Clusters 42 and 47 and the 42 grid clusters are untouched, and the used
clusters keep their flops. The table of spare cells of the revision's layout
(doc/revision_spare_cells.csv, by make revision-spare-table) gives each used
cell its role, and doc/revision_spares_left.csv counts what is left by
master and by cluster. A new base layout built from the patched RTL would
fold the constant in synthesis and leave no bit gates, so the register is
metal-programmable on this layout and on the metal-only changes that follow
it.

9 Figures
=========

Each run's figures are recorded in the run table under runs/. The pictures
below show release 1.6's routed layout (run r21_grade, rebuilt byte for
byte by run r22_release) and its placed cells with the spare cells in red
and the memory clock gates in green, both drawn by ``make layout-picture``.

.. image:: layout.png
   :width: 320
   :alt: routed layout of release 1.6

.. image:: layout_marked.png
   :width: 320
   :alt: placed cells of release 1.6 with the spare cells in red and the memory clock gates in green

10 Four-bank derivative
=======================

The four-bank derivative holds the replay buffer in four fakeram_256x128
banks (16.72 by 84.0 um) with the two sequence maps (Chitral-ULSW block
plan, section 11). Its settings are in flow/settings_4bank.mk and it is
built with ``make LAYOUT=chitral_ulsw_4bank`` in build/chitral_ulsw_4bank/,
by the same stage scripts as release 1.6. The banks have the macro area of
release 1.6's eight, 5,793.5 um2 with the maps.

10.1 Outline
------------

The outline is sized by the rule of section 1 from the derivative's
synthesized netlist, with the notch at 35% of the width and 40% of the
height and release 1.4's pin order and faces. The rule's figures are given
below, and the settings hold its answer.

=================================  ======================
Quantity                           Value
=================================  ======================
Standard cells after synthesis     7,281.5 um2
Growth of the scan flops           855.7 um2
Taps and end caps                  163.4 um2 estimated, 105.2 um2 placed
Macros                             5,793.5 um2
Core of the L                      26,033.5 um2
Starting utilization (rule)        54.14%
Starting utilization (check)       54.15%
Die                                216.270 by 144.180 um
Die area of the rectangle          31,181.8 um2
Notch                              75.708 by 57.780 um
Notch inner corner                 (140.562, 86.400) um
=================================  ======================

The neighbouring heights of the row-pair grid give 54.49% at 143.64 um and
53.70% at 144.72 um. The die is one site narrower than release 1.0's and
3.1% larger in area than release 1.6's, whose core the derivative's
netlist would fill to 55.80%. The floorplan check rejects the derivative
drawn on that outline.

10.2 Bank row
-------------

Two rows of 84 um banks and a band between them would be taller than the
die, so the four banks stand in one row against the south core edge. The
row is two back-to-back pairs, R0 beside MY, as in release 1.6, so every
pin face looks onto the west strip, the channel between the pairs or the
band east of the banks. The band above the row, 58.0 um high from the
banks' top edge to the core's, holds the parser, the configuration, the
cutover controller and the maps. Each bank's clock pin lies at the top of
its pin face, next to that band.

Each pin face carries 267 signal pins on M4 at a pitch of 0.288 um, one
in six M4 tracks, so the horizontal tracks across a channel hold every pin.
The channel between the pairs has two faces and 534 pins. It opens only to
the north, since the row stands on the core's edge, and at worst every one
of its nets leaves through that end on the vertical layers. M3 is left to
the cells in the channel. The vertical tracks that remain are given below,
with the supply straps taken out and the flow's routing adjustment of 0.25
applied.

=======  =========  ==============  ===========  ============  ==================
Layer    Pitch      Tracks per um   Straps       After straps  After adjustment
=======  =========  ==============  ===========  ============  ==================
M5       0.048 um   20.8            5.8%         19.6          14.7
M7       0.064 um   15.6            13.0%        13.6          10.2
Total                                                          24.9
=======  =========  ==============  ===========  ============  ==================

The straps' share is each pair's width and spacing over its pitch. At 25
tracks per um the channel needs 534 / 25 = 21.36 um, above the 18 um that
rows of 14 um beside two 2 um halos need, and is set to 21.6 um
(BANK_CHANNEL), which the site grid makes 21.586 um between the banks.
The west strip has one face, whose 267 pins need 10.7 um, so the taps'
18 um bind there and the strip keeps release 1.6's 19.0 um for the link
FIFOs and the parser. Release 1.6's faces have 139 pins, whose channel
needs 11.1 um, so the taps bound both of its widths. The floorplan check
holds every channel and strip to the larger of 18 um and its pins over
25 tracks per um. Above the banks, whose obstructions stop at M4, the
write data and the fill path can cross on M5 to M7.

East of the banks the core is 32.0 um wide up to the notch and 106.6 um up
to the core's east edge, south of the notch. The test and reset pins stand
on the south edge east of the banks, as in release 1.6.

10.3 Sequence maps
------------------

The maps stand in the band above the row, in line with the channel, 4 um
above and below the band's middle, map 0 above for chain 0 and map 1 below
for chain 1. Both are placed R0, with their pins toward the west strip,
where the parser writes them.

10.4 Memory clock gates
-----------------------

The clock tree stage puts each memory's clock gate, sized to ICGx5 in LVT,
just outside the halo at the height of the memory's clock pin, on the side
of its pin face. The gates of the two banks that face the channel stand
side by side in the channel's north end. The positions of the derivative's
macros and gates (lower left corners, in um) are given below.

==========================  ============  =========================================
Macros and gates            Placement     Lower left corners
==========================  ============  =========================================
Banks 0 to 3                R0 MY R0 MY   (20.088, 1.104), (36.808, 1.104),
                                          (75.114, 1.104), (91.834, 1.104)
Map 0, map 1                R0            (57.024, 118.032), (57.024, 104.256)
Bank gates 0 to 3           MX            (16.578, 84.510), (55.674, 84.510),
                                          (71.766, 84.510), (110.700, 84.510)
Map gates 0, 1              R0, MX        (53.676, 123.660), (53.676, 109.890)
==========================  ============  =========================================

10.5 Write data trees
---------------------

Each of the 128 write data bits is one net into all four banks, whose pins
stand on three columns: the west strip, both faces of the channel and the
east band. Detailed placement puts one BUFx6f at the centre of the four
pins, in the channel, and no trunk, since the banks form one row. The
derivative's placement has 128 such buffers, against 192 in release 1.6.
