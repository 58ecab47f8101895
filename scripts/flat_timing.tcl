# ===================================================================
# flat_timing.tcl  Flat setup and hold across the hierarchy
# ===================================================================

# One corner a session: with several loaded, the divided AXI clock takes
# the slow corner's latency up to its divider at the fast corner too.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FLAT FAIL: $path not found"
    exit 1
  }
  return $path
}

set corner      [setting FLAT_CORNER slow]
set top         [setting FLAT_TOP rognac_sce]
set block       [setting FLAT_BLOCK sce_core]
set report_file [setting FLAT_REPORT build/checks/flat_timing_$corner.txt]
file mkdir [file dirname $report_file]

if {$corner eq "slow"} {
  set lib_corner SS
} elseif {$corner eq "fast"} {
  set lib_corner FF
} else {
  puts "FLAT FAIL: corner $corner is neither slow nor fast"
  exit 1
}

# -------------------------------------------------------------------
# Libraries
# -------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]]
    if {$found eq ""} {
      puts "FLAT FAIL: no $group $vt $lib_corner library"
      exit 1
    }
    lappend libraries [lindex $found end]
  }
}

# The SRAM views have one corner only, so both sessions read the same file
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  read_liberty [need_file $library]
}

# -------------------------------------------------------------------
# Netlists and parasitics
# -------------------------------------------------------------------

set corner_key [string toupper $corner]
read_verilog [need_file [setting FLAT_BLOCK_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design $top

# A top without parasitics yet can be timed as "none"; the run then fails
# on its unannotated nets but still gives the block's paths.
set top_spef [setting FLAT_TOP_SPEF_$corner_key]
if {$top_spef ne "none"} {
  read_spef [need_file $top_spef]
}
set block_spef [need_file [setting FLAT_BLOCK_SPEF_$corner_key]]
set instances [get_cells -hierarchical -filter "ref_name == $block"]
if {[llength $instances] == 0} {
  puts "FLAT FAIL: no instance of $block in $top"
  exit 1
}
foreach instance $instances {
  read_spef -path [get_full_name $instance] $block_spef
}

# -------------------------------------------------------------------
# Constraints
# -------------------------------------------------------------------

# Port budgets count from the built tree, and functional mode holds scan_en
# at 0, as in sign-off after the tree.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
foreach sdc [setting FLAT_SDC] {
  read_sdc [need_file $sdc]
}
set_propagated_clock [all_clocks]

# -------------------------------------------------------------------
# Reports
# -------------------------------------------------------------------

report_parasitic_annotation -report_unannotated > $report_file.annotation
# A driver whose net has no load, or that has no net at all, gets no
# parasitics and needs none. The loads are looked up across the
# hierarchy, ports included.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set iterator [$net connected_pin_iterator]
  set loaded 0
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      set loaded 1
    }
  }
  $iterator finish
  return $loaded
}

set unannotated 0
set annotation [open $report_file.annotation]
foreach line [split [read $annotation] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name] && [has_load $name]} {
    incr unannotated
  }
}
close $annotation

report_checks -path_delay max -group_path_count 10 -sort_by_slack -no_line_splits -fields {slew capacitance} -digits 1 > $report_file.max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -no_line_splits -fields {slew capacitance} -digits 1 > $report_file.min

set output [open $report_file w]
set passed 1
foreach min_max {max min} check {setup hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  set line [format "FLAT %-4s %-5s worst %9.1f ps  total %11.1f ps" $corner $check $slack $tns]
  if {$slack < 0} {
    set passed 0
  }
  puts $line
  puts $output $line

  # Worst path's ends, from the sorted report
  set paths [open $report_file.$min_max]
  set text [read $paths]
  close $paths
  if {[regexp {Startpoint: (\S+)[^\n]*\nEndpoint: (\S+)} $text -> from to]} {
    set line [format "FLAT %-4s %-5s from %s to %s" $corner $check $from $to]
    puts $line
    puts $output $line
  }
}

# Paths that cross a block boundary, which neither level times alone
set boundary [get_pins -of_objects $instances -filter "direction != inout"]
foreach min_max {max min} check {setup hold} {
  set paths [find_timing_paths -through $boundary -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    set line [format "FLAT %-4s %-5s across blocks: no path" $corner $check]
  } else {
    set path  [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set line [format "FLAT %-4s %-5s across blocks %9.1f ps  from %s to %s" $corner $check $slack \
      [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
  }
  puts $line
  puts $output $line
}

# Paths inside the blocks, launched and captured by one block's
# registers under the top's tree, against the block's own sign-off,
# which times them from its clock pin alone. A figure, not a verdict:
# the worst slack above already holds them.
set block_registers {}
foreach cell [all_registers -cells] {
  if {[string match {gen_core\[*} [get_full_name $cell]]} {
    lappend block_registers $cell
  }
}
foreach min_max {max min} check {setup hold} {
  set paths [find_timing_paths -from $block_registers -to $block_registers -path_delay $min_max \
    -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    set line [format "FLAT %-4s %-5s within blocks: no path" $corner $check]
  } else {
    set path  [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set line [format "FLAT %-4s %-5s within blocks %9.1f ps  from %s to %s" $corner $check $slack \
      [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
  }
  puts $line
  puts $output $line
}

# -------------------------------------------------------------------
# Clock arrival
# -------------------------------------------------------------------

# Register clock pins by level, midway between early and late, as the
# port budgets count them. The SRAMs are no sinks of the tree.
set arrival_groups {}

set port_registers {}
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}

foreach clock {clk clk_axi} {
  if {[get_clocks -quiet $clock] eq ""} continue
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      set level top
      if {[regexp {^gen_core\[(\d+)\]\.u_core/} $name -> index]} {
        set level core$index
      }
      dict lappend arrival_groups "$clock $level" $time
      dict lappend arrival_groups "$clock all" $time
      set instance [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[dict exists $port_registers $instance]} {
        dict lappend arrival_groups "$clock port" $time
      }
    }
  }
}
dict for {group times} $arrival_groups {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "FLAT %-4s clock %-14s registers %6d  min %6.1f  mean %6.1f  max %6.1f ps" \
    $corner $group [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
  puts $line
  puts $output $line
}

set cells [llength [get_cells -hierarchical *]]
set line [format "FLAT %-4s cells %d, %d copies of %s, %d drivers not fully annotated" \
  $corner $cells [llength $instances] $block $unannotated]
puts $line
puts $output $line
if {$unannotated > 0} {
  set passed 0
}

set verdict [expr {$passed ? "FLAT PASS $corner" : "FLAT FAIL $corner"}]
puts $verdict
puts $output $verdict
close $output
exit [expr {$passed ? 0 : 1}]
