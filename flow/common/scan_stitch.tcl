# ===================================================================
# scan_stitch.tcl  Stitch scan chains by placed location
# ===================================================================

set block       [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set order_file  $::env(SCAN_CHAIN_FILE)

# Chain numbers are port indexes: the top's own chains start at 48
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} { set first_chain $::env(SCAN_FIRST_CHAIN) }

# A chain must not end on the first stage of a synchronizer, because the
# crossing check then sees scan_out as a second reader of that stage.
set no_end_patterns {*stage1*}
if {[info exists ::env(SCAN_NO_END)]} { set no_end_patterns $::env(SCAN_NO_END) }

# ===================================================================
# Scan cells
# ===================================================================

# Each entry: instance name, x, y, scan input iterm, output iterm
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
    set output     [$inst findITerm QN]
    set flop       $inst
  } elseif {[string match *_scan_mux [$inst getName]]} {
    set scan_input [$inst findITerm B1]
    set flop       [$block findInst [string range [$inst getName] 0 end-9]]
    set output     [$flop findITerm QN]
  } else {
    continue
  }
  lassign [$flop getLocation] x y
  lappend cells [list [$flop getName] $x $y $scan_input $output]
}
set total [llength $cells]
if {$total < $chain_count} {
  utl::error FLW 111 "scan_stitch: $total scan cells for $chain_count chains"
}

# ===================================================================
# Chain order
# ===================================================================

# Chains are vertical stripes of equal count. Each runs up the west half
# of its stripe and back down the east half, in bands of ten rows walked
# in alternate directions, so it starts and ends near the south edge.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {group band upward} {
  set keyed {}
  foreach cell $group {
    set row_band [expr {[lindex $cell 2] / $band}]
    lappend keyed [list $row_band [lindex $cell 1] $cell]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {!$upward} { set rows [lreverse $rows] }
  set east 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 $keyed $row]
    set members [lsort -integer -index 1 $members]
    if {!$east} { set members [lreverse $members] }
    foreach member $members { lappend ordered [lindex $member 2] }
    set east [expr {!$east}]
  }
  return $ordered
}

proc ends_on_synchronizer {cell patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [lindex $cell 0]]} { return 1 }
  }
  return 0
}

set by_x [lsort -integer -index 1 $cells]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last  [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                    [serpentine [lrange $stripe $half end] $band 0]]

  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [ends_on_synchronizer [lindex $order $position] $no_end_patterns]} {
    incr position -1
  }
  if {$position < [llength $order] - 1} {
    set moved [lindex $order $position]
    set order [lreplace $order $position $position]
    set order [linsert $order 0 $moved]
  }
  lappend chains $order
}

# ===================================================================
# Port nets
# ===================================================================

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 112 "scan_stitch: no port $name" }
  return [$bterm getNet]
}

# The net behind an input port buffer, if the port has one
proc input_source {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

# The input pin of the first buffer in front of an output port. The RTL
# drives scan_out from a tie cell, and placement may have removed the
# buffers between them; a port driven by the tie itself gets a new buffer.
proc output_sink {net} {
  set block [ord::get_db_block]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set upstream [$input getNet]
      set source "NULL"
      foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} { set source $iterm }
      }
      if {$source eq "NULL" || [string match TIE* [[[$source getInst] getMaster] getName]]} {
        return $input
      }
      set net $upstream
      continue
    }
    if {$driver ne "NULL"} { $driver disconnect }
    # Bus brackets inside a name do not survive the SPEF round trip
    set base [string map {"\\" "" "\[" "_" "\]" ""} [$net getName]]
    set name "${base}_scan_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
    set bterm [lindex [$net getBTerms] 0]
    $buffer setLocation [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    set hold [odb::dbNet_create $block "${base}_scan_tie"]
    [$buffer findITerm A] connect $hold
    if {$driver ne "NULL"} { $driver connect $hold }
    return [$buffer findITerm A]
  }
}

# ===================================================================
# Stitch
# ===================================================================

set order_channel [open $order_file w]
puts $order_channel "# chain\tposition\tinstance"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port   [expr {$first_chain + $chain}]
  set source [input_source [port_net "scan_in\[$port\]"]]
  set sink   [output_sink  [port_net "scan_out\[$port\]"]]

  set position 0
  foreach cell [lindex $chains $chain] {
    lassign $cell name x y scan_input output
    $scan_input disconnect
    $scan_input connect $source
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "${name}_scan_q"]
      $output connect $source
    }
    puts $order_channel "$port\t$position\t$name"
    incr position
  }

  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $source
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }
}
close $order_channel

utl::info FLW 114 "scan_stitch: $total scan cells in $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}]"
