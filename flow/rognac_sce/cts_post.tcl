# ===================================================================
# cts_post.tcl  Port budgets after the tree, then repair
# ===================================================================

# Port delays count from the mean arrival at the port registers, which
# is known only once the tree stands. The constraints are read again here
# with the tree marked as built, before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
