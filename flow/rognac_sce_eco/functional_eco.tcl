# ===================================================================
# functional_eco.tcl  Functional patch on the released routed top
# ===================================================================

# Usage: ROUTER -exit functional_eco.tcl, from the project root, with
# ECO_START_ODB, ECO_PATCH, ECO_ODB, ECO_DEF, ECO_VERILOG, ECO_DRC,
# ECO_REMOVED, SLOW_LIB_FILES, FAST_LIB_FILES, DONT_USE_FILE,
# ROUTED_REPAIR_HOOK and PLATFORM_DIR set.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc constraints/rognac_sce_func.sdc
set_propagated_clock [all_clocks]

# Approved cells only, for repair as for synthesis
set file [open $::env(DONT_USE_FILE)]
set_dont_use [split [string trim [read $file]] "\n"]
close $file

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# The database keeps brackets of hierarchical names escaped
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

set start_cells [llength [$block getInsts]]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# ===================================================================
# New logic
# ===================================================================

global_route -start_incremental

foreach name $eco_nets {
  odb::dbNet_create $block $name
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

foreach connection $eco_pins {
  lassign $connection name pin net
  [[find_inst $name] findITerm $pin] connect [find_net $net]
}

# Changed registers take the new cones; their old input nets are swept
set touched_nets {}
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_net $net]
  lappend touched_nets $net
}
puts "eco: [llength $new_cells] cells and [llength $eco_nets] nets added, [llength $eco_endpoints] register inputs moved"

# ===================================================================
# Dead logic
# ===================================================================

proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A gate goes once none of its outputs has a load. Registers, macros and
# the clock tree are never swept.
set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [loaded $net]} continue
  if {[string match "clk*" [$net getName]]} continue
  set output [driver $net]
  if {$output eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$output getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
  if {[string match "*_scan_*" [$inst getName]]} {
    error "eco: the sweep reached [$inst getName], which scan insertion added"
  }
  set dead 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set other [$iterm getNet]
    if {$other eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[loaded $other]} { set dead 0 }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {!$dead} continue
  lappend removed [list [$inst getName] [$master getName] "fan-in of a changed register, dead once its cone was replaced"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set other [$iterm getNet]
      $iterm disconnect
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach other $inputs {
    lappend touched_nets $other
    lappend queue $other
  }
}
puts "eco: [llength $removed] dead cells removed"

# ===================================================================
# Placement
# ===================================================================

# Each new cell starts at the median of the placed cells that it
# connects to, found again for cells that only meet other new cells.
# The median keeps far control registers from pulling a cell away.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc neighbour_median {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return "" }
  return [list [median $xs] [median $ys]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set centre [neighbour_median $inst]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} { error "eco: [$inst getName] has no placed neighbour" }
}

# Fillers make way: each is recorded, and those that no new cell
# overlaps are put back under their own names after routing. Sign-off
# does not count fillers as placed cells, so those under new cells are
# only reported.
set fillers {}
foreach inst [$block getInsts] {
  if {![string match "FILLER_*" [$inst getName]]} continue
  set box [$inst getBBox]
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  odb::dbInst_destroy $inst
}

# Every start cell is locked until the end, so only new cells move
set moving {}
foreach inst $new_cells {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $moving [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# ===================================================================
# Timing repair
# ===================================================================

# Only the new cells, the placed ones that are not locked, and the nets
# between them may change, so repair keeps to the new logic even where
# the estimate reads other paths as failing
proc new_logic {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Nets of the start layout stay as they are, so repair cannot buffer a
# start register's scan input or rebuild a start net's tree
proc confine_repair {} {
  global block start_nets
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach name [new_logic] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { error "eco: no timing cell $name" }
    unset_dont_touch $cell
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $start_nets [$net getName]]} continue
      set timing_net [get_nets -quiet [$net getName]]
      if {$timing_net ne ""} { unset_dont_touch $timing_net }
    }
  }
}

confine_repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 6
repair_timing -hold -hold_margin 6
detailed_placement
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
check_placement

# ===================================================================
# Routing
# ===================================================================

# Every net with a new, moved or lost pin is routed again
foreach name [new_logic] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set rerouted {}
foreach name [concat $touched_nets $old_nets] {
  if {[catch {find_net $name} net] || [dict exists $rerouted $name]} continue
  dict set rerouted $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets routed again"

global_route -end_incremental
repair_antennas
detailed_route -droute_end_iter 64 -verbose 1
check_antennas

# Repair on the extracted routes, still confined to the new logic. The
# router's own round of repair, extraction and routing is a hook.
confine_repair
set setup_margin 6
set hold_margin  6
source $::env(ROUTED_REPAIR_HOOK)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
check_antennas

# ===================================================================
# Fill
# ===================================================================

set new_names [new_logic]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Rows of the new cells, to find the fillers that they cover
set occupied {}
foreach name $new_names {
  set box [[$block findInst $name] getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set fill_masters {}
set covered_fillers {}
set restored 0
foreach filler $fillers {
  lassign $filler name master location orient box
  lassign $box x0 y0 x1 y1
  dict set fill_masters $master 1
  set covered 0
  if {[dict exists $occupied $y0]} {
    foreach span [dict get $occupied $y0] {
      lassign $span left right
      if {$left < $x1 && $right > $x0} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend covered_fillers [list $name $master]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
filler_placement -prefix FILLER_ECO_ [dict keys $fill_masters]
global_connect
check_placement
drt::check_drc -output_file $::env(ECO_DRC)
puts "eco: $restored of [llength $fillers] fillers restored, [llength $covered_fillers] under new cells"

# ===================================================================
# Results
# ===================================================================

set file [open $::env(ECO_REMOVED) w]
foreach entry $removed {
  puts $file [join $entry "\t"]
}
close $file

set end_cells [llength [$block getInsts]]
puts "eco: [llength $new_names] cells added, [llength $removed] removed, $start_cells at the start and $end_cells at the end"

write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_VERILOG)
