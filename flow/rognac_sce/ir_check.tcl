# ===================================================================
# ir_check.tcl  Static drop of the top grid from bump feed points
# ===================================================================

# Usage: ROUTER -exit ir_check.tcl with STAGE_ODB, STAGE_SDC, FEED_POINTS
# (the output of feed_points.tcl), CORE_POWER_W, OUT_DIR and LIB_FILES
# (typical corner) set. Each core is charged CORE_POWER_W; the top's own
# cells take their power from default switching activity.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db  $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# The technology LEF states no resistance. These are ohms a square and
# a cut as the sign-off drop check takes them, M8 and M9 as M7.
set ohms {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
dict for {layer value} $ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $value
}

# ===================================================================
# Loads
# ===================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sce_core"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(CORE_POWER_W)
  }
}
set_power_activity -global -activity 0.2

# ===================================================================
# Sources and analysis
# ===================================================================

set supply {VDD 0.70 VSS 0.0}
set file [open $::env(FEED_POINTS)]
foreach line [split [read $file] "\n"] {
  if {![regexp {^sources\.(\S+) = (.*)$} $line -> net points]} continue
  set vsrc [file join $::env(OUT_DIR) $net.vsrc]
  set out [open $vsrc w]
  foreach {all x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $points] {
    puts $out "$x, $y, 1.6, [dict get $supply $net]"
  }
  close $out
  analyze_power_grid -net $net -vsrc $vsrc \
    -voltage_file [file join $::env(OUT_DIR) $net.voltage.csv]
}
close $file
