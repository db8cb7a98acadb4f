# ---------------------------------------------------------------------------
# netlist.tcl : walks through the netlist by driver
# ---------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The cells between a pin of a net and the nearest register or clock cell
# behind it: buffers and inverters, then that cell.
proc cells_behind {net} {
  set found {}
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    lappend found $inst
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $found
}
