# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of chitral_ulsw
# ---------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# scan_clk reaches every register through the root clock multiplexers
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: the root multiplexers select scan_clk, which bypasses the
# dividers, and the reset synchronizers hold their outputs inactive.
set_case_analysis 1 [get_ports test_mode]
# The converter clock is stopped during shift, so the root clock gates,
# whose outputs the multiplexers do not select, see no edge.
set_case_analysis 0 [get_ports clk_dac]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# 160 ps is the middle of the upper half of the cells' characterized range
# (5 to 320 ps) and 18% of the clk_dac period. Clock pins take half of that,
# and a net drives at most 24 loads, whose pins and wire stay inside the
# characterized 46 fF.
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]
set_max_fanout 24 [current_design]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they take twice the derate. A
# derivative with other memories sets memory_masters before it reads this
# file.
if {![info exists memory_masters]} {
  set memory_masters {fakeram_256x64 fakeram7_64x28}
}
set memory_cells {}
foreach master $memory_masters {
  lappend memory_cells */$master
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells $memory_cells]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells $memory_cells]

# ---------------------------------------------------------------------------
# Scan ports (scan_clk)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$tester -max 3000 $scan_inputs
set_input_delay  {*}$tester -min 500  $scan_inputs
set_output_delay {*}$tester -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 500  [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Functional ports and resets
# ---------------------------------------------------------------------------

# The functional ports carry no shift data: the tester holds the inputs
# steady and ignores the outputs. Their paths are bounded to one scan_clk
# period so that they stay timed, and their hold does not apply.
set functional_inputs  [get_ports {ing_data[*] ing_valid sts_ready frm_strobe}]
set functional_outputs [get_ports {ing_ready sts_data[*] sts_valid tx0_data[*] tx0_valid tx1_data[*] tx1_valid}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# The resets stay asynchronous pins of the reset synchronizers, whose
# outputs the test mode holds inactive. Assertion is bounded to one scan_clk
# period; hold does not apply to an asynchronous pin.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_dac_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_dac_n rst_mac_n}]
