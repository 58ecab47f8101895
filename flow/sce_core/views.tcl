# ===================================================================
# views.tcl  Abstract LEF and one corner's timing model
# ===================================================================

set corner     $::env(VIEW_CORNER)
set result_dir $::env(RESULT_DIR)
set view_dir   $::env(VIEW_DIR)

# One corner a session: with several loaded, the fast model took the
# slow clock-to-output and would hide hold misses at the top
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $result_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $result_dir/6_final.spef
set_propagated_clock [all_clocks]

# The model must not count the clock's source latency twice at the top
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay min_max -format end
write_timing_model -library_name sce_core_$corner $view_dir/sce_core_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sce_core.lef
}
