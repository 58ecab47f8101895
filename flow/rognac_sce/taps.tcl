# ===================================================================
# taps.tcl  Row cutting and well taps for band and channel
# ===================================================================

# The vertical channels keep no rows at all: repair buffers placed there
# pulled the lower cores' buses into them and overflowed their vertical
# tracks. A horizontal halo of half the channel width removes them.
set channel_halo 6.0
set row_halo     0.54
cut_rows -halo_width_x $channel_halo -halo_width_y $row_halo -row_min_width 2.0

# The stock tap step leaves rows under 14 um beside a macro without taps,
# which covers every row of the middle channel. Taps are placed here
# instead. Each row piece is split into equal parts of at most 50 um with
# a tap at the centre of each, so no cell is further than 25 um from one.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set tap_master [[ord::get_db] findMaster $::env(TOP_TAP_CELL)]
set tap_width  [$tap_master getWidth]
set tap_pitch  [expr {round(50.0 * $dbu)}]

set count 0
set row_index 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set left  [$box xMin]
  set span  [expr {[$box xMax] - $tap_width - $left}]
  set parts [expr {max(1, int(ceil(double($span) / $tap_pitch)))}]
  for {set i 0} {$i < $parts} {incr i} {
    set x [expr {$left + int($span * ($i + 0.5) / $parts) / $site * $site}]
    set tap [odb::dbInst_create $block $tap_master "TAP_${row_index}_$i"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr count
  }
  incr row_index
}
puts "taps.tcl: $count taps in $row_index row pieces"
