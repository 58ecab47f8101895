# ===================================================================
# pins.tcl  Port sides of the top
# ===================================================================

source [file join [file dirname [info script]] outline.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set die     [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

set master      [[ord::get_db] findMaster sce_core]
set core_width  [expr {double([$master getWidth]) / $dbu}]
set core_height [expr {double([$master getHeight]) / $dbu}]
set band_bottom [dict get [::outline::compute $core_width $core_height] band_bottom]

# ===================================================================
# Clock at the centre of the north edge
# ===================================================================

set die_centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $die_centre $die_top] \
  -pin_size {0.024 0.6} -force_to_die_boundary

# ===================================================================
# NoC and core reset on the north edge
# ===================================================================

set_io_pin_constraint -region top:* -pin_names [get_ports {
  rst_n
  noc_in_valid noc_in_head noc_in_tail noc_in_flit* noc_in_credit
  noc_out_valid noc_out_head noc_out_tail noc_out_flit* noc_out_credit
}]

# ===================================================================
# AXI, interrupt and phase on the band's part of the west edge
# ===================================================================

set_io_pin_constraint -region left:[format %.3f-%.3f $band_bottom $die_top] -pin_names [get_ports {
  axi_rst_n s_axi_* irq axi_clk_phase
}]

# ===================================================================
# Scan on the south edge
# ===================================================================

set_io_pin_constraint -region bottom:* -pin_names [get_ports {
  scan_in* scan_out* scan_en test_mode
}]
