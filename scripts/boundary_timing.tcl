# ---------------------------------------------------------------------------
# boundary_timing.tcl : interface slacks, flat or through the views
# ---------------------------------------------------------------------------

source flow/technology.tcl
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
set side $::env(BOUNDARY_SIDE)

# The flat side is the final layout with its parasitics and the hand-off
# constraints. The view side is a parent that holds one instance of the
# block, read from its abstract and the timing view of the corner.
if {$side eq "flat"} {
  read_db $::env(BOUNDARY_ODB)
  read_spef $::env(BOUNDARY_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(BOUNDARY_SDC)
} else {
  read_lef $::env(BOUNDARY_LEF)
  read_liberty $::env(BOUNDARY_VIEW)

  # Parent netlist from the abstract's signal pins, buses by their bits
  set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
  if {$master eq "NULL"} {
    error "$::env(BOUNDARY_LEF) holds no $::env(DESIGN_TOP)"
  }
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.+)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : -1}]
    dict set widths $name [expr {max($width, $index)}]
  }
  set netlist $::env(BOUNDARY_WORK)/parent.v
  set file [open $netlist w]
  puts $file "module parent ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width < 0 ? "" : "\[$width:0\] "}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
  puts $file "  $::env(DESIGN_TOP) u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design parent

  # The link budgets count from the mean clk_mac arrival inside the block,
  # which the parent takes as the arrival at the hand-off's reference pin.
  set scene [dict get {ss slow ff fast} $::env(BOUNDARY_CORNER)]
  set file [open $::env(BOUNDARY_RECORD)]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "clk_mac" && [lindex $line 1] eq $scene} {
      lassign [lrange $line 3 4] mac_early mac_late
    }
  }
  close $file
  if {![info exists mac_late]} {
    error "no clk_mac arrival for $scene in $::env(BOUNDARY_RECORD)"
  }
  read_sdc $::env(BOUNDARY_SDC)
}

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

set interfaces {
  ingest_in   {ing_data[*] ing_valid}
  ingest_out  {ing_ready}
  status_in   {sts_ready}
  status_out  {sts_data[*] sts_valid}
  strobe_in   {frm_strobe}
  samples0    {tx0_data[*] tx0_valid}
  samples1    {tx1_data[*] tx1_valid}
}

# Worst slack of the paths that start or end at the ports, in ps
proc worst_slack_of {ports side} {
  set way [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $way $ports -path_delay $side] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set table [open $::env(BOUNDARY_OUT) w]
foreach {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  foreach {path_side check} {max setup min hold} {
    puts $table [format "interface %-12s %-6s %10s" $interface $check [worst_slack_of $ports $path_side]]
  }
  foreach port $ports {
    foreach {path_side check} {max setup min hold} {
      puts $table [format "port %-17s %-6s %10s" [get_full_name $port] $check [worst_slack_of $port $path_side]]
    }
  }
}
close $table

# Clock arrival at the registers, for the integration notes
if {$side eq "flat"} {
  report_clock_latency -digits 1
}
puts "Wrote $::env(BOUNDARY_OUT)"
