# ===================================================================
# rognac_sce_func.sdc  Functional mode constraints of the cluster top
# ===================================================================

set_units -time ps -capacitance fF

# ===================================================================
# Core clock
# ===================================================================

set clk_period 709
create_clock -name clk -period $clk_period [get_ports clk]

# ===================================================================
# AXI clock
# ===================================================================

# clk_axi is defined on the output of the divider's clock gate, found by
# its name since the tree builder may resize it. Stop here if the netlist
# has none or several.
set axi_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[regexp {clock_div} [get_full_name $cell]]} {
    lappend axi_gate $cell
  }
}
if {[llength $axi_gate] != 1} {
  error "rognac_sce_func.sdc: expected one divider clock gate, found [llength $axi_gate]"
}
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects [lindex $axi_gate 0] -filter "direction == output"]

# ===================================================================
# Mode
# ===================================================================

# Test mode is off, so the divider's gate and the reset synchronizer
# work as in operation
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets SCAN_EN_FREE, which leaves scan_en free so that
# repair also pads the hold paths of the shift chains.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
  # Scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/rognac_sce_common.sdc

# ===================================================================
# Port budgets
# ===================================================================

source /opt/signoff/sdc.tcl

# Sign-off times one corner a session and takes the register nearest
# the mean arrival of that corner. The layout's ECO loads both corners in
# one session, so the flow passes it the register that each corner's own
# session took: the slow one for the late (-max) budgets, which setup
# judges at SS, and the fast one for the early (-min) budgets.
if {[info exists ::env(PORT_REFERENCE_SLOW)] && [info exists ::env(PORT_REFERENCE_FAST)]} {
  foreach {name clock} {outside clk axi_outside clk_axi} {
    set ${name}_late  [list -clock $clock -reference_pin [get_pins [dict get $::env(PORT_REFERENCE_SLOW) $clock]]]
    set ${name}_early [list -clock $clock -reference_pin [get_pins [dict get $::env(PORT_REFERENCE_FAST) $clock]]]
  }
} else {
  set outside_late      [at_mean_arrival clk]
  set outside_early     $outside_late
  set axi_outside_late  [at_mean_arrival clk_axi]
  set axi_outside_early $axi_outside_late
}

# NoC
set noc_inputs  [get_ports {noc_in_valid noc_in_head noc_in_tail noc_in_flit* noc_out_credit}]
set noc_outputs [get_ports {noc_in_credit noc_out_valid noc_out_head noc_out_tail noc_out_flit*}]
set_input_delay  {*}$outside_late  -max 461 $noc_inputs
set_input_delay  {*}$outside_early -min 0   $noc_inputs
set_output_delay {*}$outside_late  -max 461 $noc_outputs
set_output_delay {*}$outside_early -min 0   $noc_outputs

# AXI4-Lite
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
                            s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$axi_outside_late  -max 638 $axi_inputs
set_input_delay  {*}$axi_outside_early -min 0   $axi_inputs
set_output_delay {*}$axi_outside_late  -max 638 $axi_outputs
set_output_delay {*}$axi_outside_early -min 0   $axi_outputs

# Interrupt and phase
set_output_delay {*}$outside_late  -max 320 [get_ports {irq axi_clk_phase}]
set_output_delay {*}$outside_early -min 0   [get_ports {irq axi_clk_phase}]

# Scan chains
if {$scan_en_free} {
  # The flow times the chain ports as in shift, so that their hold paths
  # into the scan flops and the cores get padded
  set_input_delay  {*}$outside_late  -max 0 [get_ports scan_in*]
  set_input_delay  {*}$outside_early -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside_late  -max 0 [get_ports scan_out*]
  set_output_delay {*}$outside_early -min 0 [get_ports scan_out*]
} else {
  # Chain ports carry data only in shift, where they have their budget.
  # Here they are bounded to one period and carry no hold check.
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_in*]
  set_max_delay -ignore_clock_latency $clk_period -to   [get_ports scan_out*]

  # No hold check on the chain ports outside shift, as above
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -hold -to   [get_ports scan_out*]
}

# ===================================================================
# Asynchronous resets
# ===================================================================

# rst_n and axi_rst_n each enter a two-stage synchronizer on clk, so
# neither is timed against a clock. Each is held to one clk period from
# its pin to the first stage. The AXI registers are cleared from the last
# stage of the AXI synchronizer, which is timed as recovery and removal.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n axi_rst_n}]

# Both resets are asserted for at least 8 clk cycles and pass synchronizers
# in both directions, so their pins carry no hold check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
