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

# The larger root cells can overlap their neighbours where they stand, so
# they are legalized before they are held.
detailed_placement
set_dont_touch $roots
foreach name $roots {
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
# Memory leaf buffers
# ---------------------------------------------------------------------------

# The tree builder clocks the memories from the register tree, each from a
# leaf buffer of its own; a shared leaf stops the stage.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads != 1} {
    error "[$inst getName] shares its clock leaf [$net getName] with [expr {$loads - 1}] other pins"
  }
  puts "[$inst getName] is clocked by [$net getName] alone"
}

# ---------------------------------------------------------------------------
# clk_mac branch delay
# ---------------------------------------------------------------------------

# In the shift mode scan_clk enters all four trees at their root
# multiplexers. The clk_mac tree is small and reaches its registers about
# 90 ps sooner than the clk_dac trees, so buffers are added after its
# multiplexer until the middles of the two arrival windows from scan_clk lie
# within half a buffer of each other. scan_clk is timed here as in the shift
# mode, and the functional constraints are restored after.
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

proc arrival_window {mux_outputs} {
  set earliest 1e9
  set latest -1e9
  foreach output $mux_outputs {
    foreach sink [sinks_below [$output getNet]] {
      set arrival [get_property [get_pins $sink] arrival_max_rise]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return [list $earliest $latest [expr {($earliest + $latest) / 2.0}]]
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
