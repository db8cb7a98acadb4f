# ---------------------------------------------------------------------------
# views.tcl : hand-off abstract and timing view of one corner
# ---------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, with only
# that corner's libraries loaded, so that no view takes another corner's
# delays.
source flow/technology.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(VIEW_SPEF)

set view $::env(VIEW_DIR)/$::env(DESIGN_TOP)
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) $view.$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view.lef
}
