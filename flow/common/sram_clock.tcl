# ===================================================================
# sram_clock.tcl  SRAM clock pins off and onto the tree
# ===================================================================

# The tree builder gives macros a tree of their own, which reached the
# SRAMs far ahead of the flops and cost many hold buffers at their pins.
# Before the tree is built the SRAM clock pins are taken off their nets.
# Afterwards each SRAM gets a buffer of its own at its clock pin, fed from
# the net that feeds the nearest leaf buffer of the register tree grown
# from its old net, so it sees about the flops' arrival. Joined to the
# leaf itself, an SRAM far from ungated flops took 78 ps of clock slew.

proc sram_clock_pins {} {
  set pattern fakeram*
  if {[info exists ::env(SRAM_CLOCK_MASTERS)]} { set pattern $::env(SRAM_CLOCK_MASTERS) }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc sram_clock_detach {} {
  set ::sram_clock_nets {}
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set ::sram_clock_nets [[$iterm getInst] getName] [$net getName]
    $iterm disconnect
  }
  utl::info FLW 151 "sram_clock: [dict size $::sram_clock_nets] SRAM clock pins detached"
}

# Nets below a root net through buffers and inverters that drive a flop
proc sram_clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} { set has_flop 1; continue }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    if {$has_flop} { lappend leaves $net }
  }
  return $leaves
}

proc sram_clock_attach {} {
  set block [ord::get_db_block]
  set attached 0
  foreach iterm [sram_clock_pins] {
    set name [[$iterm getInst] getName]
    if {![dict exists $::sram_clock_nets $name]} continue
    set root [$block findNet [dict get $::sram_clock_nets $name]]
    set box [$iterm getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]

    set best "NULL"
    set best_distance 0
    foreach leaf [sram_clock_leaves $root] {
      set driver "NULL"
      foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$attached"]
    set branch [odb::dbNet_create $block "sram_clknet_$attached"]
    $branch setSigType CLOCK
    if {$best eq "NULL"} {
      set feed $root
    } else {
      set feed "NULL"
      foreach other [$best getITerms] {
        if {[$other isOutputSignal]} { set feed [[[$other getInst] findITerm A] getNet] }
      }
      if {$feed eq "NULL"} { set feed $best }
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $iterm connect $branch
    incr attached
  }
  utl::info FLW 152 "sram_clock: $attached SRAM clock buffers beside the register leaf buffers"
}
