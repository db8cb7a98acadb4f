# ---------------------------------------------------------------------------
# layout_picture.tcl : picture of the final layout
# ---------------------------------------------------------------------------

source flow/technology.tcl
read_def $::env(PICTURE_DEF)

# Fill and the supply straps are hidden, so cells, macros and signal wires show.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
