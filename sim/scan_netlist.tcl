# ---------------------------------------------------------------------------
# scan_netlist.tcl : stitched netlist with scan outputs for simulation
# ---------------------------------------------------------------------------

read_db $::env(SCAN_ODB)

set block [ord::get_db_block]

# Taps have no simulation model
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_MASTER)} { odb::dbInst_destroy $inst }
}

write_verilog $::env(SCAN_NETLIST)
