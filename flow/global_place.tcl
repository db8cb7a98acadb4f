# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The scan enable's tree is planned by place after this stage, so the
# placer's own repair leaves its net alone.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE) -random_seed $::env(PLACE_SEED)
source flow/pin_cells.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/spare_cells.tcl

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
