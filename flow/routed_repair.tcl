# ---------------------------------------------------------------------------
# routed_repair.tcl : slack test and report of the routed repairs
# ---------------------------------------------------------------------------

set_routing_layers -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
time_extracted $::env(STAGE_ODB).spef

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------

set misses [design_rule_misses]
set before "[slack_table]\ndesign rule misses $misses"
puts $before

# Hold is repaired up to the flow's margin, not only where it misses, since
# sign-off reads the fast corner a few picoseconds apart from the flow. The
# hold repair keeps setup slack, so it stops where setup does not allow more.
set hold_short 0
foreach scene $scenes {
  if {[worst_slack -min -scene $scene] < $::env(HOLD_MARGIN)} { set hold_short 1 }
}
set repair [expr {[timing_missed] || $misses > 0 || $hold_short}]

# ---------------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------------

proc write_repair_report {before repaired} {
  set report [open $::env(REPORTS)/$::env(STAGE_NAME).rpt w]
  puts $report "Before\n$before"
  if {$repaired} {
    time_extracted $::env(STAGE_ODB).spef
    puts $report "After\n[slack_table]\ndesign rule misses [design_rule_misses]"
  } else {
    puts $report "No scene of the $::corner corner misses or holds less than the margin; the routed database is kept as it is."
  }
  close $report
}
