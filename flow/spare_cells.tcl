# ---------------------------------------------------------------------------
# spare_cells.tcl : tied spare cell clusters for metal-only changes
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Count and cluster contents
# ---------------------------------------------------------------------------

set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr logic_cells }
}

set kinds    $::env(SPARE_MASTERS)
set masters  {}
set flops    {}
foreach kind [concat $kinds $::env(SPARE_TIE)] {
  set name ${kind}_ASAP7_75t_$::env(SPARE_VT)
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { error "Spare cells: $name is a dont_use cell ($pattern)" }
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "Spare cells: no cell $name" }
  dict set masters $kind $master
  if {[get_property [get_lib_cells */$name] is_sequential]} { lappend flops $kind }
}
set tie_master [dict get $masters $::env(SPARE_TIE)]

set wanted   [expr {round($::env(SPARE_SHARE) * $logic_cells)}]
set clusters [expr {max(1, round(double($wanted) / [llength $kinds]))}]
set width    [$tie_master getWidth]
foreach kind $kinds {
  incr width [[dict get $masters $kind] getWidth]
}

# ---------------------------------------------------------------------------
# Free rows
# ---------------------------------------------------------------------------

# Rows stop at the macro halos and the notch, so a cluster that lies inside
# one row segment and outside every placement blockage is in free core.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# Origin of a cluster centred near x in a row, or "" where it does not fit
proc fit_row {row x} {
  set box [$row getBBox]
  set room [expr {[$box xMax] - $::width}]
  if {$room < [$box xMin]} { return "" }
  set x [expr {min(max($x - $::width / 2, [$box xMin]), $room)}]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $::site_width * $::site_width}]
  set place [list $x [$box yMin] [expr {$x + $::width}] [$box yMax] [$row getOrient]]
  if {[blocked $place]} { return "" }
  return $place
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc blocked {place} {
  foreach box $::blockages {
    if {[overlaps $place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { return 1 }
  }
  foreach box $::keepouts {
    if {[overlaps $place $box]} { return 1 }
  }
  foreach other $::taken {
    if {[overlaps $place $other]} { return 1 }
  }
  return 0
}

proc nearest_place {x y} {
  set best ""
  foreach row [$::block getRows] {
    set place [fit_row $row $x]
    if {$place eq ""} continue
    lassign $place x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $place
      set nearest $distance
    }
  }
  return $best
}

# Clock roots
# The root gates and multiplexers stand together where placement put them,
# and the trees start there. A cluster among them took the room of the
# first tree buffers and made the clk_dac tree two levels deeper and 30 ps
# later, so the clusters keep SPARE_ROOT_CLEARANCE from every root cell.
set clearance [expr {round($::env(SPARE_ROOT_CLEARANCE) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![regexp {^u_clkgen\.u_(gate|mux)_[a-z0-9_]+\.u_(icg|mux)$} [$inst getName]]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
if {[llength $keepouts] != 13} {
  error "Spare cells: found [llength $keepouts] of the 13 clock root cells"
}

set taken {}

# ---------------------------------------------------------------------------
# Unit clusters
# ---------------------------------------------------------------------------

# Only registers keep their unit's name through synthesis, so a unit is
# found by its registers, without those of its own sub-units (the status
# unit's link FIFO sits at the west edge, away from the status registers).
# They are cut across their longer side into equal groups, and a cluster
# goes to the free place nearest each group's centre.
proc split_groups {points count} {
  if {$count <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set first [expr {[llength $sorted] / $count}]
  concat [list [lrange $sorted 0 [expr {$first - 1}]]] [split_groups [lrange $sorted $first end] [expr {$count - 1}]]
}

set unit_places {}
foreach unit $::env(SPARE_UNITS) {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$unit.*" $name] || [string match "$unit.u_*" $name]} continue
    lassign [$inst getLocation] x y
    lappend points [list $x $y]
  }
  if {[llength $points] < $::env(SPARE_UNIT_CLUSTERS)} {
    error "Spare cells: unit $unit has [llength $points] registers"
  }
  foreach group [split_groups $points $::env(SPARE_UNIT_CLUSTERS)] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set place [nearest_place $x $y]
    if {$place eq ""} { error "Spare cells: no free place for a cluster of $unit" }
    lappend taken $place
    lappend unit_places [list $unit $x $y $place]
  }
}

# ---------------------------------------------------------------------------
# Grid clusters
# ---------------------------------------------------------------------------

# The rest stand on a square grid over the core. A grid point counts where
# a row passes under it; the pitch starts from the free row area per
# cluster and shrinks by 2% until enough points count. Points beyond the
# need are dropped nearest the unit clusters first.
set needed [expr {$clusters - [llength $unit_places]}]
set core   [$block getCoreArea]
set pitch  [expr {sqrt($row_area / max(1, $needed)) * $dbu}]
while {1} {
  set grid {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set place [fit_row $row [expr {round($x)}]]
        if {$place ne ""} { lappend grid $place }
        break
      }
    }
  }
  if {[llength $grid] >= $needed} break
  set pitch [expr {0.98 * $pitch}]
}

proc unit_distance {place} {
  lassign $place x0 y0 x1 y1
  set nearest 1e12
  foreach unit $::unit_places {
    lassign [lindex $unit 3] u0 v0 u1 v1
    set nearest [expr {min($nearest, hypot(($x0 + $x1 - $u0 - $u1) / 2.0, ($y0 + $y1 - $v0 - $v1) / 2.0))}]
  }
  return $nearest
}
set surplus [expr {[llength $grid] - $needed}]
set dropped [lrange [lsort -real -index 0 [lmap place $grid { list [unit_distance $place] $place }]] 0 [expr {$surplus - 1}]]
set dropped [lmap entry $dropped { lindex $entry 1 }]
set kept {}
foreach place $grid {
  if {$place ni $dropped} { lappend kept $place }
}
puts [format "Spare cells: %d logic cells, %d spares wanted, %d clusters of %d cells and a tie" \
  $logic_cells $wanted $clusters [llength $kinds]]
puts [format "Spare cells: %d grid clusters at a pitch of %.2f um (%d grid points, %d dropped), %d unit clusters" \
  [llength $kept] [expr {$pitch / $dbu}] [llength $grid] $surplus [llength $unit_places]]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Every input is tied low by the cluster's tie cell and every output is left
# without a net. The tie and the gates are held from repair and sizing. The
# flops are not: ODB refuses to disconnect a pin of a held cell (ODB-0370),
# as the tree builder does to a flop that a later change puts on a clock.
set places [concat [lsort -integer -index 1 [lsort -integer -index 0 $kept]] \
  [lmap unit $unit_places { lindex $unit 3 }]]
set held {}
set cluster 0
foreach place $places {
  lassign $place x y - - orient
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $low }
  }
  lappend held spare_${cluster}_tie

  set order [linsert $kinds [expr {[llength $kinds] / 2}] $::env(SPARE_TIE)]
  set count [dict create]
  foreach kind $order {
    if {$kind eq $::env(SPARE_TIE)} {
      set inst $tie
    } else {
      set name spare_${cluster}_${kind}_[expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict incr count $kind
      set inst [odb::dbInst_create $block [dict get $masters $kind] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      if {$kind ni $flops} { lappend held $name }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster
}
set_dont_touch [get_cells $held]
global_connect

foreach unit $unit_places {
  lassign $unit name x y place
  set index [lsearch -exact $places $place]
  lassign $place x0 y0 x1 y1
  puts [format "Spare cells: cluster %d at (%.2f, %.2f) um for %s, its group of registers centred at (%.2f, %.2f) um" \
    $index [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "Spare cells: [expr {$cluster * [llength $kinds]}] spares and $cluster ties, [llength $held] of them held"
