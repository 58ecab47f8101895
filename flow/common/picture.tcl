# ===================================================================
# picture.tcl  Layout picture of a DEF
# ===================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical*" visible false
save_image -width 1400 $::env(PICTURE_PNG)
