# ---------------------------------------------------------------------------
# technology.tcl : technology, cell and memory views
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}
