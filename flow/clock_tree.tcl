# ---------------------------------------------------------------------------
# clock_tree.tcl : clock trees and the memories' leaf buffers
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Clock wires on the upper layers
# The platform's clock estimate (51 ohm/um) is for a tree on the lower layers;
# the tree is routed on M5 and above, whose 19 ohm/um it is given here.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ---------------------------------------------------------------------------
# Root cells
# ---------------------------------------------------------------------------

# The three root gates take one cell, the six chain gates another and the
# four root multiplexers a third, so that the divided clocks track clk_dac at
# every corner and scan_clk enters every tree alike. They are kept from
# sizing for the same reason, and held where the placement put them, at the
# notch's inner corner: the tree builder would otherwise move each
# multiplexer towards its registers.
set roots {}
set dac_muxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clkgen\.u_gate_(dac|half|qtr)\.u_icg$} $name]} {
    replace_cell $name $::env(CTS_ROOT_GATE)_ASAP7_75t_$::env(CTS_ROOT_VT)
    lappend roots $name
  } elseif {[regexp {^u_clkgen\.u_gate_chain[01]_(dac|half|qtr)\.u_icg$} $name]} {
    replace_cell $name $::env(CTS_CHAIN_GATE)_ASAP7_75t_$::env(CTS_ROOT_VT)
    lappend roots $name
  } elseif {[regexp {^u_clkgen\.u_mux_(dac|half|qtr|mac)\.u_mux$} $name -> clock]} {
    replace_cell $name $::env(CTS_ROOT_MUX)_ASAP7_75t_$::env(CTS_ROOT_VT)
    lappend roots $name
    if {$clock eq "mac"} { set mac_mux [$inst findITerm Y] } else { lappend dac_muxes [$inst findITerm Y] }
  }
}
if {[llength $roots] != 13} {
  error "found [llength $roots] of the 13 root cells"
}

# Memory clock gates beside the clock pins
# Each memory's gate is put just outside the halo at the height of its
# clock pin, so that the gated net is a short stub and the tree builds its
# branch to the pin's own edge. The synthesized gate cannot drive the 25 fF
# clock pin within the slew limit, so it takes a larger cell of the tree's
# threshold.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked by a clock gate"
  }
  replace_cell [$gate getName] $::env(CTS_MEMORY_GATE)_ASAP7_75t_$::env(CTS_BUFFER_VT)
  lassign [lrange [$pin getAvgXY] end-1 end] pin_x pin_y
  set box [$inst getBBox]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $halo - $width}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $x [expr {$pin_y - $height / 2}]
  $gate setPlacementStatus PLACED
  lappend memory_gates [$gate getName]
}
set memory_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(MACRO_MASTERS) [[$inst getMaster] getName]] >= 0} { incr memory_count }
}
if {[llength $memory_gates] != $memory_count} {
  error "found [llength $memory_gates] of the $memory_count memory clock gates"
}

# The larger root cells can overlap their neighbours where they stand, and
# the memory gates stand on placed cells, so they are legalized before they
# are held. The memory gates are kept from sizing only once their clock
# inputs have been moved below.
detailed_placement
set_dont_touch $roots
foreach name [concat $roots $memory_gates] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The root multiplexers are not copied, so that each one drives a single
# tree and the clk_mac branch delay below has one place to go.
set buffers [lmap size $::env(CTS_BUFFER_SIZES) { format BUFx%s_ASAP7_75t_%s $size $::env(CTS_BUFFER_VT) }]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none -no_gate_clones

# ---------------------------------------------------------------------------
# Memory clock gates
# ---------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The builder may buffer a gate's output net, which has the memory as its
# only load. Those buffers are taken out, so that the gate drives the pin
# it stands beside.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
foreach inst $memories {
  set pin [$inst findITerm clk]
  set driver [driver_of [$pin getNet]]
  while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input_net [[$driver findITerm A] getNet]
    set output_net [[$driver findITerm Y] getNet]
    if {[llength [$output_net getITerms]] != 2} {
      error "[$inst getName]: buffer [$driver getName] under its clock gate drives other pins"
    }
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output_net
    $pin connect $input_net
    puts "[$inst getName]: buffer under the clock gate taken out"
    set driver [driver_of $input_net]
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    error "[$inst getName] is not clocked by a clock gate"
  }
  if {[llength [[$pin getNet] getITerms]] != 2} {
    error "[$inst getName] shares its gated clock with other pins"
  }
}

# Each gate stays on the leaf that the builder gave it, so the memory is
# clocked one gate delay after that leaf. Feeding the gates from the leaves'
# input net, as release 1.2 fed the memories' own leaf buffers, put all ten
# on one trunk net of clk_qtr, which broke the slew limit at the gates and
# slowed the branches below it by up to 50 ps. The memories' hold is left to
# the repair stages, which time it at SS and FF like any other. The arrivals
# are logged for the run record.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Clock pins of the registers that launch a memory's inputs or capture its
# read data
proc memory_registers {inst} {
  set name [$inst getName]
  set inputs [get_pins -quiet "$name/ce_in $name/we_in $name/addr_in* $name/wd_in*"]
  set outputs [get_pins -quiet "$name/rd_out*"]
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]]
  set pins {}
  foreach cell [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
    set clock [get_pins -quiet "$cell/CLK"]
    if {[llength $clock]} { lappend pins [get_full_name $clock] }
  }
  return $pins
}

foreach inst $memories {
  set gate [driver_of [[$inst findITerm clk] getNet]]
  set registers [memory_registers $inst]
  if {[llength $registers] == 0} {
    error "[$inst getName]: no register launches its inputs or captures its read data"
  }
  set arrivals [lsort -real [lmap pin $registers { get_property [get_pins $pin] arrival_max_rise }]]
  puts [format "%s: gate %s on %s, memory clocked at %.1f ps, its %d registers at %.1f to %.1f ps, median %.1f ps" \
    [$inst getName] [$gate getName] [[[$gate findITerm CLK] getNet] getName] \
    [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise] [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
}

set_dont_touch $memory_gates

# ---------------------------------------------------------------------------
# clk_mac branch delay
# ---------------------------------------------------------------------------

# In the shift mode scan_clk enters all four trees at their root
# multiplexers. The clk_mac tree is small and reaches its registers about
# 90 ps sooner than the clk_dac trees, so buffers are added after its
# multiplexer until the middles of the two arrival windows from scan_clk lie
# within half a buffer of each other. scan_clk is timed here as in the shift
# mode, and the functional constraints are restored after.

proc arrival_window {mux_outputs} {
  set arrivals {}
  foreach output $mux_outputs {
    foreach sink [sinks_below [$output getNet]] {
      lappend arrivals [get_property [get_pins $sink] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  return [list $earliest $latest [expr {($earliest + $latest) / 2.0}] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
}

# ---------------------------------------------------------------------------
# Delay chains
# ---------------------------------------------------------------------------

# Where a branch has few sinks, such as the registers that drive the root
# gates' enables, the builder matches the other branches with a chain of
# buffers that each drive only the next. It overshoots by up to a buffer,
# which set the largest clk_dac insertion of release 1.1. A chain buffer is
# taken out where that brings the median arrival of the sinks below it
# closer to the median of their clock's trees.
proc tree_top {inst} {
  while {$inst ne "" && [regexp {^BUF} [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return $inst
}

proc median_below {net} {
  set arrivals [lsort -real [lmap sink [sinks_below $net] { get_property [get_pins $sink] arrival_max_rise }]]
  lindex $arrivals [expr {[llength $arrivals] / 2}]
}

set links {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
    lappend links [$inst getName]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set medians [dict create [$mac_mux getInst] [lindex [arrival_window [list $mac_mux]] 3]]
set dac_median [lindex [arrival_window $dac_muxes] 3]
set removed 0
foreach name $links {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { set next_input $iterm }
  }
  set branch [[[$next_input getInst] findITerm Y] getNet]
  set median [expr {[dict exists $medians [tree_top $inst]] ? [dict get $medians [tree_top $inst]] : $dac_median}]
  set before [median_below $branch]
  $next_input disconnect
  $next_input connect $input
  estimate_parasitics -placement
  set after [median_below $branch]
  if {abs($after - $median) < abs($before - $median) && $before > $median} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    puts [format "delay chain: %s taken out, sinks below from %.1f to %.1f ps against %.1f ps" $name $before $after $median]
  } else {
    $next_input disconnect
    $next_input connect $output
  }
}
estimate_parasitics -placement
puts "delay chain: $removed of [llength $links] single-load tree buffers taken out"

# ---------------------------------------------------------------------------
# Output register leaves
# ---------------------------------------------------------------------------

# The tx buses are timed at the PHY's pins, so the clock's arrival at the
# output registers counts in full against the tx budget. Each leaf buffer of
# those registers is fed from one level higher while its earliest register
# still arrives no earlier than TX_CLOCK_LEAD ps before the mean arrival of
# the clk_dac registers, inside the sign-off's window for registers on port
# paths.
proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

set dac_pins {}
foreach pin [all_registers -clock clk_dac -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro]} { lappend dac_pins [get_full_name $pin] }
}

proc dac_mean {} {
  set total 0.0
  foreach pin $::dac_pins { set total [expr {$total + [clock_arrival $pin]}] }
  expr {$total / [llength $::dac_pins]}
}

set tx_leaves {}
set tx_count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_chain[01]\.u_output\.tx_(data|valid)} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  incr tx_count
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {[lsearch -exact $tx_leaves $leaf] < 0} { lappend tx_leaves $leaf }
}
if {$tx_count != 50} {
  error "found $tx_count of the 50 output registers"
}

# A delay buffer is taken out again by joining its loads to its input net.
proc bypass_buffer {buffer} {
  set inst   [[ord::get_db_block] findInst $buffer]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc arrivals_of {sinks} {
  lsort -real [lmap sink $sinks { clock_arrival $sink }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [dac_mean]
set lowest [expr {$mean - $::env(TX_CLOCK_LEAD)}]
set tx_buffers {}
foreach leaf $tx_leaves {
  set leaf_name [$leaf getName]
  set leaf_input [$leaf findITerm A]
  set sinks [sinks_below [[$leaf findITerm Y] getNet]]
  set before [lindex [arrivals_of $sinks] end]
  set parent_net [$leaf_input getNet]
  set parent [driver_of $parent_net]
  set fed "kept"
  if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
    $leaf_input disconnect
    $leaf_input connect [[$parent findITerm A] getNet]
    estimate_parasitics -placement
    if {[lindex [arrivals_of $sinks] 0] >= $lowest} {
      set fed "one level higher"
    } else {
      # One level is more than the lead allows, so a single buffer of the
      # largest size that keeps the earliest register inside it goes ahead of
      # the leaf.
      foreach size [lsort -integer -decreasing $::env(TX_DELAY_SIZES)] {
        set buffer [insert_buffer -buffer_cell BUFx${size}_ASAP7_75t_$::env(CTS_BUFFER_VT) \
          -load_pins [get_pins $leaf_name/A] -buffer_name tx_clock_delay -net_name tx_clock_delay]
        estimate_parasitics -placement
        if {[lindex [arrivals_of $sinks] 0] >= $lowest} {
          lappend tx_buffers $buffer
          set fed "one level higher through BUFx$size"
          break
        }
        bypass_buffer [get_full_name $buffer]
        estimate_parasitics -placement
      }
      if {$fed eq "kept"} {
        $leaf_input disconnect
        $leaf_input connect $parent_net
        estimate_parasitics -placement
      }
    }
    if {$fed ne "kept" && [llength [$parent_net getITerms]] == 1} {
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $parent_net
      estimate_parasitics -placement
    }
  }
  set after [arrivals_of $sinks]
  puts [format "output leaf %s: %d sinks, %s, latest from %.1f to %.1f ps, earliest %.1f ps, clk_dac mean %.1f ps, lowest %.1f ps" \
    $leaf_name [llength $sinks] $fed $before [lindex $after end] [lindex $after 0] $mean $lowest]
}
if {[llength $tx_buffers]} {
  set_dont_touch $tx_buffers
}

set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [arrival_window $dac_muxes] dac_earliest dac_latest dac_middle
lassign [arrival_window [list $mac_mux]] mac_earliest mac_latest mac_middle
puts [format "scan_clk arrival: clk_dac trees %.1f to %.1f ps, clk_mac tree %.1f to %.1f ps" \
  $dac_earliest $dac_latest $mac_earliest $mac_latest]

set mac_root [$mac_mux getInst]
unset_dont_touch [get_cells [$mac_root getName]]
set delay_cell [lindex $buffers 0]
set delay_buffers {}
set step 0.0
while {$dac_middle - $mac_middle > $step / 2.0} {
  if {[llength $delay_buffers] >= 24} {
    error "the clk_mac tree is still [expr {$dac_middle - $mac_middle}] ps early after 24 buffers"
  }
  set before $mac_middle
  lappend delay_buffers [insert_buffer -buffer_cell $delay_cell -net [get_nets [[$mac_mux getNet] getName]] \
    -buffer_name clk_mac_delay -net_name clk_mac_delay]
  estimate_parasitics -placement
  lassign [arrival_window [list $mac_mux]] mac_earliest mac_latest mac_middle
  set step [expr {$mac_middle - $before}]
}
set_dont_touch $delay_buffers
set_dont_touch [get_cells [$mac_root getName]]
puts [format "clk_mac tree: %d buffers added, scan_clk arrival %.1f to %.1f ps" \
  [llength $delay_buffers] $mac_earliest $mac_latest]

# ---------------------------------------------------------------------------
# scan_clk branch delays
# ---------------------------------------------------------------------------

# The functional clock reaches the three clk_dac root multiplexers through
# root gates that the builder places at different depths, so the trees below
# them differ in insertion by up to a few buffers, and scan_clk, which enters
# every multiplexer at once, sees that difference as skew. Buffers are added
# on the scan_clk input of each early multiplexer while they bring the median
# arrival of its tree closer to the latest tree's. The functional paths do not
# pass them.
proc scan_input {mux_output} {
  set mux [$mux_output getInst]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set drivers [get_fanin -to [get_pins "[$mux getName]/[[$iterm getMTerm] getName]"] -startpoints_only]
    if {[lsearch -exact [get_full_name $drivers] scan_clk] >= 0} { return "[$mux getName]/[[$iterm getMTerm] getName]" }
  }
  error "no scan_clk input on [$mux getName]"
}

set mux_outputs [concat $dac_muxes [list $mac_mux]]
set latest_middle -1e9
foreach output $mux_outputs {
  set latest_middle [expr {max($latest_middle, [lindex [arrival_window [list $output]] 3])}]
}

# A buffer that leaves the window further from the latest one than before is
# taken out again.
set scan_buffers {}
foreach output $mux_outputs {
  set pin [scan_input $output]
  unset_dont_touch [get_cells [[$output getInst] getName]]
  set middle [lindex [arrival_window [list $output]] 3]
  set added 0
  while {$latest_middle - $middle > 0} {
    if {$added >= 8} {
      error "[$output getInst] is still [expr {$latest_middle - $middle}] ps early on scan_clk after 8 buffers"
    }
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -buffer_name scan_clk_delay -net_name scan_clk_delay]
    estimate_parasitics -placement
    set later [lindex [arrival_window [list $output]] 3]
    if {abs($later - $latest_middle) >= abs($latest_middle - $middle)} {
      bypass_buffer [get_full_name $buffer]
      estimate_parasitics -placement
      break
    }
    lappend scan_buffers $buffer
    incr added
    set middle $later
  }
  set_dont_touch [get_cells [[$output getInst] getName]]
  puts [format "scan_clk into %s: %d buffers, median arrival %.1f ps against %.1f ps" \
    [[$output getInst] getName] $added $middle $latest_middle]
}
if {[llength $scan_buffers]} {
  set_dont_touch $scan_buffers
}

# ---------------------------------------------------------------------------
# Lockup latch leaves
# ---------------------------------------------------------------------------

# A lockup latch opens on the falling edge, which its tree delays more than
# the rising one that the builder balances; on the long clk_mac trunk by over
# 30 ps. Where a latch opens after the median scan_clk arrival, its leaf
# buffer is fed from one level higher, and put back if that leaves the latch
# further from the median. A buffer left without loads is removed.
set scan_middle [lindex [arrival_window $mux_outputs] 3]
set half_period [expr {[get_property [get_clocks scan_clk] period] / 2.0}]

proc latch_opening {latch half_period} {
  expr {[get_property [get_pins $latch/CLK] arrival_max_fall] - $half_period}
}

# Repair before the tree may have sized a latch or changed its threshold.
# The latches are listed first, since the loop can remove a buffer.
set lockup_family [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $::env(SCAN_LOCKUP_CELL) x]
set latches {}
foreach inst [$block getInsts] {
  if {[string match $lockup_family* [[$inst getMaster] getName]]} { lappend latches $inst }
}
foreach inst $latches {
  set latch [$inst getName]
  set opening [latch_opening $latch $half_period]
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  set parent_net [[$leaf findITerm A] getNet]
  set parent [driver_of $parent_net]
  if {$opening - $scan_middle <= 0 || $parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
    puts [format "%s opens at %.1f ps against %.1f ps, kept" $latch $opening $scan_middle]
    continue
  }
  set leaf_input [$leaf findITerm A]
  $leaf_input disconnect
  $leaf_input connect [[$parent findITerm A] getNet]
  estimate_parasitics -placement
  set earlier [latch_opening $latch $half_period]
  if {abs($earlier - $scan_middle) >= abs($opening - $scan_middle)} {
    $leaf_input disconnect
    $leaf_input connect $parent_net
    estimate_parasitics -placement
    puts [format "%s opens at %.1f ps against %.1f ps, kept" $latch $opening $scan_middle]
  } else {
    puts [format "%s opens at %.1f ps against %.1f ps, fed from %s: %.1f ps" $latch $opening $scan_middle \
      [$parent getName] $earlier]
    if {[llength [$parent_net getITerms]] == 1} {
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $parent_net
      estimate_parasitics -placement
    }
  }
}

delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports test_mode]

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree at the slow corner
# ---------------------------------------------------------------------------

set report $::env(REPORTS)/7_clock_tree.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
