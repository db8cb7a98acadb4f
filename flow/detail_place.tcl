# ---------------------------------------------------------------------------
# detail_place.tcl : repair, legal placement and timing at placement
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/netlist.tcl
read_db $::env(PREVIOUS)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
# Each switching port meets a buffer of its own at its pin, as the
# electrical rules ask. Clock inputs are left to the clock tree. scan_en,
# which the functional mode holds by case analysis, gets its buffer by hand,
# kept from removal, at the root of the scan enable tree.
buffer_ports -inputs -outputs
unset_dont_touch [get_nets scan_en]
set scan_enable [[ord::get_db_block] findBTerm scan_en]
set pin_box [[lindex [$scan_enable getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set scan_enable_buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net scan_en \
  -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMax] / double($dbu) + 1.0}]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered]
set_dont_touch $scan_enable_buffer

# Scan enable tree
# The scan enable drives every scan flop and clock gate. The repair would
# buffer it about twice over, so its tree is planned by place instead: the
# loads are cut across their longer side into groups of at most
# SCAN_ENABLE_FANOUT, each group gets a buffer at its centre, and the
# buffers' inputs are grouped the same way, level by level, up to the port
# buffer.
proc place_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set first  [expr {int(ceil([llength $sorted] * ($groups / 2) / double($groups)))}]
  concat [place_groups [lrange $sorted 0 [expr {$first - 1}]] $size] [place_groups [lrange $sorted $first end] $size]
}

proc net_loads {net dbu} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $loads
}

set scan_enable_net [[$scan_enable_buffer findITerm Y] getNet]
set loads [net_loads $scan_enable_net $dbu]
set tree_buffers 0
while {[llength $loads] > $::env(SCAN_ENABLE_FANOUT)} {
  foreach group [place_groups $loads $::env(SCAN_ENABLE_FANOUT)] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -location [list $x $y] \
      -load_pins [lmap load $group { sta::find_pin [lindex $load 0] }] \
      -buffer_name scan_enable_tree -net_name scan_enable_tree
    incr tree_buffers
  }
  set loads [net_loads $scan_enable_net $dbu]
}
puts "scan enable tree: $tree_buffers buffers, [llength $loads] under the port buffer"

# Bank write data trees
# Each write data bit reaches every replay bank, whose pins lie on four
# columns 86 um across, in one row or in two rows 98 um apart, and 40 um
# east of the registers. The repair buffered each bit five times over from
# the registers' side, so each tree is planned by place: a buffer at the
# centre of each row's pins and, with two rows, a trunk buffer between them.
# The cell ahead of the tree is sized up to BANK_TREE_DRIVE, or the repair
# puts a buffer beside it. Nets into fewer than four memories, as the
# sequence maps' data, are left to the repair.
set bank_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend bank_nets [$iterm getNet] $iterm
    }
  }
}

set bank_buffers 0
dict for {net pins} $bank_nets {
  if {[llength $pins] < 4} continue
  set driver [driver_of $net]
  set rows [dict create]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend rows [[[$iterm getInst] getBBox] yMin] [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set inputs {}
  set row_xs {}
  set row_ys {}
  dict for {row group} $rows {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $::env(BANK_TREE_BUFFER) -location [list $x $y] \
      -load_pins [lmap pin $group { sta::db_to_sta_pin [lindex $pin 0] }] -buffer_name bank_row -net_name bank_row]
    lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
    lappend row_xs $x
    lappend row_ys $y
    incr bank_buffers
  }
  if {[llength $inputs] > 1} {
    set x [expr {[tcl::mathop::+ {*}$row_xs] / [llength $row_xs]}]
    set y [expr {[tcl::mathop::+ {*}$row_ys] / [llength $row_ys]}]
    insert_buffer -buffer_cell $::env(BANK_TREE_BUFFER) -location [list $x $y] -load_pins $inputs \
      -buffer_name bank_trunk -net_name bank_trunk
    incr bank_buffers
  }

  if {$driver eq ""} continue
  set master [[[$driver getInst] getMaster] getName]
  if {[regexp {^(?:INV|BUF)x(p[0-9]+|[0-9]+)_} $master -> drive] && ([string match p* $drive] || $drive < $::env(BANK_TREE_DRIVE))} {
    replace_cell [[$driver getInst] getName] [regsub {x[^_]+_} $master "x$::env(BANK_TREE_DRIVE)_"]
  }
}
puts "bank write data trees: $bank_buffers buffers"

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup {*}[setup_repair_options]
source flow/pin_cells.tcl

# Legal placement
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing at placement
# ---------------------------------------------------------------------------

# Slow corner, ideal clocks, derates and uncertainty from the constraints.
estimate_parasitics -placement
set timing $::env(REPORTS)/6_detail_place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  report_checks -path_delay max -group_path_count 1 -path_group $clock -format end >> $timing
}
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format summary \
  > $::env(REPORTS)/6_detail_place_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS)/6_detail_place_worst.rpt
report_design_area >> $timing

# Worst paths by unit, and the share of each threshold voltage
set units [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  tee -variable paths -quiet "report_checks -path_delay max -path_group $clock -group_path_count 100 \
    -endpoint_path_count 1 -slack_max 0 -format summary"
  foreach line [split $paths "\n"] {
    if {![regexp {^(\S+) .*?(\S+) \(\S+\)\s+(-[0-9.]+)$} $line -> start end slack]} continue
    regexp {^(u_[a-z0-9]+)} $start -> start
    regexp {^(u_[a-z0-9]+)} $end -> end
    dict lappend units "$clock [regsub {/.*|\[.*} $start {}] -> [regsub {/.*|\[.*} $end {}]" $slack
  }
}
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
set summary [open $::env(REPORTS)/6_detail_place_units.rpt w]
puts $summary [format "%-8s %-40s %8s %10s" clock "start unit -> end unit" paths "worst ps"]
dict for {key slacks} $units {
  puts $summary [format "%-8s %-40s %8d %10.1f" [lindex $key 0] [lrange $key 1 end] [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $summary ""
dict for {flavour count} $flavours {
  puts $summary [format "%-4s %6d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
