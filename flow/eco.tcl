# ---------------------------------------------------------------------------
# eco.tcl : last timing repairs on the routed database
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl
set_routing_layers -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------

set scenes {func_slow func_fast shift_slow shift_fast}
set before [slack_table]
puts $before

set missed 0
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} { set missed 1 }
}

# ---------------------------------------------------------------------------
# Repair and reroute
# ---------------------------------------------------------------------------

# Only the nets whose pins changed are routed again; the rest keep their wires.
if {$missed} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/11_eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

set report [open $::env(REPORTS)/11_eco.rpt w]
puts $report "Before\n$before"
if {$missed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts $report "After\n[slack_table]"
} else {
  puts $report "No scene misses; the routed database is kept as it is."
}
close $report

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
