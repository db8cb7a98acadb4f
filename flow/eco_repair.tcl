# ---------------------------------------------------------------------------
# eco_repair.tcl : timing of the ECO's routed database, one corner
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl
source flow/eco_hold.tcl

set block [ord::get_db_block]

source flow/routed_repair.tcl

# ---------------------------------------------------------------------------
# Repair of the new logic
# ---------------------------------------------------------------------------

# Start cells stay where they are and as they are, and only nets that reach
# a cell of the ECO may be buffered.
if {$repair} {
  set start [dict create]
  foreach name [split [string trim [read [open $::env(ECO_START_CELLS)]]] "\n"] {
    dict set start $name 1
  }
  set free_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set free_nets [[$iterm getNet] getName] 1 }
    }
  }

  remove_fillers
  global_route -start_incremental
  hold_start_cells $start $free_nets

  if {$corner eq "slow"} {
    repair_design_rules
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}[setup_repair_options]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
  detailed_placement
  check_placement -verbose

  release_start_cells
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/$::env(STAGE_NAME)_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_repair_report $before $repair
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
