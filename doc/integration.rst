================================
Chitral-ULSW integration notes
================================

Chitral-ULSW is delivered as one flat hard block, ``chitral_ulsw``, for the
modem's top level. These notes give what chip integration needs beyond the
interface document (Chitral-ULSW interface and behaviour), which specifies
the ports, packets, registers and behaviour.

1 Outline and pins
==================

The block is an L. Its northeast corner, 35% of the width by 40% of the
height of the bounding rectangle, is left free for the converter PHY, and
holds no cell, wire or supply strap of the block. The outline is derived
from the netlist for 54% starting utilization, and its figures are kept in
the floorplan document (Chitral-ULSW floorplan, section 1).

The pin groups and their edges are listed below.

=======================================  ==========================================
Pins                                     Edge
=======================================  ==========================================
ing_*, sts_*, frm_strobe, clk_mac        west edge
tx0_data, tx0_valid                      inner west face of the PHY notch
tx1_data, tx1_valid                      inner south face of the PHY notch
clk_dac                                  inner corner of the PHY notch
rst_dac_n, rst_mac_n, scan_*, test_mode  south edge, east of the south bank row
VDD, VSS                                 straps on M8 and M9 over the whole L
=======================================  ==========================================

Signals use M1 to M7 inside the block. The top level may route over the block
on M8 and M9 only where it does not touch the block's supply straps.

2 Clocks and timing at the ports
================================

clk_dac comes from the PHY's PLL and enters at the notch's inner corner,
where the block derives clk_half and clk_qtr by matched clock gates. clk_mac
is asynchronous to clk_dac. scan_clk is used only in the shift mode, with
test_mode held at 1.

The port budgets are given below. The link ports are timed against clk_mac
at the mean arrival of the block's clock tree. The tx ports are timed at the
PHY's own pins against clk_dac at those pins, so the block's clk_dac
insertion delay is part of its output budget.

====================  ==========  =========================================
Ports                 Clock       Budget outside the block
====================  ==========  =========================================
ing_*, frm_strobe     clk_mac     input delay 900 ps max, 100 ps min
ing_ready, sts_*      clk_mac     output delay 900 ps max, 100 ps min
tx0_*, tx1_*          clk_dac     PHY setup 355 ps, hold 30 ps at its pins
scan_in, scan_en      scan_clk    input delay 3.0 ns max, 0.5 ns min
scan_out              scan_clk    output delay 3.0 ns max, 0.5 ns min
====================  ==========  =========================================

The constraints are constraints/func.sdc for the functional mode and
constraints/shift.sdc for scan shift, each with a written reason above every
exception. Both assume a BUFx4 driver and a 4 fF load on every port.

3 Resets
========

rst_dac_n and rst_mac_n are asynchronous, active low and independent. They
may be asserted at any time. The block synchronizes each on release, and
the converter side needs clk_dac running while rst_dac_n is low so that its
synchronous resets act. After rst_dac_n rises, the block is ready for its
first packet word within 64 clk_dac cycles, and ing_ready says when.

4 Power
=======

The block has one supply, VDD at 0.7 V typical, and ground VSS. Its supply
pins are the M8 and M9 straps. The static IR drop inside the block is held
within 3% of the supply. The top level's own drop adds to the block's, so
the budget between the levels must be shared out when the top level is
analysed.

5 Test
======

Full scan runs in 16 chains from scan_in[15:0] to scan_out[15:0], clocked by
scan_clk with test_mode at 1 and scan_en at 1 for shifting. The reset
synchronizers and the clk_dac gate's enable register are not in the chains.
ASAP7's scan flop has an inverting output, so a chain may invert the pattern
that it shifts.
