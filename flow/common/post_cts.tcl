# ===================================================================
# post_cts.tcl  Port budgets and repair after the clock tree
# ===================================================================

source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_attach

# The port budgets count from the mean register arrival, which exists only
# now: the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
