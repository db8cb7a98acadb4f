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

# Worst slack of the paths that start or end at a port, in ps; a port that
# no constrained path reaches is listed as none.
proc port_slack {port side scene} {
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $way $port -scenes $scene -path_delay $side] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set port [get_ports $name]
  foreach scene {slow fast} {
    foreach {side check} {max setup min hold} {
      puts $table [format "port  %-20s %-10s %10s" $name $check/$scene [port_slack $port $side $scene]]
    }
  }
}

close $table
puts "Wrote $::env(TABLE_OUT)"
