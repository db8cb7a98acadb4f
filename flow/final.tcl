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
set summary [open $report w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary [format "%-11s setup %8.1f  hold %8.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $summary
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS)/12_final_worst.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS)/12_final_worst.rpt
