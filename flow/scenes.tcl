# ---------------------------------------------------------------------------
# scenes.tcl : both modes at the session's corner
# ---------------------------------------------------------------------------

set_mode func
set_mode shift
set scenes {}
foreach mode {func shift} {
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs
  lappend scenes ${mode}_$corner
}

source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# ---------------------------------------------------------------------------
# Stage reports
# ---------------------------------------------------------------------------

# Extraction feeds the timer only through a SPEF file. The router's own
# extractor gave 11.6% more net capacitance than the sign-off's on release
# 1.4's layout with the same rules, so OpenROAD extracts the layout's DEF as
# the sign-off does.
proc time_extracted {spef {def ""}} {
  if {$def eq ""} {
    set def $spef.def
    write_def $def
  }
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -threads $::env(THREADS) -no_splash -exit flow/extract.tcl >& $spef.log
  read_spef $spef
}

# Hold repair options
# The make include may name a hook of the router's own options. OpenROAD's
# hold repair mends the ends under the margin and no others.
proc hold_repair_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc slack_table {} {
  set lines {}
  foreach scene $::scenes {
    lappend lines [format "%-13s setup %8.1f  hold %8.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  join $lines "\n"
}

# test_mode is held by case analysis in both modes, so the timer gives its
# nets no transition, while the sign-off judges them too. Their design rules
# are counted and repaired with test_mode free, and the modes' values are
# then set again as the SDC gives them.
proc with_test_mode_free {script} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  set result [uplevel 1 $script]
  set_mode func
  set_case_analysis 0 [get_ports test_mode]
  set_mode shift
  set_case_analysis 1 [get_ports test_mode]
  return $result
}

# The sign-off's extraction gives up to 10% more transition than the flow's,
# so the flow repairs to DESIGN_RULE_MARGIN percent inside the limits, and a
# worst transition or load inside that margin counts as a miss too.
proc design_rule_misses {} {
  with_test_mode_free {
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}]
    tee -variable text -quiet "report_check_types -max_slew -max_capacitance -digits 3"
    foreach {- limit value} [regexp -all -inline -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $text] {
      if {$value > $limit * (1.0 - $::env(DESIGN_RULE_MARGIN) / 100.0)} { incr misses }
    }
    set misses
  }
}

proc repair_design_rules {} {
  set margin $::env(DESIGN_RULE_MARGIN)
  repair_design -case_ports -slew_margin $margin -cap_margin $margin
  with_test_mode_free { repair_design -slew_margin $margin -cap_margin $margin }
}

proc timing_missed {} {
  foreach scene $::scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} { return 1 }
  }
  return 0
}

# Worst slack of each scene, limits and area, then the worst paths
proc write_stage_report {report worst} {
  set summary [open $report w]
  puts $summary [slack_table]
  close $summary
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $worst
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $worst
}
