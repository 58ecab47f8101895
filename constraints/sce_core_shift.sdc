# ===================================================================
# sce_core_shift.sdc  Core partition, scan shift mode
# ===================================================================

source /opt/signoff/sdc.tcl

# ===================================================================
# Clock
# ===================================================================

set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===================================================================
# Mode
# ===================================================================

# Chains shift with every clock gate held open by test mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ===================================================================
# Port environment
# ===================================================================

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ===================================================================
# Port budgets
# ===================================================================

# Every input is launched by a top register in the band (the distributor's
# per-core output register for wr_*, the reset pipeline register for rst_n)
# and crosses at most one M7 wire of about 200 um, over the upper core, to
# the north pins of a lower core. Clock-to-output, that wire and its one
# repeater take about 170 ps at SS, so the top gets 30% of the period.
# Results, credits and job status go to top registers in the band, which
# get 40% for the same wire back and their setup.
set input_share  0.30
set output_share 0.40

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max [expr {$input_share * $period}] $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ===================================================================
# Derates
# ===================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a single typical view, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
