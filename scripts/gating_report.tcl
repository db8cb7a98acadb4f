# ---------------------------------------------------------------------------
# gating_report.tcl : setup and hold checks of every clock gate
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(GATING_ODB)
set ::clock_tree_built 1
set mode $::env(GATING_MODE)
read_sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_spef $::env(GATING_SPEF)

# Each gate's latch takes its enable (ENA) and test enable (SE) before the
# rising clock edge and holds them after it, so both pins carry a setup and
# a hold check. The derates of the mode's constraints apply, as in the
# sign-off. A pin that case analysis holds constant has no check; every
# gate must show a timed enable in the functional mode.
set margin $::env(GATING_MARGIN)
set faults 0
set report [open $::env(GATING_REPORT) w]
puts $report [format "%-7s %-5s %-40s %-4s %9s %9s  %s" corner mode gate pin setup hold result]

proc slack_of {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  puts $report "FAULT: no clock gate in the design"
  incr faults
}
set worst_setup ""
set worst_hold ""
foreach gate $gates {
  set name [get_full_name $gate]
  set timed 0
  foreach pin_name {ENA SE} {
    set pin [get_pins $name/$pin_name]
    set setup [slack_of $pin slack_max]
    set hold [slack_of $pin slack_min]
    set result pass
    if {$setup eq "" && $hold eq ""} {
      set result "untimed"
    } else {
      set timed 1
      if {$setup ne "" && $setup < $margin} { set result "FAULT setup under $margin ps"; incr faults }
      if {$hold ne "" && $hold < $margin} { set result "FAULT hold under $margin ps"; incr faults }
      if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
      if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
    }
    puts $report [format "%-7s %-5s %-40s %-4s %9s %9s  %s" $corner $mode $name $pin_name \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $result]
  }
  if {!$timed && $mode eq "func"} {
    puts $report "FAULT: $name has no timed enable in the functional mode"
    incr faults
  }
}
puts $report [format "%-7s %-5s %d gates, worst setup %s ps, worst hold %s ps" $corner $mode [llength $gates] \
  [expr {$worst_setup eq "" ? "-" : [format %.1f $worst_setup]}] [expr {$worst_hold eq "" ? "-" : [format %.1f $worst_hold]}]]
close $report

if {$faults > 0} {
  puts "FAIL: $faults clock gate checks under $margin ps"
  exit 1
}
puts "PASS: every clock gate check holds $margin ps"
