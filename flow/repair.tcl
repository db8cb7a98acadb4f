# ---------------------------------------------------------------------------
# repair.tcl : setup and hold repair behind the clock tree
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/netlist.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Sample outputs
# ---------------------------------------------------------------------------

# The tx registers and port buffers stay where the placement put them, beside
# their pins, since the PHY times the bus at its own pins.
set held {}
foreach bterm [$block getBTerms] {
  if {[string match tx* [$bterm getName]]} {
    lappend held {*}[cells_behind [$bterm getNet]]
  }
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in the functional mode,
# where the repair would leave their fanout unbuffered. The design rules and
# setup are repaired at the slow corner only, since a repair at the fast one
# takes out the buffers that the slow corner needs.
if {$corner eq "slow"} {
  repair_design_rules
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}[setup_repair_options]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]

foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing behind the tree
# ---------------------------------------------------------------------------

estimate_parasitics -placement
write_stage_report $::env(REPORTS)/$::env(STAGE_NAME).rpt $::env(REPORTS)/$::env(STAGE_NAME)_worst.rpt

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
