.. ---------------------------------------------------------------------------
.. r02_release_bound.rst : bound on the converter release crossing
.. ---------------------------------------------------------------------------

===========================================
r02 Bound on the converter release crossing
===========================================

1 Failure
=========

The first placement of the full RTL (r01) missed slow-corner setup on one
endpoint only, in clk_mac. Every other clock met, clk_dac by 80.5 ps. The
timing report at placement gave the line below.

::

   max_delay/setup group clk_mac
   u_clkgen.u_release_sync.stage_first$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 7907.74 8075.48 -167.74 (VIOLATED)

The timer also warned that clk_dac and clk_mac have no common period in
reach, so it had expanded the two clocks over many cycles to find the
closest edges.

2 Cause
=======

The clock and reset generator sends its release flag from a clk_dac register
into clk_mac through a level synchronizer. The functional constraints bounded
the FIFO and strobe crossings between clk_mac and clk_qtr, but had no bound
between clk_dac and clk_mac, so the flag was timed as a single-cycle path
between two unrelated clocks. A listing of the clock pairs with paths on the
placed design showed this pair with one endpoint.

3 Fix
=====

The functional constraints bound the crossing to one clk_mac period with
set_max_delay -ignore_clock_latency and cut its hold check, as they do for the
FIFO crossings. No logic changed.

4 Result
========

The table below gives slow-corner setup at placement, with ideal clocks,
before and after the fix.

=========  ==========  ==========
Clock      r01 (ps)    r02 (ps)
=========  ==========  ==========
clk_dac    +80.5       +30.1
clk_half   +197.7      +179.5
clk_qtr    +313.1      +309.6
clk_mac    -167.7      +455.3
=========  ==========  ==========

The clk_dac figures differ because synthesis reran with the new constraints
and placement drew anew. In r02 the worst clk_dac paths lie in the chains'
NCO sine product (u_chain1.u_nco, +30.1 ps) and Farrow filter
(u_chain0.u_farrow, +31.1 ps), and from the Farrow filter into the mixer
(u_chain1.u_farrow to u_chain1.u_mixer, +48.1 ps).

The early sign-off run on the r02 placement, with BUFx4_ASAP7_75t_R as the
driver and 4 fF as the load of every port, passed its sdc, exceptions,
constrained and tap checks in both modes. Scan shift at placement met setup
by 5,570 ps and hold by 24.8 ps with ideal clocks. The stitched netlist was
proved equal to the RTL with scan_en held at 0.

5 Not checked
=============

Hold in the functional mode, the clock tree, routing, parasitics and the fast
corner were not run at this stage. The placed design holds 70,470 standard
cells against the planned 50,000.
