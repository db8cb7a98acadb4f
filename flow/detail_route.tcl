# ---------------------------------------------------------------------------
# detail_route.tcl : detailed routing and fill
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl
set_routing_layers -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS)/10_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Every row is filled, the signoff's layout deck wants no gap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS)/10_antennas.rpt

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
