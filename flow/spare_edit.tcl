# ---------------------------------------------------------------------------
# spare_edit.tcl : spare cells rewired on the routed database
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# A held spare refuses a new connection (ODB-0370), so each used one is
# released first. Every net that gains or loses a pin loses its wire and is
# routed again.
set changed {}
set used 0
set moved 0
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {$words eq ""} continue
  switch [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} { error "ECO: net [lindex $words 1] exists already" }
      odb::dbNet_create $block [lindex $words 1]
      lappend changed [lindex $words 1]
    }
    spare {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL" || ![string match spare_* [lindex $words 1]]} { error "ECO: no spare [lindex $words 1]" }
      $inst setDoNotTouch 0
      incr used
    }
    pin {
      lassign $words - name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "ECO: no cell $name" }
      set iterm [$inst findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} { error "ECO: no pin $name/$pin or net $net_name" }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} continue
        lappend changed [$old getName]
        $iterm disconnect
      }
      if {![string match spare_* $name]} { incr moved }
      $iterm connect $net
      lappend changed $net_name
    }
    default { error "ECO: unread line: $line" }
  }
}
close $patch

set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} { error "ECO: net $name is a clock or supply net" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set list [open $::env(ECO_NETS) w]
puts $list [join $changed "\n"]
close $list
puts [format "ECO: %d spares used, %d loads moved, %d nets to route" $used $moved [llength $changed]]

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
