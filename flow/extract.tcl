# ---------------------------------------------------------------------------
# extract.tcl : parasitics of a layout from its DEF
# ---------------------------------------------------------------------------

source flow/technology.tcl
read_def $::env(EXTRACT_DEF)

# Cut resistances
# The technology LEF gives the cuts none, so each takes the kit's RC table
# value, given there in kilohms.
set rc_table [open $platform/setRC.tcl]
foreach line [split [read $rc_table] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_table

define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
