# ---------------------------------------------------------------------------
# views.tcl : hand-off abstract and timing view of one corner
# ---------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, with only
# that corner's libraries loaded, so that no view takes another corner's
# delays. The constraints are the functional hand-off file without its
# driving cells, since the writer would count a port's driving cell into
# every arc from that port and the parent adds its own driver.
source flow/technology.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PREVIOUS)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set view $::env(VIEW_DIR)/$::env(DESIGN_TOP)
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) $view.$::env(VIEW_CORNER).lib

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Horizontal slabs of a rectilinear polygon, in um
proc polygon_rectangles {points dbu} {
  set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set count [llength $points]
  set rectangles {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x0 y0
      lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rectangles [lmap value [list $left $bottom $right $top] { expr {$value / double($dbu)} }]
    }
  }
  return $rectangles
}

# The writer blocks each layer in use over the whole bounding rectangle,
# the PHY's notch included, and Pad and the supply layers M8 and M9 too.
# The obstructions are drawn again over the L alone and only up to the top
# signal layer, so that the notch stays free and the parent can route and
# place bumps over the block between its supply straps.
proc write_l_abstract {abstract lef} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set rectangles [polygon_rectangles [[$block getDieAreaPolygon] getPoints] [$block getDbUnitsPerMicron]]
  set top_number [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getNumber]

  write_abstract_lef -bloat_occupied_layers $abstract
  set file [open $abstract]
  set lines [split [read $file] "\n"]
  close $file

  set start [lsearch -exact $lines "  OBS"]
  set end   [lsearch -exact -start $start $lines "  END"]
  if {$start < 0 || $end < 0} {
    error "no obstruction section in $abstract"
  }
  set obstructions [list "  OBS"]
  foreach line [lrange $lines $start $end] {
    if {![regexp {^\s+LAYER (\S+) ;} $line -> name]} continue
    if {[[$tech findLayer $name] getNumber] > $top_number} continue
    lappend obstructions "    LAYER $name ;"
    foreach rectangle $rectangles {
      lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rectangle]
    }
  }
  lappend obstructions "  END"

  set file [open $lef w]
  puts -nonewline $file [join [concat [lrange $lines 0 $start-1] $obstructions [lrange $lines $end+1 end]] "\n"]
  close $file
}

if {$::env(VIEW_CORNER) eq "ss"} {
  write_l_abstract $::env(VIEW_WORK)/$::env(DESIGN_TOP).abstract.lef $view.lef
}
