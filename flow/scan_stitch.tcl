# ---------------------------------------------------------------------------
# scan_stitch.tcl : balanced scan chains with lockup latches
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/netlist.tcl
read_db $::env(PREVIOUS)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# A tree is the clock gate, multiplexer or port that a flop's clock pin
# reaches through buffers and inverters only.
proc clock_root {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  $net getName
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set trees [dict create]
foreach flop $flops {
  dict lappend trees [clock_root [[$flop findITerm CLK] getNet]] $flop
}

# Functional clock and centre of each tree
set roots   [dict keys $trees]
set count   [llength $roots]
set clocks  {}
set centres {}
foreach root $roots {
  set members [dict get $trees $root]
  set found [get_property [get_pins -quiet "[[lindex $members 0] getName]/CLK"] clocks]
  if {[llength $found] != 1} { error "Scan stitch: tree $root has [llength $found] functional clocks" }
  lappend clocks [get_name [lindex $found 0]]

  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    lassign [location $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
if {$count > 14} { error "Scan stitch: $count clock trees are too many to order" }

# ---------------------------------------------------------------------------
# Tree order
# ---------------------------------------------------------------------------

# A chain may pass between two trees of one clock, or of a pair in
# SCAN_CLOCK_PAIRS. Those are the pairs that the functional mode times as
# single-cycle paths or bounds with a maximum delay, so the lockup latch's
# path into the next scan input stays timed there.
proc joins {first second} {
  set clock_a [lindex $::clocks $first]
  set clock_b [lindex $::clocks $second]
  expr {$clock_a eq $clock_b || "$clock_a:$clock_b" in $::env(SCAN_CLOCK_PAIRS) \
    || "$clock_b:$clock_a" in $::env(SCAN_CLOCK_PAIRS)}
}

proc distance {first second} {
  lassign [lindex $::centres $first] x0 y0
  lassign [lindex $::centres $second] x1 y1
  expr {hypot($x1 - $x0, $y1 - $y0)}
}

# Shortest walk between the tree centres through every subset of trees,
# by allowed steps only
for {set tree 0} {$tree < $count} {incr tree} {
  set walk([expr {1 << $tree}],$tree) 0.0
  set from([expr {1 << $tree}],$tree) ""
}
for {set mask 1} {$mask < (1 << $count)} {incr mask} {
  for {set last 0} {$last < $count} {incr last} {
    if {![info exists walk($mask,$last)]} continue
    for {set next 0} {$next < $count} {incr next} {
      if {($mask >> $next) & 1 || ![joins $last $next]} continue
      set key [expr {$mask | (1 << $next)}],$next
      set length [expr {$walk($mask,$last) + [distance $last $next]}]
      if {![info exists walk($key)] || $length < $walk($key)} {
        set walk($key) $length
        set from($key) $last
      }
    }
  }
}

# Trees of the shortest walk through a subset that ends on a given tree
proc walk_order {mask last} {
  set order {}
  while {$last ne ""} {
    set order [linsert $order 0 $last]
    set previous $::from($mask,$last)
    set mask [expr {$mask ^ (1 << $last)}]
    set last $previous
  }
  return $order
}

# Most tree changes in one chain, with the walk cut into equal chains
proc most_changes {order chains} {
  set sizes [lmap tree $order { llength [dict get $::trees [lindex $::roots $tree]] }]
  set size [tcl::mathop::+ {*}$sizes]
  set changes [lrepeat $chains 0]
  set start 0
  foreach tree_size [lrange $sizes 0 end-1] {
    incr start $tree_size
    set chain 0
    while {($chain + 1) * $size / $chains < $start} { incr chain }
    if {($chain + 1) * $size / $chains != $start} { lset changes $chain [expr {[lindex $changes $chain] + 1}] }
  }
  tcl::mathfunc::max {*}$changes
}

# A set of trees stands alone if it splits into whole chains, each within
# SCAN_LENGTH_SLACK flops of the mean length. Its walk is the one with the
# fewest tree changes in any chain, then the shortest, which puts a small
# tree at one end rather than between two large ones.
set chain_count $::env(SCAN_CHAINS)
set mean        [expr {double([llength $flops]) / $chain_count}]
set slack       $::env(SCAN_LENGTH_SLACK)
for {set mask 1} {$mask < (1 << $count)} {incr mask} {
  set size 0
  for {set tree 0} {$tree < $count} {incr tree} {
    if {($mask >> $tree) & 1} { incr size [llength [dict get $trees [lindex $roots $tree]]] }
  }
  set chains [expr {round($size / $mean)}]
  if {$chains < 1} continue
  set low  [expr {$size / $chains}]
  set high [expr {($size + $chains - 1) / $chains}]
  if {abs($low - $mean) > $slack || abs($high - $mean) > $slack} continue

  set chosen ""
  for {set last 0} {$last < $count} {incr last} {
    if {![info exists walk($mask,$last)]} continue
    set candidate [list [most_changes [walk_order $mask $last] $chains] $walk($mask,$last)]
    if {$chosen eq "" || [lindex $candidate 0] < [lindex $chosen 0]
        || ([lindex $candidate 0] == [lindex $chosen 0] && [lindex $candidate 1] < [lindex $chosen 1])} {
      set chosen [concat $candidate $last]
    }
  }
  if {$chosen eq ""} continue
  lassign $chosen changes length last
  set whole($mask) [list $chains $high $changes $length $last]
}

# Every latch joins two trees, so the trees are split into as many sets
# as possible that stand alone, then by the longest chain, the most tree
# changes in a chain and the walk.
proc better {score other} {
  foreach key {0 1 2 3} sign {-1 1 1 1} {
    set a [expr {$sign * [lindex $score $key]}]
    set b [expr {$sign * [lindex $other $key]}]
    if {$a != $b} { return [expr {$a < $b}] }
  }
  return 0
}

set best(0) [list 0 0 0 0.0 {}]
for {set mask 1} {$mask < (1 << $count)} {incr mask} {
  set lowest [expr {$mask & -$mask}]
  for {set part $mask} {$part > 0} {set part [expr {($part - 1) & $mask}]} {
    set rest [expr {$mask ^ $part}]
    if {!($part & $lowest) || ![info exists whole($part)] || ![info exists best($rest)]} continue
    lassign $best($rest) sets longest most length parts
    lassign $whole($part) - high changes walked
    set score [list [expr {$sets + 1}] [expr {max($longest, $high)}] [expr {max($most, $changes)}] \
      [expr {$length + $walked}] [concat $parts $part]]
    if {![info exists best($mask)] || [better $score $best($mask)]} {
      set best($mask) $score
    }
  }
}
set all [expr {(1 << $count) - 1}]
if {![info exists best($all)]} {
  error "Scan stitch: no split of $count clock trees gives $chain_count chains within $slack flops of $mean"
}
set sets [lindex $best($all) 4]
set total 0
foreach part $sets { incr total [lindex $whole($part) 0] }
if {$total != $chain_count} { error "Scan stitch: the tree sets give $total chains, not $chain_count" }

# ---------------------------------------------------------------------------
# Walk by location
# ---------------------------------------------------------------------------

# Each tree is walked in a serpentine of 5 um strips. Of the four corners
# at which it can start, the one is taken that joins the tree before it and
# leads towards the tree after it.
proc serpentine {members strip flip_x flip_y} {
  set keyed {}
  foreach inst $members {
    lassign [location $inst] x y
    if {$flip_x} { set x [expr {-$x}] }
    if {$flip_y} { set y [expr {-$y}] }
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc gap {inst point} {
  lassign [location $inst] x0 y0
  lassign $point x1 y1
  expr {hypot($x1 - $x0, $y1 - $y0)}
}

set strip [expr {5 * [$block getDbUnitsPerMicron]}]
set chains {}
foreach part $sets {
  lassign $whole($part) share - - - last
  set order [walk_order $part $last]

  set walked {}
  foreach tree $order position [lrange $order 1 end] {
    set members [dict get $trees [lindex $roots $tree]]
    set chosen ""
    foreach flips {{0 0} {1 0} {0 1} {1 1}} {
      set candidate [serpentine $members $strip {*}$flips]
      set cost 0.0
      if {[llength $walked]} { set cost [gap [lindex $walked end] [location [lindex $candidate 0]]] }
      if {$position ne ""} { set cost [expr {$cost + [gap [lindex $candidate end] [lindex $centres $position]]}] }
      if {$chosen eq "" || $cost < $least} {
        set chosen $candidate
        set least $cost
      }
    }
    lappend walked {*}$chosen
  }

  set size [llength $walked]
  for {set index 0} {$index < $share} {incr index} {
    lappend chains [lrange $walked [expr {$index * $size / $share}] [expr {($index + 1) * $size / $share - 1}]]
  }
}

# ---------------------------------------------------------------------------
# Chain ends and tree changes
# ---------------------------------------------------------------------------

# Neither a scan output nor a lockup latch may read a synchronizer's first
# stage, since either would be a second load on a stage that must feed the
# next stage alone. So a run of one tree that ends a chain or meets a latch,
# and would end on a synchronizer stage or on a flop fed straight from
# another clock tree or from a port, ends on its nearest other flop instead.
# Synchronizer stages are known by name, since a buffer may stand between
# them and the other clock's flop.
proc root_of {flop} {
  clock_root [[$flop findITerm CLK] getNet]
}

proc first_stage {flop} {
  if {[string match *.stage_first* [$flop getName]]} { return 1 }
  set net [[$flop findITerm D] getNet]
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} { return 0 }
  expr {[root_of [$driver getInst]] ne [root_of $flop]}
}

set ordered {}
foreach members $chains {
  set runs {}
  set run {}
  foreach flop $members {
    if {[llength $run] && [root_of $flop] ne [root_of [lindex $run end]]} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  lappend runs $run

  set members {}
  foreach run $runs {
    for {set last [expr {[llength $run] - 1}]} {$last >= 0} {incr last -1} {
      if {![first_stage [lindex $run $last]]} break
    }
    if {$last < 0} { error "Scan stitch: every flop of a run on [root_of [lindex $run 0]] is a first stage" }
    set tail [lindex $run $last]
    lappend members {*}[lreplace $run $last $last] $tail
  }
  lappend ordered $members
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# Chains are paired with scan ports in the order of their first flop's x and
# the ports' x along the south edge.
proc port_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $box xMin
}

set ports {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  lappend ports [list [port_x $block "scan_in\[$bit\]"] $bit]
}
set ports [lsort -integer -index 0 $ports]
set ordered [lsort -integer -index 0 [lmap members $ordered {
  list [lindex [location [lindex $members 0]] 0] $members
}]]

# A lockup latch, open while the clock of the flop before it is low, stands
# wherever a chain passes to another tree. It is clocked from that flop's
# own clock net and placed on it, so that the tree builder hangs it on the
# same branch, and the next tree's flop takes the bit half a scan period
# after it was launched, whatever the skew between the trees.
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} { error "Scan stitch: no cell $::env(SCAN_LOCKUP_CELL)" }

set report [open $::env(REPORTS)/scan_chains.rpt w]
set latches [open $::env(REPORTS)/scan_lockups.rpt w]
puts $report [format "%-6s %-6s %-8s %s" chain length lockups "first / last"]
puts $latches [format "%-20s %-34s %-34s %s" latch from to "at (um)"]
set dbu [$block getDbUnitsPerMicron]
set lockup_count 0
foreach chain $ordered port $ports {
  lassign $chain - members
  set bit [lindex $port 1]
  set scan_in  [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]

  set previous [$scan_in getNet]
  set launching ""
  set lockups 0
  foreach flop $members {
    if {$launching ne "" && [root_of $flop] ne [root_of $launching]} {
      set name scan_lockup_${bit}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launching findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      lassign [location $launching] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED

      puts $latches [format "%-20s %-34s %-34s (%.1f, %.1f)" $name [root_of $launching] [root_of $flop] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr lockups
    }

    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[set previous [$output getNet]] eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    set launching $flop
  }
  incr lockup_count $lockups

  # The scan output leaves its tie cell for the last flop's net; the tie
  # goes once no port is left on it.
  set old [$scan_out getNet]
  $scan_out connect $previous
  if {![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $old
  }

  puts $report [format "%-6s %-6s %-8s %s / %s" $bit [llength $members] $lockups \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
close $latches
global_connect

puts "Scan stitch: [llength $flops] flops in [llength $ordered] chains over $count clock trees in [llength $sets] sets, $lockup_count lockup latches"

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
