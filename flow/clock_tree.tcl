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

# The three root gates take one cell, and the six chain gates another, so
# that the divided clocks track clk_dac at every corner. They are kept from
# sizing for the same reason.
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clkgen\.u_gate_(dac|half|qtr)\.u_icg$} $name]} {
    replace_cell $name $::env(CTS_ROOT_GATE)_ASAP7_75t_$::env(CTS_ROOT_VT)
    lappend roots $name
  } elseif {[regexp {^u_clkgen\.u_gate_chain[01]_(dac|half|qtr)\.u_icg$} $name]} {
    replace_cell $name $::env(CTS_CHAIN_GATE)_ASAP7_75t_$::env(CTS_ROOT_VT)
    lappend roots $name
  }
}
set_dont_touch $roots

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

set buffers [lmap size $::env(CTS_BUFFER_SIZES) { format BUFx%s_ASAP7_75t_%s $size $::env(CTS_BUFFER_VT) }]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none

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
