# ---------------------------------------------------------------------------
# synth.tcl : synthesis of chitral_ulsw to ASAP7 gates
# ---------------------------------------------------------------------------

# Libraries
# The kit's files (ps, fF) come first, since the first sets the units; the
# macros' files (ns, pF) end the list.
foreach lib $env(LIBS_SLOW) {
  read_liberty $lib
}

# Cells kept out of mapping
# Scan flops come only from the swap after the floorplan.
set_dont_use [concat $env(DONT_USE_CELLS) SDF*]

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(THREADS)

# Sources
set top       $env(DESIGN_TOP)
set file_list $env(RTL_FILE_LIST)
set sources {}
set includes {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    lappend includes {*}[split [string trimright $folder +] +]
  } else {
    lappend sources $line
  }
}
set include_options {}
foreach folder $includes { lappend include_options -include $folder }
read_rtl -top $top {*}$include_options $sources

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# Clock cells instantiated by name
# The root gate of clk_dac is enabled from a register that is constant
# after reset, so the gates and the multiplexer cells are held.
set clock_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
lappend clock_cells {*}[get_cells -quiet u_clkgen.u_mux_*.*]
puts "Holding [llength $clock_cells] clock gate and multiplexer cells"
set_dont_touch $clock_cells

# Revision ties
# Each bit of the REVISION register is read from a tie cell of its own, and
# a later revision rewires bits in metal. The nets are held with the cells,
# so that the constants are not folded into the read-back logic.
set revision_ties [get_cells -quiet u_config.g_revision*]
set revision_nets [get_nets -quiet u_config.revision*]
if {[llength $revision_ties] != 16 || [llength $revision_nets] != 16} {
  error "Found [llength $revision_ties] revision tie cells and [llength $revision_nets] nets, not 16 of each"
}
puts "Holding [llength $revision_ties] revision tie cells and their nets"
set_dont_touch $revision_ties
set_dont_touch $revision_nets

set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
