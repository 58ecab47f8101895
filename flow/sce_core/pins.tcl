# ===================================================================
# pins.tcl  Core partition pin placement
# ===================================================================

set block     [ord::get_db_block]
set die       [$block getDieArea]
set die_left  [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top   [ord::dbu_to_microns [$die yMax]]
set die_base  [ord::dbu_to_microns [$die yMin]]

# Hooks are sourced inside a procedure, so shared values live in a namespace
namespace eval core_pins {
  variable track_offset 0.012
  variable track_pitch  0.048
  variable pin_size     {0.024 0.288}
}
set pin_size    $core_pins::pin_size
set edge_margin 4.0

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc on_track {x} {
  variable ::core_pins::track_offset
  variable ::core_pins::track_pitch
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

# Spread names evenly between two x positions on one edge, one track each
proc place_row {names left right y} {
  set pin_size $::core_pins::pin_size
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($right - $left) / $count}]
  set x [expr {$left + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# ===================================================================
# North edge
# ===================================================================

# The write port feeds the line buffer and weight banks in the west half.
# Results and job status leave from the sequencer and result port, which
# sit east of the centre.
set centre [expr {($die_left + $die_right) / 2}]
set west_names [concat rst_n wr_valid [port_names wr_target*] [port_names wr_addr*] \
                       [port_names wr_data*] wr_credit]
set east_names [concat [port_names job_*] [port_names res_*]]

place_pin -pin_name clk -layer M5 -location [list [on_track $centre] $die_top] -pin_size $pin_size -force_to_die_boundary
place_row $west_names [expr {$die_left + $edge_margin}] [expr {$centre - 1.0}] $die_top
place_row $east_names [expr {$centre + 1.0}] [expr {$die_right - $edge_margin}] $die_top

# ===================================================================
# South edge
# ===================================================================

# Chain i runs through stripe i of the core, so its ports sit together
set scan_names {}
foreach name [port_names scan_in*] {
  lappend scan_names $name [string map {scan_in scan_out} $name]
}
set middle [expr {[llength $scan_names] / 2}]
set scan_names [linsert $scan_names $middle scan_en test_mode]
place_row $scan_names [expr {$die_left + $edge_margin}] [expr {$die_right - $edge_margin}] $die_base

# ===================================================================
# Check
# ===================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 121 "pins: port [$bterm getName] has no place"
  }
}
