# ---------------------------------------------------------------------------
# layout_picture.tcl : picture of the final layout
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Fill and the supply straps are hidden, so cells, macros and signal wires show.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
