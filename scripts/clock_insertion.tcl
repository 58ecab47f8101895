# ===================================================================
# clock_insertion.tcl  Clock insertion delay by level, flat, one corner
# ===================================================================

# Usage: openroad -exit clock_insertion.tcl with CORNER, LIB_FILES,
# TOP_NETLIST, CORE_NETLIST, TOP_SPEF, CORE_SPEF and SDC set, from the
# project root. Prints one "INSERTION" line a clock and level.

set corner $::env(CORNER)
set block  sce_core
set srams  {fakeram_256x64 fakeram_256x128}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CORE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rognac_sce

read_spef $::env(TOP_SPEF)
set instances [get_cells -hierarchical -filter "ref_name == $block"]
if {![llength $instances]} {
  error "clock_insertion.tcl: no instance of $block"
}
foreach instance $instances {
  read_spef -path [get_full_name $instance] $::env(CORE_SPEF)
}

set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ===================================================================
# Arrival by level
# ===================================================================

# Register clock pins, midway between early and late as the port
# budgets count them. The SRAMs are no sinks of the tree.
set groups {}
dict for {clock pins} [::clock_arrival::latencies $srams] {
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set level top
    if {[regexp {^gen_core\[\d+\]\.u_core/} [get_full_name $pin]]} {
      set level cores
    }
    dict lappend groups "$clock $level" $time
    dict lappend groups "$clock all" $time
  }
}

foreach key [lsort [dict keys $groups]] {
  set times [lsort -real [dict get $groups $key]]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "INSERTION %-7s %-8s %-5s registers %6d  min %7.1f  mean %7.1f  max %7.1f ps" \
    $corner {*}$key [llength $times] [lindex $times 0] $mean [lindex $times end]]
}
