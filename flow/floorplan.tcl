# ---------------------------------------------------------------------------
# floorplan.tcl : L outline, macros, pins and taps
# ---------------------------------------------------------------------------

source flow/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# Revision ties
# Each REVISION bit is read from a tie cell of its own, which a later
# metal-only change rewires, so no repair may merge, move or buffer them.
set revision_ties [get_cells -quiet u_config.g_revision*]
set revision_nets [get_nets -quiet u_config.revision*]
if {[llength $revision_ties] != 16 || [llength $revision_nets] != 16} {
  error "found [llength $revision_ties] revision tie cells and [llength $revision_nets] nets, not 16 of each"
}
set_dont_touch $revision_ties
set_dont_touch $revision_nets

# ---------------------------------------------------------------------------
# Area of the netlist
# ---------------------------------------------------------------------------

# Each DFFHQN flop becomes its SDFH twin after the floorplan, so the outline
# is sized for the scan netlist.
set cell_area  0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] * [$twin getHeight]) / double($dbu * $dbu) - $area}]
  }
}

set tap        [[ord::get_db] findMaster $::env(TAP_MASTER)]
set site       [$tap getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The L is a rectangle of ASPECT_RATIO less its northeast notch. The sizing
# rule takes every height on the row-pair grid, the width on the site grid and
# the notch corner on both, and finds the one whose L core the standard cells
# after scan, the taps and the macros fill closest to START_UTILIZATION. Taps
# are counted as two end caps and one tap per TAP_DISTANCE on every row. The
# settings hold the size that the rule gave for the release, frozen so that
# the PHY's notch, the pins and the abstract stay where chip integration
# placed them; a later netlist only moves the rule's answer in the log.
# Without OUTLINE_WIDTH and OUTLINE_HEIGHT the rule's answer is taken.
set aspect    $::env(ASPECT_RATIO)
set notch_x   $::env(NOTCH_WIDTH_SHARE)
set notch_y   $::env(NOTCH_HEIGHT_SHARE)
set margin    $::env(CORE_MARGIN)
set target    $::env(START_UTILIZATION)
set grid_y    [expr {2 * $row_height}]
set tap_area  [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

proc outline_of {height aspect site_width grid_y notch_x notch_y margin} {
  set width   [expr {ceil($aspect * $height / $site_width - 1e-6) * $site_width}]
  set notch_l [expr {round((1 - $notch_x) * $width / $site_width) * $site_width}]
  set notch_b [expr {round((1 - $notch_y) * $height / $grid_y) * $grid_y}]
  set core    [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_l) * ($height - $notch_b)}]
  list $width $height $notch_l $notch_b $core
}

proc starting_utilization {outline used_area row_height tap_area tap_step margin} {
  lassign $outline width height notch_l notch_b core
  set taps [expr {($height - 2 * $margin) / $row_height * (2 + $width / $tap_step)}]
  expr {($used_area + $taps * $tap_area) / $core}
}

set used_area [expr {$cell_area + $scan_growth + $macro_area}]
set best ""
for {set pairs 100} {$pairs <= 1000} {incr pairs} {
  set outline [outline_of [expr {$pairs * $grid_y}] $aspect $site_width $grid_y $notch_x $notch_y $margin]
  set util [starting_utilization $outline $used_area $row_height $tap_area $::env(TAP_DISTANCE) $margin]
  if {$best eq "" || abs($util - $target) < abs([lindex $best 1] - $target)} {
    set best [list $outline $util]
  }
}
lassign $best rule_outline rule_util
puts [format "Outline: sizing rule gives %.3f x %.3f um (%.1f um2), starting utilization %.4f" \
  [lindex $rule_outline 0] [lindex $rule_outline 1] [expr {[lindex $rule_outline 0] * [lindex $rule_outline 1]}] $rule_util]

set die_h   $::env(OUTLINE_HEIGHT)
set die_w   $::env(OUTLINE_WIDTH)
if {$die_h eq "" && $die_w eq ""} {
  lassign $rule_outline die_w die_h
}
set outline [outline_of $die_h $aspect $site_width $grid_y $notch_x $notch_y $margin]
if {abs([lindex $outline 0] - $die_w) > 1e-6 || abs(fmod($die_h / $grid_y + 0.5, 1.0) - 0.5) > 1e-6} {
  error "Outline $die_w x $die_h is off the ratio $aspect or the row grid"
}
lassign $outline die_w die_h notch_l notch_b
puts [format "Outline: frozen %.3f x %.3f um (%.1f um2), starting utilization %.4f" $die_w $die_h \
  [expr {$die_w * $die_h}] [starting_utilization $outline $used_area $row_height $tap_area $::env(TAP_DISTANCE) $margin]]

set die_polygon  [list 0 0 $die_w 0 $die_w $notch_b $notch_l $notch_b $notch_l $die_h 0 $die_h]
set core_polygon [list $margin $margin [expr {$die_w - $margin}] $margin \
                       [expr {$die_w - $margin}] [expr {$notch_b - $margin}] \
                       [expr {$notch_l - $margin}] [expr {$notch_b - $margin}] \
                       [expr {$notch_l - $margin}] [expr {$die_h - $margin}] $margin [expr {$die_h - $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(SITE)
source $platform/openRoad/make_tracks.tcl

set core_area [expr {($die_w - 2 * $margin) * ($die_h - 2 * $margin) - ($die_w - $notch_l) * ($die_h - $notch_b)}]
puts [format "Outline: die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f)" \
  $die_w $die_h [expr {$die_w - $notch_l}] [expr {$die_h - $notch_b}] $notch_l $notch_b]
puts [format "Outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, core of the L %.1f um2" \
  $cell_area $scan_growth $macro_area $core_area]

# ---------------------------------------------------------------------------
# Replay banks
# ---------------------------------------------------------------------------

# Rows of four, the first against the south core edge and a second, where
# there are eight banks, against the north edge. Each row is two
# back-to-back pairs, R0 (pins west) beside MY (pins east), so every pin
# edge faces the west strip, the channel between the pairs, or the band
# east of the banks.
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc snap {value step} { expr {round($value / $step) * $step} }

set banks     [instances_of $block [lindex $::env(MACRO_MASTERS) 0]]
set bank      [[lindex $banks 0] getMaster]
set bank_w    [expr {[$bank getWidth] / double($dbu)}]
set bank_h    [expr {[$bank getHeight] / double($dbu)}]
set channel   $::env(BANK_CHANNEL)
set strip     $::env(WEST_STRIP)

set pair_x [list [snap [expr {$margin + $strip}] $site_width] \
                 [snap [expr {$margin + $strip + 2 * $bank_w + $channel}] $site_width]]
set row_y  [lrange [list [expr {$die_h - $margin - $bank_h}] $margin] [expr {2 - [llength $banks] / 4}] end]
if {[llength $banks] % 4 || [llength $row_y] != [llength $banks] / 4} {
  error "[llength $banks] banks fill no one or two rows of four"
}
# The placement snaps each bank up onto the M4 tracks, so the north row is
# asked for one track lower wherever that would lift it out of the core.
set m4_pitch [expr {[lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 1] / double($dbu) - \
                    [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0] / double($dbu)}]
set slot 0
foreach y $row_y {
  foreach x $pair_x {
    foreach bank [list [lindex $banks $slot] [lindex $banks [expr {$slot + 1}]]] \
            left [list $x [expr {$x + $bank_w}]] orientation {R0 MY} {
      set asked $y
      place_macro -macro_name [$bank getName] -location [list $left $asked] -orientation $orientation
      while {[[$bank getBBox] yMax] / double($dbu) > $die_h - $margin + 1e-6} {
        set asked [expr {$asked - $m4_pitch}]
        $bank setPlacementStatus PLACED
        place_macro -macro_name [$bank getName] -location [list $left $asked] -orientation $orientation
      }
    }
    incr slot 2
  }
}
set banks_east [expr {[lindex $pair_x 1] + 2 * $bank_w}]

# ---------------------------------------------------------------------------
# Sequence maps
# ---------------------------------------------------------------------------

# In the band between the bank rows, or above the one row, in line with the
# channel between the pairs: map 0 above the band's middle for chain 0, map
# 1 below it for chain 1.
set maps   [instances_of $block [lindex $::env(MACRO_MASTERS) 1]]
set map    [[lindex $maps 0] getMaster]
set map_w  [expr {[$map getWidth] / double($dbu)}]
set map_h  [expr {[$map getHeight] / double($dbu)}]
set map_x  [snap [expr {[lindex $pair_x 0] + 2 * $bank_w + ($channel - $map_w) / 2}] $site_width]
set band_top [expr {[llength $row_y] == 2 ? [lindex $row_y 0] : $die_h - $margin}]
set middle [expr {($margin + $bank_h + $band_top) / 2}]
place_macro -macro_name [[lindex $maps 0] getName] \
  -location [list $map_x [snap [expr {$middle + 4}] $row_height]] -orientation R0
place_macro -macro_name [[lindex $maps 1] getName] \
  -location [list $map_x [snap [expr {$middle - 4 - $map_h}] $row_height]] -orientation R0

# The halo is a placement blockage too, so that global placement keeps
# cells out of it before they are legalized.
set halo $::env(MACRO_HALO)
foreach inst [concat $banks $maps] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list [expr {max(0, [$box xMin] / double($dbu) - $halo)}] \
                                [expr {max(0, [$box yMin] / double($dbu) - $halo)}] \
                                [expr {min($die_w, [$box xMax] / double($dbu) + $halo)}] \
                                [expr {min($die_h, [$box yMax] / double($dbu) + $halo)}]]
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_MASTER) -endcap_master $::env(TAP_MASTER) \
  -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Each pin is drawn inside the die with one end on its edge. West and east
# faces take the horizontal pin layer, south faces the vertical one.
set layer_h  [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
set layer_v  [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
set length   $::env(PIN_LENGTH)
set width_h  [expr {[$layer_h getWidth] / double($dbu)}]
set width_v  [expr {[$layer_v getWidth] / double($dbu)}]

# Pin centres sit on the routing tracks of their layer
proc track_grid {block layer direction} {
  set grid  [$block findTrackGrid $layer]
  set lines [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set dbu   [$block getDbUnitsPerMicron]
  list [expr {[lindex $lines 0] / double($dbu)}] [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]
}
set track_h [track_grid $block $layer_h y]
set track_v [track_grid $block $layer_v x]

proc on_track {value track} {
  lassign $track origin pitch
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc pin_column {pins edge_x inward first step layer width length track} {
  set y $first
  foreach pin $pins {
    set x [expr {$inward > 0 ? $edge_x + $length / 2 : $edge_x - $length / 2}]
    place_pin -pin_name $pin -layer $layer -location [list $x [on_track $y $track]] -pin_size [list $length $width]
    set y [expr {$y - $step}]
  }
}

proc pin_row {pins edge_y first step layer width length track} {
  set x $first
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list [on_track $x $track] [expr {$edge_y + $length / 2}]] \
      -pin_size [list $width $length]
    set x [expr {$x + $step}]
  }
}

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# West edge: ingest link above the strobe and clk_mac, status link below
set link_pins [concat [bus ing_data 63] ing_valid ing_ready frm_strobe clk_mac sts_ready sts_valid [bus sts_data 31]]
set step      $::env(LINK_PIN_PITCH)
set first     [expr {$die_h / 2 + ([llength $link_pins] - 1) * $step / 2}]
pin_column $link_pins 0 1 $first $step $::env(PIN_LAYER_HORIZONTAL) $width_h $length $track_h

# Notch west face: chain 0 samples, centred on the face
set sample_step $::env(SAMPLE_PIN_PITCH)
set tx0_pins    [concat tx0_valid [bus tx0_data 23]]
set first       [expr {($notch_b + $die_h) / 2 + ([llength $tx0_pins] - 1) * $sample_step / 2}]
# The router takes the notch for a wide obstruction, so pins on its faces
# stand back from it by the wide-metal spacing of their layer.
set setback $::env(NOTCH_PIN_SETBACK)
pin_column $tx0_pins [expr {$notch_l - $setback}] -1 $first $sample_step $::env(PIN_LAYER_HORIZONTAL) $width_h $length $track_h

# Notch south face: clk_dac at the inner corner, then chain 1 samples
set face_y   [expr {$notch_b - $setback - $length}]
set tx1_pins [concat clk_dac [bus tx1_data 23] tx1_valid]
pin_row $tx1_pins $face_y [expr {$notch_l + 1.0}] $sample_step $::env(PIN_LAYER_VERTICAL) $width_v $length $track_v

# South edge, east of the south bank row: resets, then test pins
set test_pins [concat rst_dac_n rst_mac_n scan_clk test_mode scan_en]
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend test_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set step  $::env(TEST_PIN_PITCH)
set first [expr {$banks_east + ($die_w - $banks_east - ([llength $test_pins] - 1) * $step) / 2}]
pin_row $test_pins 0 $first $step $::env(PIN_LAYER_VERTICAL) $width_v $length $track_v

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

set util [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Outline: utilization before scan and taps %.3f" $util]
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
