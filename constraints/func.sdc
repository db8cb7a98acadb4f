# ---------------------------------------------------------------------------
# func.sdc : functional mode constraints of chitral_ulsw
# ---------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

# The sample clock's period and the setup uncertainty of each functional
# clock, 3% of its period, rounded up, in ps. Read alone, this file
# constrains the 1.125 GHz part; the 1.25 GHz grade's constraints
# (func_1g25.sdc) set the four values before they read it.
if {![info exists sample_period]} {
  set sample_period    888.888
  set dac_uncertainty  26.667
  set half_uncertainty 53.334
  set qtr_uncertainty  106.667
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# clk_dac, the converter sample clock
create_clock -name clk_dac -period $sample_period [get_ports clk_dac]
set_clock_uncertainty -setup $dac_uncertainty [get_clocks clk_dac]
set_clock_uncertainty -hold  10     [get_clocks clk_dac]

# clk_half and clk_qtr
# Each divided clock is generated on the output of its own root clock gate,
# which passes every second or fourth clk_dac pulse; no flip-flop lies in
# the clock path.
create_generated_clock -name clk_half -source [get_ports clk_dac] -master_clock clk_dac \
  -edges {1 2 5} [get_pins u_clkgen.u_gate_half.u_icg/GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_dac] -master_clock clk_dac \
  -edges {1 2 9} [get_pins u_clkgen.u_gate_qtr.u_icg/GCLK]
set_clock_uncertainty -setup $half_uncertainty [get_clocks clk_half]
set_clock_uncertainty -hold  10      [get_clocks clk_half]
set_clock_uncertainty -setup $qtr_uncertainty [get_clocks clk_qtr]
set_clock_uncertainty -hold  10      [get_clocks clk_qtr]

# clk_mac, the MAC fabric clock
create_clock -name clk_mac -period 2000 [get_ports clk_mac]
set_clock_uncertainty -setup 60 [get_clocks clk_mac]
set_clock_uncertainty -hold  10 [get_clocks clk_mac]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: the clock multiplexers select the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional data, and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# 160 ps is the middle of the upper half of the cells' characterized range
# (5 to 320 ps): 18% of the 1.125 GHz part's clk_dac period and 20% of the
# 1.25 GHz grade's. Clock pins take half of that, and a net drives at most
# 24 loads, whose pins and wire stay inside the characterized 46 fF.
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
# MAC links and frame strobe (clk_mac)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set mac_side [at_mean_arrival clk_mac]

set link_inputs  [get_ports {ing_data[*] ing_valid sts_ready frm_strobe}]
set link_outputs [get_ports {ing_ready sts_data[*] sts_valid}]
set_input_delay  {*}$mac_side -max 900 $link_inputs
set_input_delay  {*}$mac_side -min 100 $link_inputs
set_output_delay {*}$mac_side -max 900 $link_outputs
set_output_delay {*}$mac_side -min 100 $link_outputs

# ---------------------------------------------------------------------------
# PHY sample buses (clk_dac)
# ---------------------------------------------------------------------------

# The PHY samples at its own pins, so the budget counts from the clk_dac
# pin and includes the insertion delay; no mean arrival is taken.
set sample_outputs [get_ports {tx0_data[*] tx0_valid tx1_data[*] tx1_valid}]
set_output_delay -clock clk_dac -max 355 $sample_outputs
set_output_delay -clock clk_dac -min -30 $sample_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# In functional mode scan_en = 0 deselects the scan inputs, and the scan
# outputs show the last flop of each chain, which nothing outside reads.
# Both are bounded to one clk_dac period so that they stay timed; their hold
# does not apply.
set_max_delay $sample_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $sample_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Asynchronous crossings and resets
# ---------------------------------------------------------------------------

# FIFO pointers, FIFO words and the strobe toggle cross between clk_mac and
# clk_qtr through synchronizers. Each path is bounded to one clk_mac period,
# so a Gray pointer settles before the next one is launched; hold does not
# apply across unrelated clocks.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_qtr]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_qtr]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks clk_mac]

# The converter release flag crosses from clk_dac into clk_mac through a
# level synchronizer. It is bounded to one clk_mac period like the FIFO
# crossings; hold does not apply across unrelated clocks.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_mac]

# Each reset pin reaches only the asynchronous clears of its synchronizers,
# and rst_dac_n also the set of the clk_dac root gate's enable. A cleared
# synchronizer acts inside a cycle only on the side that its own reset holds;
# the converter reset reaches clk_mac through two more flops, on clk_mac
# edges. Assertion is bounded to one clk_dac period, so both stages of each
# synchronizer clear in the same cycle; release is synchronized, so hold does
# not apply.
set_max_delay $sample_period -ignore_clock_latency -from [get_ports {rst_dac_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_dac_n rst_mac_n}]
