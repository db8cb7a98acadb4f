# ---------------------------------------------------------------------------
# pin_cells.tcl : sample outputs and clock root beside their pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/netlist.tcl

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Sample outputs
# ---------------------------------------------------------------------------

# The PHY times tx* at its own pins, so each output register and its port
# buffers are LVT cells placed beside their pin, 2 um inside the notch face.
# Detailed placement legalizes them.
set inset [expr {2 * $dbu}]
set samples 0
foreach bterm [$block getBTerms] {
  if {![string match tx* [$bterm getName]]} continue
  set cells [cells_behind [$bterm getNet]]
  foreach inst $cells {
    if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_L faster]} {
      replace_cell [$inst getName] $faster
    }
  }
  incr samples
  lassign [pin_centre $bterm] x y
  set step 0
  foreach inst $cells {
    if {[string match tx0* [$bterm getName]]} {
      $inst setLocation [expr {$x - $inset - $step}] $y
      incr step [[$inst getMaster] getWidth]
    } else {
      $inst setLocation $x [expr {$y - $inset - $step}]
      incr step [[$inst getMaster] getHeight]
    }
  }
}

# ---------------------------------------------------------------------------
# Clock root
# ---------------------------------------------------------------------------

# The root clock gates and multiplexers, and the registers that enable the
# gates, gather at the notch's inner corner beside the clk_dac pin.
set corner [pin_centre [$block findBTerm clk_dac]]
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match u_clkgen.u_mux_* [$inst getName]]} {
    lappend clock_cells $inst
    if {[string match ICG* $master]} {
      lappend clock_cells {*}[cells_behind [[$inst findITerm ENA] getNet]]
    }
  }
}
set column 0
foreach inst [lsort -unique $clock_cells] {
  $inst setLocation [expr {[lindex $corner 0] - (6 + 2 * ($column % 4)) * $dbu}] \
                    [expr {[lindex $corner 1] - (6 + ($column / 4)) * $dbu}]
  incr column
}
puts "Moved $samples sample outputs and [llength [lsort -unique $clock_cells]] clock cells to their pins"
