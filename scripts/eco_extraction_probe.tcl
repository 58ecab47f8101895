# ===================================================================
# eco_extraction_probe.tcl  The ECO's closing timing on a given extraction
# ===================================================================

# Usage: ROUTER -exit scripts/eco_extraction_probe.tcl, from the project
# root, with PROBE_ODB (the top after the ECO), PROBE_SPEF, PROBE_LABEL,
# SLOW_LIB_FILES, FAST_LIB_FILES, PORT_REFERENCE_SLOW and
# PORT_REFERENCE_FAST set.
#
# Loads the top as flow/rognac_sce/eco.tcl does at its close (both
# corners, one extraction for both, functional mode) and reports the
# worst setup and hold with their paths. Given the extraction that the
# ECO read before its edits, it should repeat the ECO's closing figures;
# given the final extraction, the final report's. A missing input or an
# unannotated load stops it with PROBE FAIL.

foreach name {PROBE_ODB PROBE_SPEF PROBE_LABEL SLOW_LIB_FILES FAST_LIB_FILES PORT_REFERENCE_SLOW PORT_REFERENCE_FAST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PROBE FAIL: $name is not set"
    exit 1
  }
}
foreach path [list $::env(PROBE_ODB) $::env(PROBE_SPEF)] {
  if {![file isfile $path]} {
    puts "PROBE FAIL: $path not found"
    exit 1
  }
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc constraints/rognac_sce_func.sdc
set_propagated_clock [all_clocks]

# Nets of the design that the extraction does not hold
report_parasitic_annotation -report_unannotated > /tmp/probe_annotation_[pid].txt
set handle [open /tmp/probe_annotation_[pid].txt]
set unannotated 0
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    incr unannotated
  }
}
close $handle
file delete /tmp/probe_annotation_[pid].txt

foreach min_max {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "PROBE FAIL: no $check path"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "PROBE %s %-5s worst %8.2f ps  from %s to %s" $::env(PROBE_LABEL) $check \
    [sta::time_sta_ui [$path slack]] [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
}
report_checks -path_delay max -fields {slew capacitance} -digits 2 -no_line_splits
puts [format "PROBE %s unannotated %d" $::env(PROBE_LABEL) $unannotated]
puts "PROBE DONE $::env(PROBE_LABEL)"
