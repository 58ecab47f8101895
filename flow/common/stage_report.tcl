# ===================================================================
# stage_report.tcl  Timing, size and DEF of one saved stage
# ===================================================================

set odb      $::env(REPORT_ODB)
set sdc      $::env(REPORT_SDC)
set out_dir  $::env(REPORT_DIR)
set stage    [file rootname [file tail $odb]]

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $odb
read_sdc $sdc
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl

if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {[string match {[456]_*} $stage]} { set_propagated_clock [all_clocks] }

# ===================================================================
# Figures
# ===================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
}

set channel [open $out_dir/$stage.figures w]
puts $channel "stage            $stage"
puts $channel "cells            $cells"
puts $channel "cell_area_um2    [format %.1f $cell_area]"
puts $channel "utilization_pct  [format %.1f [expr {100.0 * $used_area / $core_area}]]"
puts $channel "setup_wns_ps     [format %.1f [worst_slack -corner slow -max]]"
puts $channel "setup_tns_ps     [format %.1f [total_negative_slack -corner slow -max]]"
puts $channel "hold_wns_ps      [format %.1f [worst_slack -corner fast -min]]"
puts $channel "hold_tns_ps      [format %.1f [total_negative_slack -corner fast -min]]"
close $channel

report_checks -corner slow -path_delay max -group_path_count 10 -format end > $out_dir/$stage.setup_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out_dir/$stage.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $out_dir/$stage.hold.rpt

write_def $out_dir/$stage.def
