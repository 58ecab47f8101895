# ===================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ===================================================================

# Usage: openroad -exit picture.tcl with TECH_LEF, SC_LEFS, CORE_LEF,
# STAGE_DEF and STAGE_PNG set, under QT_QPA_PLATFORM=offscreen.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(CORE_LEF)
read_def $::env(STAGE_DEF)

# Supply nets hide the cells, so they are left out of the picture
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(STAGE_PNG)
