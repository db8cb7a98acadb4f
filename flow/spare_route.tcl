# ---------------------------------------------------------------------------
# spare_route.tcl : changed nets routed with every other wire held
# ---------------------------------------------------------------------------

# The router moves wires next to the ones that it routes, even wires marked
# FIXED, so this scratch session reads the edited DEF and turns every other
# routed net into special wiring, which it keeps. Only the changed nets are
# then routed, on the planned layers. The spliced result goes back to the
# database in the next step.
source flow/technology.tcl
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set changed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] "\n"] { dict set changed $name 1 }
close $list

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts [format "ECO: %d nets held as special wiring (%d shapes), %d nets to route" $held $shapes [dict size $changed]]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set layers $::env(ECO_ROUTING_LAYERS)
set_routing_layers -signal $layers
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer [lindex [split $layers -] 0] -top_routing_layer [lindex [split $layers -] 1] \
  -output_drc $::env(ECO_DRC_REPORT)
write_def $::env(STAGE_DEF)
