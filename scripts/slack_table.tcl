# ---------------------------------------------------------------------------
# slack_table.tcl : worst slacks of one mode's constraints
# ---------------------------------------------------------------------------

source scripts/handoff_session.tcl

# Any warning while the constraints are read is a fault of the file. The
# arrival procedure updates the timing as it is read, and the fast libraries
# then report the arcs that they lack (STA-1122), which is no fault.
tee -variable sdc_log -quiet "read_sdc $::env(TABLE_SDC)"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-1122} $line]} {
    puts "FAULT: $line"
    exit 1
  }
}

set table [open $::env(TABLE_OUT) w]

# ---------------------------------------------------------------------------
# Path groups
# ---------------------------------------------------------------------------

foreach scene {slow fast} {
  foreach {side check} {max setup min hold} {
    tee -variable text -quiet "report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end -digits 3"
    set group ""
    foreach line [split $text "\n"] {
      if {[regexp {^\S+/\S+ group (.+)$} $line -> group]} continue
      if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        puts $table [format "group %-20s %-10s %10.3f" [string map {" " _} $group] $check/$scene $slack]
        set group ""
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Worst slack of the paths that start or end at a port or cell, in ps; one
# that no constrained path reaches is listed as none.
proc worst_slack {way objects side scene} {
  set worst ""
  foreach path [find_timing_paths $way $objects -scenes $scene -path_delay $side] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set port [get_ports $name]
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach scene {slow fast} {
    foreach {side check} {max setup min hold} {
      puts $table [format "port  %-20s %-10s %10s" $name $check/$scene [worst_slack $way $port $side $scene]]
    }
  }
}

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# No path group's worst path need pass through a memory, so the paths into
# and out of each memory are listed too, and a lost memory derate shows.
set memories {}
foreach master $::env(MACRO_MASTERS) {
  set found [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $found]} {
    puts "FAULT: no $master memory in the layout"
    exit 1
  }
  lappend memories {*}[lmap cell $found { get_full_name $cell }]
}
foreach name [lsort -dictionary $memories] {
  foreach {kind way} {memory_in -to memory_out -from} {
    foreach scene {slow fast} {
      foreach {side check} {max setup min hold} {
        puts $table [format "%-10s %-30s %-10s %10s" $kind $name $check/$scene \
          [worst_slack $way [get_cells $name] $side $scene]]
      }
    }
  }
}

close $table
puts "Wrote $::env(TABLE_OUT)"
