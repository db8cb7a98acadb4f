# ---------------------------------------------------------------------------
# global_route.tcl : global routing and repair on routed estimates
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Each corner's session routes the database it was given, so that its repair
# works on estimates of the present wires.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_routing_layers -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS)/$::env(STAGE_NAME)_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
if {$corner eq "slow"} {
  repair_design_rules
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}[setup_repair_options]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS)/$::env(STAGE_NAME)_congestion_final.rpt

# ---------------------------------------------------------------------------
# Timing on routed estimates
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
write_stage_report $::env(REPORTS)/$::env(STAGE_NAME).rpt $::env(REPORTS)/$::env(STAGE_NAME)_worst.rpt

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
