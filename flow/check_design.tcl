# ---------------------------------------------------------------------------
# check_design.tcl : constraints, macros and supplies of a placed design
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Any warning while the constraints are read is a name that matches
# nothing or a command that failed.
tee -variable sdc_log -quiet "read_sdc $::env(CHECK_SDC)"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} { lappend faults "constraints: $line" }
}

source $platform/setRC.tcl
estimate_parasitics -placement
tee -variable setup_log -quiet "check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
  -no_output_delay -multiple_clock -loops -generated_clocks"
# The timer also lists ports and endpoints whose only bound is a
# set_max_delay; a name counts as unconstrained only if no constrained path
# reaches it in this mode.
# A register clock pin held by a tie cell is a spare flop's, never clocked.
proc tied {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} { return 1 }
  }
  return 0
}

set unconstrained [open $::env(CHECK_UNCONSTRAINED) w]
foreach line [split $setup_log "\n"] {
  if {[regexp {Warning} $line]} { puts "check_setup: $line" }
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  if {[tied $name]} continue
  if {[llength [set port [get_ports -quiet $name]]]} {
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $way $port -path_delay max]
  } else {
    set paths [find_timing_paths -to [get_pins $name] -path_delay max]
  }
  if {![llength $paths]} { puts $unconstrained $name }
}
close $unconstrained

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Placed and fixed, inside the L, on the manufacturing grid, in an
# orientation that the macro's symmetry allows, and clear of each other.
set die    [$block getDieArea]
set grid   [expr {[[ord::get_db_tech] getManufacturingGrid] * $dbu / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set notch  {}
set polygon [[$block getDieAreaPolygon] getPoints]
foreach point $polygon {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { set notch $point }
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name: outside the die"
  }
  if {[llength $notch] && [$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
    lappend faults "macro $name: in the notch"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name: off the manufacturing grid at ([$box xMin], [$box yMin])"
  }
  set orient [$inst getOrient]
  set allowed [list R0]
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {$orient ni $allowed} { lappend faults "macro $name: orientation $orient, allowed $allowed" }
}
foreach first $macros {
  foreach second $macros {
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {$a < $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend faults "macros $a and $b overlap"
    }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
    }
  }
}
if {$open_supplies > 10} { lappend faults "and [expr {$open_supplies - 10}] more unconnected supply pins" }
# Before legal placement the cells do not sit on their rails yet, so the
# grid itself and the macros' pins are checked.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "grid $net: $message" }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
puts $report "Design check of $::env(CHECK_ODB) with $::env(CHECK_SDC)"
puts $report "[llength $macros] macros, $open_supplies unconnected supply pins"
foreach fault $faults { puts $report "FAULT $fault" }
puts $report [expr {[llength $faults] ? "FAIL: [llength $faults] faults" : "PASS"}]
close $report
if {[llength $faults]} { exit 1 }
