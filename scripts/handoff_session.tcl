# ---------------------------------------------------------------------------
# handoff_session.tcl : final layout at the slow and fast corners
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(HANDOFF_ODB)

# Both corners are loaded as scenes of one session, as the flow loads them,
# so that the arrival procedure takes the register nearest the mean at every
# corner and one constraints file serves both.
set macro_libs [lrange $::env(LIBS_SLOW) end-[expr {[llength $::env(MACRO_MASTERS)] - 1}] end]
foreach lib $::env(LIBS_FAST) {
  read_liberty $lib
}
define_scene slow -liberty $::env(LIBS_SLOW)
define_scene fast -liberty [concat $::env(LIBS_FAST) $macro_libs]
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
