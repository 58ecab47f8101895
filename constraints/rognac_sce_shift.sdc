# ===================================================================
# rognac_sce_shift.sdc  Scan shift mode constraints of the cluster top
# ===================================================================

set_units -time ps -capacitance fF

# ===================================================================
# Shift clock
# ===================================================================

# The divider's gate is held open by test_mode, so the AXI registers run
# on clk and no clk_axi is defined in this mode.
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# ===================================================================
# Mode
# ===================================================================

# Test mode holds the divider's gate open and the resets released
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/rognac_sce_common.sdc

# ===================================================================
# Port budgets
# ===================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set synchronous_inputs [get_ports {noc_in_valid noc_in_head noc_in_tail noc_in_flit* noc_out_credit
                                   s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                                   s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready
                                   scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -max 5000 $synchronous_inputs
set_input_delay  {*}$outside -min 0    $synchronous_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ===================================================================
# Asynchronous resets
# ===================================================================

# rst_n and axi_rst_n each enter a two-stage synchronizer on clk, so
# neither is timed against a clock. Each is held to half the shift period
# from its pin to the first stage.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n axi_rst_n}]

# Both resets pass synchronizers in both directions, so their pins carry
# no hold check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
