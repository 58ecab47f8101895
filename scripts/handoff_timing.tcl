# ===================================================================
# handoff_timing.tcl  Port budget reference and slack of the routed top
# ===================================================================

# Usage: openroad -exit handoff_timing.tcl with TECH_LEF, SC_LEFS,
# CORE_LEF, STAGE_DEF, LIB_FILES, CORNER, MODE (func or shift),
# PLATFORM_DIR, SPEF, SDC and LABEL (project or handoff) set, from the
# project root. With EXTRACT=1 the session only extracts the layout and
# writes SPEF. Every result line starts with "HANDOFF".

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
# Parasitics
# ===================================================================

# Cut resistances as the platform's RC settings give them, in ohms
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  exit
}
read_spef $::env(SPEF)

# ===================================================================
# Constraints
# ===================================================================

set corner $::env(CORNER)
set mode   $::env(MODE)
set sdc    $::env(SDC)
set tag    "HANDOFF $mode $corner"

# As the flow reads them after the tree: scan_en held in func
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $sdc
set_propagated_clock [all_clocks]

# ===================================================================
# Reference registers
# ===================================================================

# The timer takes the late arrival at the reference pin for -max delays
# and the early one for -min delays, OCV derates included, so both are
# recorded besides the midpoint that picked the register.
proc pin_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival $pin -digits 6
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_timing.tcl: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin   $::clock_arrival::chosen($key)
    lassign [pin_arrival $pin $clock] early late
    puts [format "%s reference %s %s early %.3f late %.3f mean %.3f" $tag $clock \
      [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
  }
}

# The timer credits clock reconvergence pessimism between an output's
# launch tree and a generated clock's source path, which the reference
# pin never got, so the spread of that path's arrival is recorded too
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach pin [get_property $clock sources] {
    lassign [pin_arrival $pin [get_name $clock]] early late
    puts [format "%s source %s %s early %.3f late %.3f" $tag [get_name $clock] [get_full_name $pin] $early $late]
  }
}

# ===================================================================
# Slack
# ===================================================================

proc worst {min_max args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set inputs      [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set axi_inputs  [get_ports -quiet s_axi_* -filter "direction == input"]
set axi_outputs [get_ports -quiet s_axi_* -filter "direction == output"]
foreach min_max {max min} check {setup hold} {
  puts [format "%s slack %s %s all %.3f inputs %s outputs %s axi_inputs %s axi_outputs %s" $tag $::env(LABEL) $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $min_max]] \
    [worst $min_max -from $inputs] [worst $min_max -to [all_outputs]] \
    [worst $min_max -from $axi_inputs] [worst $min_max -to $axi_outputs]]
}
