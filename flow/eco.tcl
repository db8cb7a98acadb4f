# ---------------------------------------------------------------------------
# eco.tcl : last timing repairs on the routed database
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl
source flow/routed_repair.tcl

# ---------------------------------------------------------------------------
# Repair and reroute
# ---------------------------------------------------------------------------

# Only the nets whose pins changed are routed again; the rest keep their wires.
if {$repair} {
  remove_fillers
  global_route -start_incremental
  if {$corner eq "slow"} {
    repair_design_rules
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}[setup_repair_options]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/$::env(STAGE_NAME)_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# ---------------------------------------------------------------------------
# Leakage on the slack left
# ---------------------------------------------------------------------------

# At the slow corner, an SLVT cell whose output keeps LEAKAGE_SLACK of setup
# slack takes the LVT cell of the same footprint, which needs no new wires,
# and is put back if its output then holds less. The fast session after it
# sees only slower cells, which add hold slack.
proc leakage_swaps {kept} {
  set swapped 0
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set master [get_property $cell ref_name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} continue
    set before [get_property $outputs slack_max]
    if {![string is double -strict $before] || $before < $kept} continue
    replace_cell $cell [regsub {_SL$} $master _L]
    if {[get_property $outputs slack_max] < $kept} {
      replace_cell $cell $master
    } else {
      incr swapped
    }
  }
  return $swapped
}

if {$corner eq "slow"} {
  puts "leakage: [leakage_swaps $::env(LEAKAGE_SLACK)] SLVT cells now LVT"
  set repair 1
}

write_repair_report $before $repair
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
