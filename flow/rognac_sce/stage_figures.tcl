# ===================================================================
# stage_figures.tcl  Cells, use and slack of a saved stage
# ===================================================================

# Usage: ROUTER -exit stage_figures.tcl with STAGE_ODB, LIB_FILES,
# CORNER (slow or fast), PROPAGATED (1 once the tree stands) and EXTRACT
# (1 once routed) set. Run from the project root, since the constraints
# source their shared file.

# One corner a session, as sign-off times them. With both loaded, the
# divided AXI clock took the slow latency up to its divider at the fast
# corner too, and the report showed misses that sign-off does not see.
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "stage_figures.tcl: CORNER must be slow or fast, not $corner"
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} elseif {$::env(EXTRACT)} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The port budgets count from the register nearest the mean clock
# arrival, which is picked as the constraints are read, so they are read
# once the parasitics stand
set ::clock_tree_built $::env(PROPAGATED)
read_sdc constraints/rognac_sce_func.sdc
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {!$::env(EXTRACT)} {
  estimate_parasitics -placement
}

# ===================================================================
# Cells and use
# ===================================================================

set block      [ord::get_db_block]
set cells      0
set cell_area  0.0
set dbu        [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

puts [format "figures: cells          %d" $cells]
puts [format "figures: cell_area_um2  %.1f" $cell_area]
puts [format "figures: row_area_um2   %.1f" $row_area]
puts [format "figures: utilization    %.1f%%" [expr {100.0 * $cell_area / $row_area}]]

# ===================================================================
# Slack
# ===================================================================

proc figure {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "stage_figures.tcl: no figure in '$text'"
  }
  return $value
}

if {$corner eq "slow"} {
  puts [format "figures: setup_wns_ps   %s" [figure {report_worst_slack -max}]]
  puts [format "figures: setup_tns_ps   %s" [figure {report_tns -max}]]
  report_checks -path_delay max -group_path_count 5 -format end
} else {
  puts [format "figures: hold_wns_ps    %s" [figure {report_worst_slack -min}]]
  puts [format "figures: hold_tns_ps    %s" [figure {report_tns -min}]]
  report_checks -path_delay min -group_path_count 5 -format end
}
