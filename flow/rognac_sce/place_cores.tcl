# ===================================================================
# place_cores.tcl  Core blocks in two rows, channel blockage
# ===================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# ===================================================================
# Find the cores
# ===================================================================

set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sce_core"} {
    lappend cores [$inst getName]
  }
}
set cores [lsort -dictionary $cores]
if {[llength $cores] != 6} {
  error "place_cores.tcl: expected 6 instances of sce_core, found [llength $cores]"
}

set master      [[$block findInst [lindex $cores 0]] getMaster]
set dbu         [$block getDefUnits]
set core_width  [expr {double([$master getWidth]) / $dbu}]
set core_height [expr {double([$master getHeight]) / $dbu}]
set outline     [::outline::compute $core_width $core_height]

# ===================================================================
# Place them
# ===================================================================

# Cores 0 to 2 go west to east in the upper row, under the band, and
# cores 3 to 5 below them in the same columns.
set lower_y [lindex [dict get $outline rows] 0]
set upper_y [lindex [dict get $outline rows] 1]
foreach name $cores index {0 1 2 3 4 5} {
  set x [lindex [dict get $outline columns] [expr {$index % 3}]]
  set y [expr {$index < 3 ? $upper_y : $lower_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "place_cores: %-24s at %8.3f %8.3f" $name $x $y]
}

# ===================================================================
# Middle channel blockage
# ===================================================================

# A soft blockage keeps the global placer's logic out of the channel
# between the core rows and still lets repair and the clock tree put
# buffers there, at the lower cores' north pins.
set lower_top  [expr {$lower_y + $core_height}]
set core_area  [dict get $outline core]
create_blockage -soft -region [list [lindex $core_area 0] $lower_top [lindex $core_area 2] $upper_y]

puts [format "place_cores: channels %.3f um across, %.3f um up; band from %.3f um" \
  [dict get $outline column_channel] [dict get $outline row_channel] [dict get $outline band_bottom]]
