# ---------------------------------------------------------------------------
# scan_netlist.tcl : stitched netlist with scan outputs for simulation
# ---------------------------------------------------------------------------

read_db $::env(SCAN_ODB)

set block [ord::get_db_block]

# Taps and fill have no simulation model
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TAP_MASTER) || [$master getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}

write_verilog $::env(SCAN_NETLIST)
