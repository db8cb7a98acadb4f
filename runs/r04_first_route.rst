.. ---------------------------------------------------------------------------
.. r04_first_route.rst : first routed layout and whole sign-off
.. ---------------------------------------------------------------------------

==================
r04 first route
==================

1 Run
=====

The run took the FD_TAPS = 4 netlist of r03_fd_taps_4 through the new stages
after detailed placement, at commit d17199f and 8 threads: clock trees,
repair after the tree at SS and FF in both modes, global routing, detailed
routing with fill, the routed ECO stage, the final database and the GDS. The
whole flow from synthesis to GDS took about six minutes. The sign-off command
then ran on the result in full, in 20 minutes.

2 Clock tree
============

Three trees were tried on the placed database before routing. The figures
below are the tree builder's own, at SS with placement estimates.

==========================================  =========  =========  ============
Tree                                        clk_dac    clk_mac    clk_qtr skew
                                            latency    latency    with RAMs
==========================================  =========  =========  ============
Roots free, RAM pins hung after the tree    275-281    143-144    100 ps
Roots and multiplexers held, no copies      314-324    279-284    98 ps
Roots held, RAMs left to the tree builder   291-302    143-145    51 ps
==========================================  =========  =========  ============

The first try let the tree builder resize the three root gates into three
different cells, which breaks their matching, so the roots were set to one
cell and held from then on. Holding the test multiplexers as well stopped the
builder from copying them and added a buffer level to every clock, 40 ps on
clk_dac and 136 ps on clk_mac, so the multiplexers were freed again. Hanging
the memory clock pins on the register tree by hand left them 50 to 90 ps off
the registers in either direction, depending on the level chosen, while the
tree builder, given the pins, clocked each memory from a leaf buffer of its
own within the registers' window. The third tree was kept. The clock tree
stage now fails if a memory shares its leaf.

3 Routing
=========

The first detailed route left 292 markers. 190 were pins off the routing
tracks, because the pin placement snapped to the track pitch without the
tracks' offset. The other 102 lay between the pins on the notch faces and the
notch, which the router treats as an obstruction. With the pins on their
tracks and stood back from the notch, first by the end-of-line spacing of
0.048 um (51 markers left, all wide-metal spacing) and then by 0.096 um, the
route closed with no marker in 13 seconds.

4 Sign-off
==========

The sign-off run failed three checks of 29 and passed the rest, slack
included (setup +39.0 ps at SS, hold +13.9 ps at FF).

* electrical: 54 input ports drove logic with no buffer.
* crossings: the project listed no crossings yet, and one scan chain ended on
  the first stage of a status FIFO pointer synchronizer, behind a buffer that
  the stitching's check did not look through.
* record: runs/signoff.csv did not exist yet.

The flow's own two-corner timing after the ECO read -9.5 ps of hold at FF,
where the sign-off's one-corner run read +13.9 ps. The difference is the
placer timer's mixing of the corners on divided clocks, which the README of
tools/ notes.

5 Decisions
===========

* Inputs get port buffers in the detailed placement stage.
* The scan stitching recognizes synchronizer stages by name.
* The crossings are listed in the sign-off configuration.
