# ===================================================================
# final_timing.tcl  Slack of the routed top, one corner a session
# ===================================================================

# Usage: openroad -exit final_timing.tcl with TECH_LEF, SC_LEFS,
# CORE_LEF, STAGE_DEF, LIB_FILES, CORNER (slow or fast), PLATFORM_DIR
# and STAGE_SPEF (written here) set. Run from the project root.
#
# The router's own stage report read the routed top 11 ps under sign-off
# at the NoC inputs. It had read the constraints before the parasitics,
# so the port budgets counted from a register picked on unannotated
# timing, 7 ps late, and its timing extraction gives about 3 ps less
# than a full one with the platform's via resistances. This report
# extracts and times as sign-off describes it, in OpenROAD, with one
# corner loaded, and prints the register that each clock's budgets
# count from.

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "final_timing.tcl: CORNER must be slow or fast, not $corner"
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(CORE_LEF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)

# ===================================================================
# Extraction
# ===================================================================

# Cut resistances as the platform's RC settings give them, in ohms
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
read_spef $::env(STAGE_SPEF)

# ===================================================================
# Timing
# ===================================================================

set ::clock_tree_built 1
read_sdc constraints/rognac_sce_func.sdc
set_propagated_clock [all_clocks]

# The register that the port budgets of each clock count from, for the
# ECO's session, which loads both corners
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  puts "reference: $clock $label"
}

proc figure {command} {
  set text [sta::redirect_string_begin]
  eval $command
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "final_timing.tcl: no figure in '$text'"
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
