# ===================================================================
# outline.tcl  Die, core area and core origins of the top
# ===================================================================
#
# Six sce_core blocks stand in two rows of three, all R0.
#
#   width  = 2 margins + 3 core widths + 2 column channels
#   height = 2 margins + 2 core heights + 1 row channel + band
#
# Columns start on a 0.432 um grid, the least common multiple of the site
# (0.054 um) and the M5 pitch (0.048 um), so that the cores' M5 pins land
# on the top's tracks. Rows start on the 0.27 um row grid. Channels are
# the widest that these grids allow within 12 um. For the 147.312 x
# 178.47 um core this gives 2.16 + 3 * 147.312 + 2 * 11.664 + 2.16 =
# 469.584 um across and 2.16 + 2 * 178.47 + 11.88 + 35.91 + 2.16 =
# 409.05 um up. The band along the north edge holds the top logic and
# all its horizontal wiring except the lower row's.
#
# Run as a script, it prints DIE_AREA or CORE_AREA for the make flow:
#   tclsh outline.tcl die|core CORE.lef

# ===================================================================
# Grid and margins, um
# ===================================================================

namespace eval ::outline {
  variable site_width  0.054
  variable column_grid 0.432
  variable row_height  0.27
  variable edge_margin 2.16
  variable channel_max 12.0
  variable band_height 35.91
}

namespace eval ::outline {

  proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
  }

  proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
  }

  # Dict of the outline for a core of the given size:
  # die, core (llx lly urx ury), columns (x of each core column),
  # rows (y of the lower and upper core row), column_channel, row_channel.
  proc compute {core_width core_height} {
    variable site_width
    variable column_grid
    variable row_height
    variable edge_margin
    variable channel_max
    variable band_height

    set column_pitch [snap_down [expr {$core_width + $channel_max}] $column_grid]
    set row_pitch    [snap_down [expr {$core_height + $channel_max}] $row_height]

    set columns {}
    for {set i 0} {$i < 3} {incr i} {
      lappend columns [expr {$edge_margin + $i * $column_pitch}]
    }
    set rows [list $edge_margin [expr {$edge_margin + $row_pitch}]]

    set core_right [snap_up [expr {[lindex $columns 2] + $core_width}] $site_width]
    set core_top   [snap_up [expr {[lindex $rows 1] + $core_height + $band_height}] $row_height]

    dict create \
      die            [list 0 0 [expr {$core_right + $edge_margin}] [expr {$core_top + $edge_margin}]] \
      core           [list $edge_margin $edge_margin $core_right $core_top] \
      columns        $columns \
      rows           $rows \
      column_channel [expr {$column_pitch - $core_width}] \
      row_channel    [expr {$row_pitch - $core_height}] \
      band_bottom    [snap_up [expr {[lindex $rows 1] + $core_height}] $row_height]
  }

  # Core size from the SIZE line of the sce_core macro in a LEF file
  proc lef_size {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {MACRO\s+sce_core\M.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
      error "outline.tcl: no SIZE of MACRO sce_core in $path"
    }
    list $width $height
  }

  proc format_box {box} {
    join [lmap value $box { format %.3f $value }] " "
  }
}

# ===================================================================
# Command line
# ===================================================================

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef
  set outline [::outline::compute {*}[::outline::lef_size $lef]]
  switch -- $what {
    die     { puts [::outline::format_box [dict get $outline die]] }
    core    { puts [::outline::format_box [dict get $outline core]] }
    default { error "usage: tclsh outline.tcl die|core CORE.lef" }
  }
}
