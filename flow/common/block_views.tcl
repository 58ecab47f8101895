# ===================================================================
# block_views.tcl  Abstract LEF and one corner's timing model
# ===================================================================

set name       $::env(VIEW_NAME)
set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)

# ===================================================================
# Libraries of one corner
# ===================================================================

# One corner a session, so each model keeps its own clock-to-output.
# A cell library of another corner, or a block model of another corner,
# stops the session. The SRAM views have one corner and carry no mark.
set marks {slow SS typical TT fast FF}
if {![dict exists $marks $corner]} {
  error "block_views.tcl: VIEW_CORNER must be slow, typical or fast, not $corner"
}
set mark [dict get $marks $corner]
foreach lib $::env(VIEW_LIBS) {
  set file [file tail $lib]
  foreach {other other_mark} $marks {
    if {$other ne $corner && ([string match "*_${other_mark}_*" $file] || [string match "*_$other.lib" $file])} {
      error "block_views.tcl: $file belongs to $other, not $corner"
    }
  }
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ===================================================================
# Constraints
# ===================================================================

# The chip brings its own port drivers, so the models are written
# without any
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
if {[regexp -line {^\s*(set_driving_cell|source)\M.*$} $text line]} {
  error "block_views.tcl: $::env(VIEW_SDC) holds '$line'"
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The chip adds its own source latency
set_clock_latency -source 0 [all_clocks]

# ===================================================================
# Views
# ===================================================================

write_timing_model -library_name ${name}_$corner $view_dir/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$name.lef
}
