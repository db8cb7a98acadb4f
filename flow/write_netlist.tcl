# ---------------------------------------------------------------------------
# write_netlist.tcl : netlist copy for the equivalence check
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)

set block [ord::get_db_block]

# The RTL drives no scan outputs and has no taps, so the copy has neither.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_MASTER)} { odb::dbInst_destroy $inst }
}

write_verilog $::env(NETLIST_OUT)
