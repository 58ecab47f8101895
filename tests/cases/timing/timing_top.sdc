# ===================================================================
# timing_top.sdc  Clock and ports of the small timing case
# ===================================================================

create_clock -name clk -period 709 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay  100 -clock clk [get_ports data_in]
set_output_delay 100 -clock clk [get_ports data_out]
set_load 10 [all_outputs]
