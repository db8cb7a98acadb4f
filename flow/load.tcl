# ---------------------------------------------------------------------------
# load.tcl : technology views and slow-corner libraries
# ---------------------------------------------------------------------------

source flow/technology.tcl

foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
