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

# Mean clock latency of the core's registers, midway between early and
# late arrival. The top's balance brings the cores' registers to the
# band's mean with it; the model's clock tree paths give only the
# earliest and latest register, whose midpoint lay 8 ps above the mean.
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock clk] {
  # The SRAMs are left out, as in the insertion figures of the records
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  error "views.tcl: no register of clk has a clock arrival"
}
set file [open $view_dir/sce_core_$corner.latency w]
puts $file [format "# Written by flow/sce_core/views.tcl: mean clock latency of the core's registers, ps\nregisters %d\nmean_ps %.3f" $count [expr {$sum / $count}]]
close $file
write_timing_model -library_name sce_core_$corner $view_dir/sce_core_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sce_core.lef
}
