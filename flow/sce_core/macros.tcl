# ===================================================================
# macros.tcl  SRAM columns of the core partition
# ===================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

set site_width  0.054
set row_height  0.27
set macro_width 16.72

# Share of the logic width west of columns B and C (L1)
set l1_share 0.5
if {[info exists ::env(CORE_L1_SHARE)]} { set l1_share $::env(CORE_L1_SHARE) }

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 131 "macros: pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Stack macros upward from y with the given orientation. The origin is
# the lower left corner of the placed outline in every case. The topmost
# pin of each SRAM lies 24 nm under its edge, and its whole-area M4
# obstruction counts as wide metal (72 nm spacing), so banks stand two M4
# pitches apart rather than abutted.
proc place_column {patterns x y orient} {
  set stack_gap 0.096
  foreach pattern $patterns {
    set inst [find_macro $pattern]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set y [expr {$y + $height + $stack_gap}]
  }
  return $y
}

# ===================================================================
# Column positions
# ===================================================================

# Every full column is 168 um of SRAM and is centred vertically. Bases sit
# on a 2.16 um grid, a multiple of both the row height and the M4 pitch,
# so that every SRAM pin lies on an M4 track.
set base_grid     2.16
set column_height 168.288
set column_base [snap [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}] $base_grid]

set logic_width [expr {$core_right - $core_left - 4 * $macro_width}]
set column_a    $core_left
set column_b    [snap [expr {$column_a + $macro_width + $l1_share * $logic_width}] $site_width]
set column_c    [expr {$column_b + $macro_width}]
set column_d    [expr {$core_right - $macro_width}]

# ===================================================================
# Placement
# ===================================================================

# Line buffer banks 0 to 3, pins east toward L1
place_column {*u_linebuf*bank*0*u_ram* *u_linebuf*bank*1*u_ram* \
              *u_linebuf*bank*2*u_ram* *u_linebuf*bank*3*u_ram*} $column_a $column_base MY

# Line buffer banks 4 to 7, pins west toward L1
place_column {*u_linebuf*bank*4*u_ram* *u_linebuf*bank*5*u_ram* \
              *u_linebuf*bank*6*u_ram* *u_linebuf*bank*7*u_ram*} $column_b $column_base R0

# Weight banks 0 and 1, back to back with column B, pins east toward L2
place_column {*u_wbank*weight_bank*0*u_ram* *u_wbank*weight_bank*1*u_ram*} $column_c $column_base MY

# Metadata bank beside the MAC columns, pins west toward L2
set meta_base [snap [expr {$core_bottom + ($core_top - $core_bottom - 42.0) / 2}] $base_grid]
place_column {*u_wbank*u_meta_ram*} $column_d $meta_base R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

utl::info FLW 132 "macros: columns at x = $column_a $column_b $column_c $column_d, base y = $column_base"
