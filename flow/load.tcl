# ---------------------------------------------------------------------------
# load.tcl : technology views and one corner's libraries
# ---------------------------------------------------------------------------

source flow/technology.tcl

# Libraries of the session's corner
# A session holds one corner only: with the slow and fast libraries loaded
# together, a divided clock takes the slow corner's latency up to its gate at
# the fast corner too, which puts hold 23 ps off the sign-off's.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set macro_libs [lrange $::env(LIBS_SLOW) end-[expr {[llength $::env(MACRO_MASTERS)] - 1}] end]
switch $corner {
  slow    { set corner_libs $::env(LIBS_SLOW) }
  typical { set corner_libs [concat $::env(LIBS_TYPICAL) $macro_libs] }
  fast    { set corner_libs [concat $::env(LIBS_FAST) $macro_libs] }
  default { error "unknown corner $corner" }
}
foreach lib $corner_libs {
  read_liberty $lib
}

# Setup repair moves
# With SETUP_BUFFERING at 0 setup repair sizes cells and swaps their
# threshold voltage but adds no buffers.
proc setup_repair_options {} {
  expr {$::env(SETUP_BUFFERING) ? {} : {-skip_buffering}}
}
