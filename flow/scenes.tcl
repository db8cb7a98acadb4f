# ---------------------------------------------------------------------------
# scenes.tcl : both modes at the slow and fast corners
# ---------------------------------------------------------------------------

# The session holds the slow libraries from load.tcl; the fast ones are read
# beside them, and the macros' typical views serve both corners.
set macro_libs [lrange $::env(LIBS_SLOW) end-[expr {[llength $::env(MACRO_MASTERS)] - 1}] end]
set slow_libs  $::env(LIBS_SLOW)
set fast_libs  [concat $::env(LIBS_FAST) $macro_libs]
foreach lib $::env(LIBS_FAST) {
  read_liberty $lib
}

set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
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

proc slack_table {} {
  set lines {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    lappend lines [format "%-11s setup %8.1f  hold %8.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  join $lines "\n"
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
