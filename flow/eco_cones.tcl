# ---------------------------------------------------------------------------
# eco_cones.tcl : functional ECO on the routed base database
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl
source flow/eco_hold.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set checkpoint [file rootname $::env(STAGE_ODB)]
set report [open $::env(REPORTS)/$::env(STAGE_NAME)_changes.rpt w]

# Names as the netlist writes them, or with the brackets that odb escapes
proc find_object {kind name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $form]
    if {$object ne "NULL"} { return $object }
  }
  error "no $kind $name in the database"
}

# ---------------------------------------------------------------------------
# Start cells
# ---------------------------------------------------------------------------

# Fill comes out for the new cells and goes back after routing. Every other
# cell is a start cell, locked through placement and kept from repair.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set names [open $::env(ECO_START_CELLS) w]
puts $names [join [lsort [dict keys $start_status]] "\n"]
close $names

global_route -start_incremental

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

set new_cells {}
set touched [dict create]
set dead_nets {}
proc patch_net {kind name} {
  switch $kind {
    layout { return [find_object Net $name] }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
      return $net
    }
    default { error "unknown net kind $kind" }
  }
}

set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name" }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    pin {
      lassign $words - name pin kind net_name
      set iterm [[find_object Inst $name] findITerm $pin]
      set net [patch_net $kind $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    sink {
      lassign $words - name pin kind net_name
      set iterm [[find_object Inst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      lappend dead_nets $old
      set net [patch_net $kind $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
      puts $report "sink [$iterm getName {/}]: [$old getName] -> [$net getName]"
    }
    default { error "unread patch line: $line" }
  }
}
close $patch
puts $report "cells added from the new netlist: [llength $new_cells]"

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

# A gate whose outputs no longer reach a load is removed, back through the
# old cones from the registers' former D nets. Registers, macros, clock
# cells and ports stay.
proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  expr {$loads + [llength [$net getBTerms]]}
}

set removed {}
set queue $dead_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [loads_of $net] > 0} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$driver isDoNotTouch]} continue
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [loads_of [$iterm getNet]]} {
        set outputs_loaded 1
      }
    }
    if {$outputs_loaded} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed "[$driver getName] [$master getName]"
    dict unset start_status [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      dict set touched [$input getName] 1
      lappend queue $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts $report "cells removed as dead: [llength $removed]"
foreach cell $removed { puts $report "  removed $cell" }

global_connect
write_db $checkpoint.1_cones.odb
write_verilog $checkpoint.1_cones.v

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# New cells start at the mean of the pins that they connect to, new
# neighbours' places refined a few times, and are then legalized in free
# sites with every start cell locked.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend result [$other getInst] }
    }
  }
  return $result
}

set place [dict create]
foreach inst $new_cells { dict set place [$inst getName] {} }
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $place $name]} {
        set point [dict get $place $name]
        if {$point eq ""} continue
        lassign $point x y
      } else {
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set place [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_cells {
  set point [dict get $place [$inst getName]]
  if {$point eq ""} { error "no place for [$inst getName]" }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Repair may buffer the nets that the patch touched, and no other start net.
hold_start_cells $start_status $touched
detailed_placement
check_placement -verbose
write_db $checkpoint.2_placed.odb

# ---------------------------------------------------------------------------
# Repair of the new logic
# ---------------------------------------------------------------------------

# Start cells are kept from repair, so only new cells are sized and only
# their nets buffered.
estimate_parasitics -global_routing
repair_design_rules
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}[setup_repair_options]
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again; the rest
# keep theirs.
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts $report "nets routed again: $rerouted"

release_start_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt
write_db $checkpoint.3_global.odb

detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
write_db $checkpoint.4_routed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

time_extracted $::env(STAGE_ODB).spef
puts $report "[slack_table]\ndesign rule misses [design_rule_misses]"
close $report
write_stage_report $::env(REPORTS)/$::env(STAGE_NAME).rpt $::env(REPORTS)/$::env(STAGE_NAME)_worst.rpt

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
