# ===================================================================
# timing_top_fast.sdc  Clock far faster than the small case allows
# ===================================================================

create_clock -name clk -period 40 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay  100 -clock clk [get_ports data_in]
set_output_delay 100 -clock clk [get_ports data_out]
set_load 10 [all_outputs]
