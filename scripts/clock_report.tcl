# ---------------------------------------------------------------------------
# clock_report.tcl : insertion and skew of the built clock trees
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
set mode $::env(CLOCK_MODE)
read_sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_spef $::env(CLOCK_SPEF)

# The trees are judged as built, one corner a session, without the OCV
# derates, which the timing checks apply on top.
unset_timing_derate

set insertion_dac     $::env(CLOCK_INSERTION_DAC)
set insertion_divided $::env(CLOCK_INSERTION_DIVIDED)
set skew_limit        $::env(CLOCK_SKEW_LIMIT)
set faults 0
set ends {}
set report [open $::env(CLOCK_REPORT) w]

proc note {report line} {
  puts $report $line
  puts $line
}

# ---------------------------------------------------------------------------
# Insertion and skew within each clock
# ---------------------------------------------------------------------------

# Each clock's arrival is the late rising-edge arrival at the clock pin of
# every register and memory that it reaches, counted from its clock port. In
# the shift mode scan_clk reaches every scanned register through the root
# multiplexers.
note $report [format "%-7s %-5s %-9s %9s %9s %9s %9s  %s" corner mode clock earliest latest skew limit result]
set clocks [dict get [dict create func {clk_dac clk_half clk_qtr clk_mac} shift {scan_clk}] $mode]
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memory_clock_pins [get_pins "[$inst getName]/clk"] }
}
foreach clock $clocks {
  set pins {}
  foreach pin [concat [all_registers -clock $clock -clock_pins] $memory_clock_pins] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} { lappend pins $pin }
  }
  set earliest ""
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set first [get_full_name $pin] }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival; set last [get_full_name $pin] }
  }
  if {$earliest eq ""} {
    note $report "FAULT: no clock pin reached by $clock has an arrival"
    incr faults
    continue
  }
  set skew [expr {$latest - $earliest}]
  set limit [dict get [dict create clk_dac $insertion_dac clk_half $insertion_divided clk_qtr $insertion_divided \
    clk_mac "" scan_clk ""] $clock]
  set result pass
  if {$skew > $skew_limit} {
    set result "FAULT skew over $skew_limit ps"
    incr faults
  }
  if {$limit ne "" && $latest > $limit} {
    set result "FAULT insertion over $limit ps"
    incr faults
  }
  note $report [format "%-7s %-5s %-9s %9.1f %9.1f %9.1f %9s  %s" $corner $mode $clock $earliest $latest $skew \
    [expr {$limit eq "" ? "-" : $limit}] $result]
  lappend ends "  $clock [llength $pins] pins, earliest $first, latest $last"
}
foreach line $ends {
  note $report $line
}

# ---------------------------------------------------------------------------
# Skew at crossing register pairs
# ---------------------------------------------------------------------------

# Every launch and capture pair between clk_dac, clk_half and clk_qtr that a
# timing path joins, setup paths, up to ten starts for each end.
set related [expr {$mode eq "func" ? {clk_dac clk_half clk_qtr} : {}}]
if {[llength $related]} {
  note $report ""
  note $report [format "%-7s %-20s %7s %9s  %s" corner "launch -> capture" pairs "worst ps" "worst pair"]
}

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
      note $report [format "%-7s %-20s %7d %9s  %s" $corner "$launch -> $capture" 0 - "no crossing paths"]
      continue
    }
    set result ""
    if {$worst > $skew_limit} {
      set result "  FAULT over $skew_limit ps"
      incr faults
    }
    note $report [format "%-7s %-20s %7d %9.1f  %s%s" $corner "$launch -> $capture" [llength $paths] $worst $pair $result]
  }
}

close $report
if {$faults > 0} {
  puts "FAIL: $faults clock figures miss their limits"
  exit 1
}
puts "PASS: insertion and skew within their limits"
