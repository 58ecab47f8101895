# ===================================================================
# tapcell.tcl  Row cutting and well taps of the core partition
# ===================================================================

set tap_master $::env(TAP_CELL_NAME)

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Taps every 20 um in checkerboard, so no cell is more than about 10 um
# from a tap in its own row or the next one
tapcell -distance 20 -tapcell_master $tap_master -endcap_master $tap_master

# ===================================================================
# Short rows
# ===================================================================

# The stock tap insertion skips row pieces that are too short for its
# pattern. Each such piece gets one tap at its middle.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]


set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set xs {}
  if {[dict exists $taps_by_row $y]} { set xs [dict get $taps_by_row $y] }
  set inside 0
  foreach x $xs {
    if {$x >= [$box xMin] && $x < [$box xMax]} { set inside 1; break }
  }
  if {$inside} continue

  set site [[$row getSite] getWidth]
  set middle [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
  set tap [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $middle $y
  $tap setPlacementStatus FIXED
  incr added
}

utl::info FLW 141 "tapcell: $added taps added in short rows"
