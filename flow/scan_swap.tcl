# ---------------------------------------------------------------------------
# scan_swap.tcl : replace flops by their scan twins
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)

set block [ord::get_db_block]
set db    [ord::get_db]

# Every DFFHQN flop takes the SDFH of the same drive and flavour, with its
# scan enable on the scan_en port. Flops with asynchronous controls (the
# reset synchronizers) have no twin and stay out of scan. The twin has two
# more pins, so the flop is built anew under its own name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
