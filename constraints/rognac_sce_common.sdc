# ===================================================================
# rognac_sce_common.sdc  Port electrics and derates shared by modes
# ===================================================================

# ===================================================================
# Uncertainty
# ===================================================================

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===================================================================
# Port drivers and loads
# ===================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ===================================================================
# On-chip variation
# ===================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
