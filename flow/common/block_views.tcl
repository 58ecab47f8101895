# ===================================================================
# block_views.tcl  Abstract LEF and one corner's timing model
# ===================================================================

set name       $::env(VIEW_NAME)
set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)

# One corner a session, so each model keeps its own clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The chip adds its own source latency and port drivers
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $view_dir/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$name.lef
}
