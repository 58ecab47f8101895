# ===================================================================
# scan_swap.tcl  Replace flops by scan flops of equal drive
# ===================================================================

# SDFHxN stores the same value as DFFHQNxN (QN = !D with SE low), so the
# swap keeps the logic exact. SI stays open until the chains are stitched.
# Asynchronous-reset flops have no scan twin: they get an AO22 scan mux on
# D, whose B1 input is the scan input of that flop.

set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_enable  [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 101 "scan_swap: no scan_en net"
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 102 "scan_swap: no master $name"
  }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# ===================================================================
# Plain flops
# ===================================================================

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SRAM)$} $name -> drive vt]} continue

  set inst_name [$inst getName]
  set origin    [$inst getOrigin]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]
  set nets      {}
  foreach pin {CLK D QN} { lappend nets $pin [pin_net $inst $pin] }

  odb::dbInst_destroy $inst
  set new_inst [odb::dbInst_create $block [scan_master SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
  $new_inst setOrient $orient
  $new_inst setOrigin {*}$origin
  if {$status ne "NONE"} { $new_inst setPlacementStatus $status }
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$new_inst findITerm $pin] connect $net }
  }
  [$new_inst findITerm SE] connect $scan_enable
  incr swapped
}

# ===================================================================
# Asynchronous-reset flops
# ===================================================================

set muxed 0
set enable_low "NULL"
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SRAM)$} $name -> vt]} continue

  if {$enable_low eq "NULL"} {
    set enable_low [odb::dbNet_create $block scan_en_low]
    set inverter [odb::dbInst_create $block [scan_master INVx2_ASAP7_75t_R] scan_en_inverter]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $enable_low
  }

  set data      [pin_net $inst D]
  set mux_net   [odb::dbNet_create $block "[$inst getName]_scan_d"]
  set mux       [odb::dbInst_create $block [scan_master AO22x1_ASAP7_75t_$vt] "[$inst getName]_scan_mux"]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $mux_net
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $enable_low
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y]  connect $mux_net
  incr muxed
}

utl::info FLW 103 "scan_swap: $swapped flops swapped, $muxed scan muxes added"
