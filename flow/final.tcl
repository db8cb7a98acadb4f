# ---------------------------------------------------------------------------
# final.tcl : final database, netlist, parasitics and timing
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
source flow/scenes.tcl

# The DEF is written ahead of extraction, which drops the router's patches.
file mkdir $::env(FINAL_DIR)
set final $::env(FINAL_DIR)/$::env(DESIGN_TOP)
write_db  $final.odb
write_def $final.def
write_verilog $final.v

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef

set report $::env(REPORTS)/12_final.rpt
write_stage_report $report $::env(REPORTS)/12_final_worst.rpt
report_clock_latency -digits 1 >> $report
