# ---------------------------------------------------------------------------
# eco_hold.tcl : start cells and nets held through an ECO's repair
# ---------------------------------------------------------------------------

# Start cells are locked in place and kept from sizing, and every signal
# net that is not free is kept from buffering. Each cell's and net's own
# state is kept, so that release gives back the base's dont_touch marks on
# clock and scan enable cells.
proc hold_start_cells {start free_nets} {
  set ::held_cells {}
  set ::held_nets {}
  foreach inst [$::block getInsts] {
    if {![dict exists $start [$inst getName]]} continue
    lappend ::held_cells [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    $inst setDoNotTouch 1
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend ::held_nets $net
  }
}

proc release_start_cells {} {
  foreach held $::held_cells {
    lassign $held inst status dont_touch
    $inst setDoNotTouch $dont_touch
    $inst setPlacementStatus $status
  }
  foreach net $::held_nets { $net setDoNotTouch 0 }
}
