.. ---------------------------------------------------------------------------
.. floorplan.rst : outline, channels, pins and power grid of chitral_ulsw
.. ---------------------------------------------------------------------------

=========
Floorplan
=========

1 Outline
=========

The block is an L cut from a rectangle of aspect 1.5 to 1. The northeast
corner, 35% of the width by 40% of the height, belongs to the converter PHY
and holds no rows, cells, wires or supply straps. The die is drawn as the L
itself, a six-point polygon, and the rows follow the core polygon, which lies
1.08 um inside the die (four rows, twenty sites).

The outline is sized in the floorplan script from the synthesized netlist, so
that standard cells after scan insertion, taps and macros fill 54% of the
core of the L. With H the die height, W = 1.5 H, a core margin m and the
notch n_x W by n_y H, the core area of the L is

.. math::

   A_{core} = (W - 2m)(H - 2m) - n_x W \, n_y H

and the script finds the height at which

.. math::

   A_{core} = \frac{A_{cells} + A_{scan} + A_{taps} + A_{macros}}{0.54}

where A_scan is the growth of every DFFHQN flop into its SDFH twin, and
A_taps counts two end caps and one tap per 25 um on every row. The height is
then rounded up to two rows (0.54 um), the width to a site (0.054 um), and the
notch corner to the nearest row pair and site. The script prints the result
in its log on the lines that begin with ``Outline:``.

The figures of the first synthesized netlist of the full RTL are given below.
They follow the netlist, so every new synthesis moves them a little.

=================================  ======================
Quantity                           Value
=================================  ======================
Standard cells after synthesis     8,974.0 um2
Growth of the scan flops           974.2 um2
Taps and end caps                  3,902 cells, 113.8 um2
Macros                             5,793.5 um2
Core of the L                      29,499.0 um2
Starting utilization               53.8%
Die                                230.040 by 153.360 um
Notch                              80.514 by 61.560 um
Notch inner corner                 (149.526, 91.800) um
=================================  ======================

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

The scan inputs and outputs alternate bit by bit, so that each chain starts
and ends near its own pair of pins.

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
only.

5 Taps
======

Taps and end caps are placed on every row by the floorplan script at a
distance of 25 um, under the 30 um that the kit's rule allows, with the 2 um
macro halos cut out of the rows. No row beside a macro is shorter than 14 um.

6 Clock trees
=============

The trees are built on the placed database, with clock wires estimated on
M5. The three root gates of clk_dac, clk_half and clk_qtr take one cell,
ICGx5p33DC in LVT, and the six chain root gates take ICGx3 in LVT. All nine
are held from sizing, so that the divided clocks track clk_dac at every
corner. The tree builder may copy the test clock multiplexers, which keeps
clk_mac's tree one level shallower. Buffers are LVT BUFx4, BUFx8 and BUFx12,
with a sink slew aim of 50 ps at SS, clusters of up to 24 sinks within 40 um
and a skew limit of 40 ps for the builder. The memories stay on the clock
nets, and the builder clocks each from a leaf buffer of its own; the stage
fails if a memory shares its leaf. The figures of the final trees are in the
record r06_port_buffers under runs/.

7 Figures
=========

Each run's figures are recorded in the run table under runs/.
