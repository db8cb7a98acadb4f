# ---------------------------------------------------------------------------
# views.tcl : hand-off abstract and timing view of one corner
# ---------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, with only
# that corner's libraries loaded, so that no view takes another corner's
# delays.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}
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
