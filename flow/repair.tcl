# ---------------------------------------------------------------------------
# repair.tcl : setup and hold repair behind the clock tree
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
estimate_parasitics -placement
source flow/scenes.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Sample outputs
# ---------------------------------------------------------------------------

# The tx registers and port buffers stay where the placement put them, beside
# their pins, since the PHY times the bus at its own pins.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set held {}
foreach bterm [$block getBTerms] {
  if {![string match tx* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    lappend held $inst
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in the functional mode,
# where the repair would leave their fanout unbuffered.
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing behind the tree
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORTS)/8_repair.rpt
set summary [open $report w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary [format "%-11s setup %8.1f  hold %8.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $summary
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS)/8_repair_worst.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS)/8_repair_worst.rpt

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
