# ---------------------------------------------------------------------------
# boundary_top.sdc : parent constraints of the boundary timing check
# ---------------------------------------------------------------------------
# Times in ps and loads in fF. The check script sets mac_early and mac_late,
# the clk_mac arrival at the hand-off's reference pin at the corner, before
# it reads this file.

# ---------------------------------------------------------------------------
# Clocks, at the block's pins
# ---------------------------------------------------------------------------

create_clock -name clk_dac -period 888.888 [get_ports clk_dac]
set_clock_uncertainty -setup 26.667 [get_clocks clk_dac]
set_clock_uncertainty -hold  10     [get_clocks clk_dac]

create_clock -name clk_mac -period 2000 [get_ports clk_mac]
set_clock_uncertainty -setup 60 [get_clocks clk_mac]
set_clock_uncertainty -hold  10 [get_clocks clk_mac]

# The views hold the block's clock tree delays, which count only on
# propagated clocks.
set_propagated_clock [all_clocks]

# Functional mode, as the views were written
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

# The views hold the block's delays without its 5% derates, so the parent
# derates the block's arcs as the block's own constraints do.
set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
set_timing_derate -late  1.05 -cell_delay [get_cells u_block]

# ---------------------------------------------------------------------------
# MAC links and frame strobe (clk_mac)
# ---------------------------------------------------------------------------

# The block's budgets of 900 ps (100 ps minimum) count from clk_mac at the
# reference pin: late for a launch and early for a capture in setup, the
# other way round in hold.
set link_inputs  [get_ports {ing_data[*] ing_valid sts_ready frm_strobe}]
set link_outputs [get_ports {ing_ready sts_data[*] sts_valid}]
set_input_delay  -clock clk_mac -max [expr {900 + $mac_late}]  $link_inputs
set_input_delay  -clock clk_mac -min [expr {100 + $mac_early}] $link_inputs
set_output_delay -clock clk_mac -max [expr {900 - $mac_early}] $link_outputs
set_output_delay -clock clk_mac -min [expr {100 - $mac_late}]  $link_outputs

# ---------------------------------------------------------------------------
# PHY sample buses (clk_dac)
# ---------------------------------------------------------------------------

set sample_outputs [get_ports {tx0_data[*] tx0_valid tx1_data[*] tx1_valid}]
set_output_delay -clock clk_dac -max 355 $sample_outputs
set_output_delay -clock clk_dac -min -30 $sample_outputs

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Inside the block the converter clocks reach clk_mac only through
# synchronizers, bounded to one clk_mac period. The views relate the
# divided clocks' registers to clk_dac, so one pair of exceptions covers
# them all.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_mac]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_dac]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_dac]
