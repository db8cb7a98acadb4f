# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/netlist.tcl
read_db $::env(PREVIOUS)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# A domain is the clock gate, multiplexer or port that a flop's clock pin
# reaches through buffers and inverters only, so that no chain mixes
# branches of different roots or clock gates.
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domains [dict create]
foreach flop $flops {
  dict lappend domains [clock_root [[$flop findITerm CLK] getNet]] $flop
}

# ---------------------------------------------------------------------------
# Chains per domain
# ---------------------------------------------------------------------------

# Every domain gets one chain, and each further chain goes to the domain
# whose chains are longest, so the chains are shared by register counts.
set chain_count $::env(SCAN_CHAINS)
if {[dict size $domains] > $chain_count} {
  error "Scan stitch: [dict size $domains] clock domains for $chain_count chains"
}
set shares [dict map {root members} $domains { expr 1 }]
for {set left [expr {$chain_count - [dict size $domains]}]} {$left > 0} {incr left -1} {
  set longest ""
  set length 0
  dict for {root members} $domains {
    set each [expr {double([llength $members]) / [dict get $shares $root]}]
    if {$each > $length} {
      set longest $root
      set length $each
    }
  }
  dict incr shares $longest
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# A domain is cut into horizontal bands of equal counts, one a chain, and
# each band is walked in a serpentine of 5 um strips.
proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc serpentine {members strip} {
  set keyed {}
  foreach inst $members {
    lassign [location $inst] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set dbu   [$block getDbUnitsPerMicron]
set chains {}
dict for {root members} $domains {
  set by_y  [lmap entry [lsort -integer -index 0 [lmap inst $members { list [lindex [location $inst] 1] $inst }]] { lindex $entry 1 }]
  set count [dict get $shares $root]
  set total [llength $by_y]
  for {set part 0} {$part < $count} {incr part} {
    set band [lrange $by_y [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    lappend chains [list $root [serpentine $band [expr {5 * $dbu}]]]
  }
}

# ---------------------------------------------------------------------------
# Chain ends
# ---------------------------------------------------------------------------

# A scan output must never read a synchronizer's first stage, so a chain
# that would end on a synchronizer stage, or on a flop fed straight from
# another clock root or from a port, ends on the nearest other flop instead.
# Synchronizer stages are known by name, since a buffer may stand between
# them and the other clock's flop.
proc first_stage {flop} {
  if {[string match *.stage_first* [$flop getName]]} { return 1 }
  set net [[$flop findITerm D] getNet]
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} { return 0 }
  expr {[clock_root [[[$driver getInst] findITerm CLK] getNet]] ne [clock_root [[$flop findITerm CLK] getNet]]}
}

set ordered {}
foreach chain $chains {
  lassign $chain root members
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $members $last]]} break
  }
  if {$last < 0} { error "Scan stitch: every flop of a chain on $root is a first stage" }
  set tail [lindex $members $last]
  set members [concat [lreplace $members $last $last] [list $tail]]
  lappend ordered [list $root $members]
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
set ordered [lsort -integer -index 0 [lmap chain $ordered {
  list [lindex [location [lindex $chain 1 0]] 0] {*}$chain
}]]

set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-34s %s" chain length domain "first / last"]
foreach chain $ordered port $ports {
  lassign $chain x root members
  set bit [lindex $port 1]
  set scan_in  [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]

  set previous [$scan_in getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[set previous [$output getNet]] eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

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

  puts $report [format "%-6s %-6s %-34s %s / %s" $bit [llength $members] $root \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "Scan stitch: [llength $flops] flops in [llength $ordered] chains over [dict size $domains] clock domains"

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
