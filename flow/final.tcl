# ---------------------------------------------------------------------------
# final.tcl : final database, netlist, parasitics and timing
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl

# The slow session writes the final views; the DEF goes ahead of extraction,
# which drops the router's patches. Other corners read its parasitics.
set final $::env(FINAL_DIR)/$::env(DESIGN_TOP)
if {$corner eq "slow"} {
  file mkdir $::env(FINAL_DIR)
  write_db  $final.odb
  write_def $final.def
  write_verilog $final.v
  time_extracted $final.spef $final.def
} else {
  read_spef $final.spef
}

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

set report $::env(REPORTS)/12_final_$corner.rpt
write_stage_report $report $::env(REPORTS)/12_final_${corner}_worst.rpt
report_clock_latency -digits 1 >> $report
