# ---------------------------------------------------------------------------
# detail_place.tcl : repair, legal placement and timing at placement
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legal placement
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing at placement
# ---------------------------------------------------------------------------

# Slow corner, ideal clocks, derates and uncertainty from the constraints.
estimate_parasitics -placement
set timing $::env(REPORTS)/6_detail_place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  report_checks -path_delay max -group_path_count 1 -path_group $clock -format end >> $timing
}
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format summary \
  > $::env(REPORTS)/6_detail_place_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS)/6_detail_place_worst.rpt
report_design_area >> $timing

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
