# ===================================================================
# eco.tcl  Timing fixes on the routed top
# ===================================================================

# Usage: ROUTER -exit eco.tcl with ECO_ODB (changed in place), ECO_SPEF,
# SLOW_LIB_FILES, FAST_LIB_FILES, DONT_USE_FILE and PLATFORM_DIR set,
# run from the project root.
#
# Most changes are swaps between the R, L and SL flavours of one cell,
# which share footprint and pins, so placement and wiring stand. Only
# the few hold buffers at the end are placed and routed anew.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)

# The routed top's full extraction, made as sign-off makes it, serves
# both corners. The router's timing extraction leaves out the coupling
# of long nets and read up to 9 ps more slack on nets into the lower
# cores.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)

# Functional mode as sign-off reads it, with scan_en held
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc constraints/rognac_sce_func.sdc
set_propagated_clock [all_clocks]

# ===================================================================
# Margins, ps
# ===================================================================

set setup_margin 6
set hold_margin  6
set passes       8

# ===================================================================
# Cell flavours
# ===================================================================

set file [open $::env(DONT_USE_FILE)]
set dont_use [split [string trim [read $file]] "\n"]
close $file

proc flavour {master} {
  if {[regexp {_75t_(R|L|SL)$} $master -> vt]} { return $vt }
  return ""
}

# Name of the same cell in another flavour, if it may be used
proc twin {master vt} {
  global dont_use
  set name [regsub {_75t_(R|L|SL)$} $master "_75t_$vt"]
  if {$name eq $master || $name in $dont_use} { return "" }
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

set swaps 0
proc swap {inst master} {
  global swaps
  set old [get_property $inst ref_name]
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
  incr swaps
  puts [format "eco: %-40s %-26s -> %s" [get_full_name $inst] $old $master]
}

# Data cells along a path, startpoint and clock network left out
proc path_cells {path_end} {
  set cells {}
  set points [get_property $path_end points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_sequential] || [get_property $inst is_macro]} continue
    lappend cells $inst
  }
  return $cells
}

proc pin_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# ===================================================================
# Core clock branches
# ===================================================================

# The cores' registers are brought to the band's mean arrival at the
# slow corner on the extracted layout, ahead of the data path swaps.
source [file join [file dirname [info script]] core_clock.tcl]
proc view_library {libraries name} {
  foreach library $libraries {
    if {[file tail $library] eq $name} { return $library }
  }
  error "eco.tcl: no $name among the libraries"
}
core_clock::balance slow fast \
  [core_clock::mean_latency [view_library $::env(SLOW_LIB_FILES) sce_core_slow.lib]] \
  [core_clock::mean_latency [view_library $::env(FAST_LIB_FILES) sce_core_fast.lib]] swap

# ===================================================================
# Setup at the slow corner
# ===================================================================

# Late paths take faster flavours, cell by cell from the start, as long
# as every hold path through the cell keeps its margin.
for {set pass 0} {$pass < $passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
              -group_path_count 500 -endpoint_path_count 1]
  if {![llength $ends]} break
  set before $swaps
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    foreach inst [path_cells $path_end] {
      if {[get_property $endpoint slack_max] >= $setup_margin} break
      set master [get_property $inst ref_name]
      set faster [twin $master SL]
      if {$faster eq "" || [flavour $master] eq "SL"} continue
      swap $inst $faster
      if {[pin_slack $inst slack_min] < $hold_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        incr swaps -1
        puts "eco: [get_full_name $inst] kept as $master for hold"
      }
    }
  }
  if {$swaps == $before} break
}

# ===================================================================
# Hold at the fast corner
# ===================================================================

# Early paths take slower flavours where setup keeps its margin
for {set pass 0} {$pass < $passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
              -group_path_count 500 -endpoint_path_count 1]
  if {![llength $ends]} break
  set before $swaps
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    foreach inst [path_cells $path_end] {
      if {[get_property $endpoint slack_min] >= $hold_margin} break
      set master [get_property $inst ref_name]
      set slower [twin $master [dict get {SL L L R R ""} [flavour $master]]]
      if {$slower eq ""} continue
      swap $inst $slower
      if {[pin_slack $inst slack_max] < $setup_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        incr swaps -1
        puts "eco: [get_full_name $inst] kept as $master for setup"
      }
    }
  }
  if {$swaps == $before} break
}

# ===================================================================
# Slew at the slow corner
# ===================================================================

# A slow transition takes a faster driver. A buffer that is already the
# fastest flavour takes the next larger size, whose wider footprint is
# placed and routed again with the hold buffers below.
proc slew_drivers {} {
  set drivers {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  return [lsort -unique $drivers]
}

foreach inst [slew_drivers] {
  set master [get_property $inst ref_name]
  set faster [twin $master SL]
  if {$faster ne "" && [flavour $master] ne "SL"} {
    swap $inst $faster
  }
}

set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set resized {}
foreach inst [slew_drivers] {
  set master [get_property $inst ref_name]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    puts "eco: [get_full_name $inst] ($master) drives a slew miss and is no buffer"
    continue
  }
  set index [lsearch -exact $buffer_sizes $size]
  set larger ""
  set start [expr {max($index + 2, [lsearch -exact $buffer_sizes BUFx6f])}]
  foreach candidate [lrange $buffer_sizes $start end] {
    set name ${candidate}_ASAP7_75t_$vt
    if {$name ni $dont_use && [get_lib_cells -quiet */$name] ne ""} {
      set larger $name
      break
    }
  }
  if {$larger eq ""} continue
  swap $inst $larger
  lappend resized $inst
}

# ===================================================================
# Buffers at core outputs
# ===================================================================

# A core output drives the top's wire with the core's own port buffer.
# Where a path still short of setup leaves a core output on a net of
# more than 20 fF, a strong buffer beside the core's pin takes over the
# net, and both nets route again with the hold buffers below.
set port_buffer  BUFx6f_ASAP7_75t_SL
set port_net_cap 20.0
set port_buffered {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                    -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    if {![get_property [get_cells -of_objects $pin] is_macro]} break
    set net [get_nets -of_objects $pin]
    set cap [expr {[$net capacitance [sta::find_corner slow] max] * 1e15}]
    if {[get_full_name $net] in $port_buffered || $cap <= $port_net_cap} break
    lappend port_buffered [get_full_name $net] $pin
    break
  }
}

# A core output that still misses setup at an output port through a
# chain of repair buffers loses the chain, and the strong buffer beside
# the core's pin drives the port. The legalizer scatters such chains
# along the crowded row channel, so they run back and forth (one of nine
# buffers spanned 107 um of channel for 36 um of distance).
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                    -group_path_count 100 -endpoint_path_count 1] {
  if {![[get_property $path_end endpoint] is_top_level_port]} continue
  set start ""
  set chain {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {$start eq ""} {
      if {![get_property $inst is_macro]} break
      set start $pin
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {![regexp {^BUFx} [get_property $inst ref_name]] || [llength $loads] + [llength $ports] != 1} {
      set chain {}
      break
    }
    lappend chain [get_full_name $inst]
  }
  if {![llength $chain]} continue
  set net [get_full_name [get_nets -of_objects $start]]
  if {$net in $port_buffered} continue
  remove_buffers {*}$chain
  lappend port_buffered [get_full_name [get_nets -of_objects $start]] $start
  puts [format "eco: %d chain buffers removed after %s" [llength $chain] [get_full_name $start]]
}

# ===================================================================
# Hold buffers
# ===================================================================

# Ends that the swaps leave short of hold, such as port inputs whose
# register is clocked late on its leaf, get delay buffers ahead of the
# register. Only the new cells move, and only their nets route again.
set trim_margin 3
set short {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                    -group_path_count 100 -endpoint_path_count 1] {
  lappend short [get_property $path_end endpoint]
}

if {[llength $short] || [llength $resized] || [llength $port_buffered]} {
  source [file join [file dirname [info script]] route.tcl]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set fill_masters {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $name]} { lappend fill_masters $name }
  }
  set fill_masters [lsort -unique $fill_masters]
  remove_fillers

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental

  # A resized driver may move, and its nets route again
  foreach inst $resized {
    set db_inst [sta::sta_to_db_inst $inst]
    $db_inst setPlacementStatus PLACED
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [get_full_name $inst] resized to [get_property $inst ref_name] for slew"
  }

  # The buffer stands at the core's pin; its output takes every load
  set port_buffers 0
  foreach {name pin} $port_buffered {
    set db_net [sta::sta_to_db_net [get_nets $name]]
    if {[$db_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$db_net getWire]
    }
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects [get_nets $name] -filter "direction == output"]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $port_buffer -load_pins $loads -location $location \
      -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
    puts [format "eco: %s eco_port_%d beside %s" $port_buffer $port_buffers [get_full_name $pin]]
    incr port_buffers
  }

  set buffers 0
  foreach pin $short {
    set name [get_full_name $pin]
    for {set tries 0} {$tries < 3 && [get_property $pin slack_min] < $hold_margin} {incr tries} {
      if {[get_property $pin slack_max] < $trim_margin} {
        puts [format "eco: %s left at %.1f ps of hold to keep setup" $name [get_property $pin slack_min]]
        break
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] { expr {double($value) / $dbu} }]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location $location \
        -buffer_name eco_hold_$buffers -net_name eco_hold_net_$buffers
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set inserted [get_full_name [get_cells -of_objects $driver]]
      if {![string match eco_hold_* $inserted]} {
        error "eco.tcl: $name is driven by $inserted, not by the hold buffer just inserted"
      }

      # A buffer that takes setup under its margin is paid back by the
      # path's other cells, one flavour faster each from the port on,
      # until setup has its margin again or hold would fall under the
      # trim margin. The NoC inputs' window is 10 to 15 ps, and one
      # buffer costs about 23 ps of setup at SS for 12 ps of hold at FF.
      # A buffer that leaves setup under the trim margin goes again.
      if {[get_property $pin slack_max] < $setup_margin} {
        set traded {}
        foreach inst [path_cells [find_timing_paths -path_delay max -corner slow -to $pin]] {
          if {[get_property $pin slack_max] >= $setup_margin} break
          if {[get_full_name $inst] eq $inserted} continue
          set master [get_property $inst ref_name]
          set faster [twin $master [dict get {R L L SL SL ""} [flavour $master]]]
          if {$faster eq ""} continue
          swap $inst $faster
          if {[pin_slack $inst slack_min] < $trim_margin} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            incr swaps -1
            break
          }
          lappend traded $inst $master
        }
        if {[get_property $pin slack_max] < $trim_margin} {
          foreach {inst master} $traded {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            incr swaps -1
          }
          remove_buffers $inserted
          puts [format "eco: %s left at %.1f ps of hold, since a buffer takes setup under the margin" \
                  $name [get_property $pin slack_min]]
          break
        }
        incr buffers
        puts [format "eco: hold buffer %s before %s, paid by %d faster cells (setup %.1f, hold %.1f ps)" \
                $inserted $name [expr {[llength $traded] / 2}] [get_property $pin slack_max] [get_property $pin slack_min]]
        break
      }
      incr buffers
      puts [format "eco: hold buffer %s before %s" $inserted $name]
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 0
  filler_placement $fill_masters
  global_connect
  check_placement
  puts "eco: $buffers hold buffers"
}

# ===================================================================
# Result
# ===================================================================

puts "eco: $swaps cells swapped"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $::env(ECO_ODB)
