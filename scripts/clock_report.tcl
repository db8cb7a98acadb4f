# ---------------------------------------------------------------------------
# clock_report.tcl : insertion and skew of the built clock trees
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(CLOCK_SPEF)

# The trees are judged as built, at the slow corner without the OCV derates,
# which the timing checks apply on top.
unset_timing_derate

set insertion_dac     $::env(CLOCK_INSERTION_DAC)
set insertion_divided $::env(CLOCK_INSERTION_DIVIDED)
set skew_limit        $::env(CLOCK_SKEW_LIMIT)
set faults 0
set report [open $::env(CLOCK_REPORT) w]

proc note {report line} {
  puts $report $line
  puts $line
}

# ---------------------------------------------------------------------------
# Insertion and skew within each clock
# ---------------------------------------------------------------------------

# The latency report of each clock gives the earliest and latest arrival at
# its register and memory clock pins, rising edges, from the clk_dac or
# clk_mac pin.
note $report [format "%-9s %9s %9s %9s %9s  %s" clock earliest latest skew limit result]
foreach clock {clk_dac clk_half clk_qtr clk_mac} {
  tee -variable text -quiet "report_clock_latency -clock $clock -digits 1"
  if {![regexp {rise -> rise.*?\n-+\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> earliest latest]} {
    note $report "FAULT: no rising latency line for $clock"
    incr faults
    continue
  }
  set skew [expr {$latest - $earliest}]
  set limit [expr {$clock eq "clk_dac" ? $insertion_dac : ($clock eq "clk_mac" ? "" : $insertion_divided)}]
  set result pass
  if {$skew > $skew_limit} {
    set result "FAULT skew over $skew_limit ps"
    incr faults
  }
  if {$limit ne "" && $latest > $limit} {
    set result "FAULT insertion over $limit ps"
    incr faults
  }
  note $report [format "%-9s %9.1f %9.1f %9.1f %9s  %s" $clock $earliest $latest $skew \
    [expr {$limit eq "" ? "-" : $limit}] $result]
}

# ---------------------------------------------------------------------------
# Skew at crossing register pairs
# ---------------------------------------------------------------------------

# Every launch and capture pair between clk_dac, clk_half and clk_qtr that a
# timing path joins, setup paths, up to ten starts for each end.
note $report ""
note $report [format "%-20s %7s %9s  %s" "launch -> capture" pairs "worst ps" "worst pair"]
set related {clk_dac clk_half clk_qtr}

# Clock arrival at the launching register or memory, in ps
proc launch_latency {path} {
  set instance [get_cells -of_objects [$path startpoint]]
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $instance]/$name]
    if {$pin ne ""} { return [get_property $pin arrival_max_rise] }
  }
  error "no clock pin on [get_full_name $instance]"
}
foreach launch $related {
  foreach capture $related {
    if {$launch eq $capture} continue
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 10 -unique_paths_to_endpoint]
    set worst 0.0
    set pair "none"
    foreach path $paths {
      set capture_latency [expr {([$path target_clk_arrival] - [$path target_clk_time]) * 1e12}]
      set skew [expr {abs([launch_latency $path] - $capture_latency)}]
      if {$skew >= $worst} {
        set worst $skew
        set pair "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"
      }
    }
    if {[llength $paths] == 0} {
      note $report [format "%-20s %7d %9s  %s" "$launch -> $capture" 0 - "no crossing paths"]
      continue
    }
    set result ""
    if {$worst > $skew_limit} {
      set result "  FAULT over $skew_limit ps"
      incr faults
    }
    note $report [format "%-20s %7d %9.1f  %s%s" "$launch -> $capture" [llength $paths] $worst $pair $result]
  }
}

close $report
if {$faults > 0} {
  puts "FAIL: $faults clock figures miss their limits"
  exit 1
}
puts "PASS: insertion and skew within their limits"
