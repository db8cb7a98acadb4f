# ---------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone hand-off constraints of one mode
# ---------------------------------------------------------------------------

source scripts/handoff_session.tcl
set source_sdc $::env(HANDOFF_SDC)
read_sdc $source_sdc

# ---------------------------------------------------------------------------
# Arrival procedure
# ---------------------------------------------------------------------------

# Early and late arrival of a clock's rising edge at a pin, in ps
proc pin_arrival {clock pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

# Command words of the procedure's answer, with the reference pin as a query
# that names exactly that pin
proc plain_words {words} {
  set plain {}
  foreach {option value} $words {
    if {$option eq "-reference_pin"} {
      set name [string map {[ \\[ ] \\]} [get_full_name $value]]
      set query "\[get_pins {$name}\]"
      set found [eval [string range $query 1 end-1]]
      if {[llength $found] != 1 || [get_full_name $found] ne [get_full_name $value]} {
        error "the query $query does not name [get_full_name $value] alone"
      }
      lappend plain $option $query
    } else {
      lappend plain $option $value
    }
  }
  return [join $plain " "]
}

set record [open $::env(HANDOFF_RECORD) w]
puts $record [format "%-9s %-6s %9s %9s %9s  %s" clock scene mean early late pin]

# The lines of a constraints file without its ruled banner
proc without_banner {lines} {
  if {[regexp {^# -+$} [lindex $lines 0]] && [regexp {^# -+$} [lindex $lines 2]]} {
    return [lrange $lines 3 end]
  }
  return $lines
}

# A grade's constraints read the shared file from the project's root; its
# lines are taken in at that point, without its banner, so that the result
# stands alone.
proc constraint_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set expanded {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> included]} {
      lappend expanded "# From $included"
      lappend expanded {*}[without_banner [constraint_lines $included]]
    } else {
      lappend expanded $line
    }
  }
  return $expanded
}
set source_lines [constraint_lines $source_sdc]

# ---------------------------------------------------------------------------
# Memory masters
# ---------------------------------------------------------------------------

# The shared files derate the masters that memory_masters names, which a
# derivative sets before it reads them. The hand-off text names the
# layout's masters outright, so that its derate does not follow a variable
# that the reader may have set, and the comment above the derate loses its
# sentences on the variable.
if {![info exists ::memory_masters]} {
  error "$source_sdc sets no memory_masters"
}
set memory_list "{[join [lmap master $::memory_masters { string cat */ $master }] { }]}"

set start [lsearch -regexp $source_lines {^\s*if \{!\[info exists memory_masters\]\}}]
set end   [lindex [lsearch -all -regexp $source_lines {\$memory_cells\M}] end]
if {$start < 0 || $end eq "" || $end < $start} {
  error "no memory derate on memory_masters in $source_sdc"
}
set first $start
while {$first > 0 && [regexp {^#} [lindex $source_lines $first-1]]} {
  incr first -1
}
set text [join [lmap line [lrange $source_lines $first $start-1] { regsub {^#\s*} $line {} }] " "]
set kept [lsearch -all -inline -not [split [string map {". " ".\n"} $text] "\n"] *memory_masters*]

set resolved {}
set line "#"
foreach word [regexp -all -inline {\S+} [join $kept " "]] {
  if {[string length "$line $word"] > 76} {
    lappend resolved $line
    set line "#"
  }
  append line " $word"
}
if {$line ne "#"} {
  lappend resolved $line
}
foreach line [lrange $source_lines $start $end] {
  if {[regexp {\$memory_cells\M} $line]} {
    lappend resolved [string map [list {$memory_cells} $memory_list] $line]
  }
}
set source_lines [lreplace $source_lines $first $end {*}$resolved]
set source_lines [lsearch -all -inline -not -regexp $source_lines {^\s*set\s+memory_masters\s}]

# ---------------------------------------------------------------------------
# Stand-alone text
# ---------------------------------------------------------------------------

# The source's own banner gives way to the generated one; every other line
# is kept, with each call of the arrival procedure replaced by the words it returned.
set body [without_banner $source_lines]
set name [file tail $::env(HANDOFF_OUT)]
set out_lines [list \
  "# ---------------------------------------------------------------------------" \
  "# $name : stand-alone $::env(HANDOFF_MODE) mode constraints of $::env(DESIGN_TOP)" \
  "# ---------------------------------------------------------------------------" \
  "# Generated by scripts/handoff_sdc.tcl from $source_sdc on the final layout" \
  "# with its parasitics; make views writes it again. Do not edit."]

# The procedure also propagates every clock once the tree is built, which the
# hand-off text must then say itself.
set propagated {}
foreach clock [all_clocks] {
  if {[$clock is_propagated]} { lappend propagated [get_full_name $clock] }
}

set replaced {}
foreach line $body {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} continue
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict size $replaced]} {
      lappend out_lines "# The clock trees are built, so the clocks are propagated."
      lappend out_lines "set_propagated_clock \[get_clocks {$propagated}\]"
      lappend out_lines ""
    }
    set words [at_mean_arrival $clock]
    set plain [plain_words $words]
    dict set replaced $variable $plain
    lappend out_lines "# $clock at its mean arrival: the register clock pin nearest the mean"
    lappend out_lines "# arrival of the clock's registers at every corner, in ps."
    set at [lsearch $words -reference_pin]
    set pin [expr {$at < 0 ? "" : [lindex $words $at+1]}]
    foreach scene {slow fast} {
      set mean [mean_clock_arrival $clock $scene]
      if {$pin eq ""} {
        lappend out_lines [format "#   %-5s mean %8.3f, no reference pin" $scene $mean]
        continue
      }
      lassign [pin_arrival $clock $pin $scene] early late
      lappend out_lines [format "#   %-5s mean %8.3f, reference pin early %8.3f, late %8.3f" $scene $mean $early $late]
      puts $record [format "%-9s %-6s %9.3f %9.3f %9.3f  %s" $clock $scene $mean $early $late [get_full_name $pin]]
    }
    continue
  }
  dict for {variable plain} $replaced {
    set line [string map [list "{*}\$$variable" $plain] $line]
  }
  lappend out_lines $line
}
close $record

# Nothing of the procedure may be left in the result.
set text [join $out_lines "\n"]
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $text found]} {
  error "the hand-off text still uses the arrival procedure ($found)"
}
if {[regexp {memory_masters|memory_cells} $text found]} {
  error "the hand-off text still uses $found"
}
dict for {variable plain} $replaced {
  if {[regexp "\\\$$variable\\M" $text]} {
    error "\$$variable is used in a form that the generator does not replace"
  }
}

set out [open $::env(HANDOFF_OUT) w]
puts -nonewline $out $text
close $out
puts "Wrote $::env(HANDOFF_OUT) with [dict size $replaced] answers of the arrival procedure"
