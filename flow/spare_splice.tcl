# ---------------------------------------------------------------------------
# spare_splice.tcl : database of the edited DEF with the routed nets
# ---------------------------------------------------------------------------

# The router's incremental read of a DEF takes no wiring, so the database is
# read whole from the spliced DEF. A high tie that no bit uses yet has one
# pin and no wire.
source flow/load.tcl
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

set list [open $::env(ECO_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: net $name is missing after the splice" }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "ECO: net $name has no wiring after the splice"
  }
}
puts "ECO: [llength $names] routed nets spliced"

# The DEF holds no dont_touch, so the spares are held again as the base held
# them, the flops aside, the used ones too: no later step may size them.
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "ECO: $held spare cells held"

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
