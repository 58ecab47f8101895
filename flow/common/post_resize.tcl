# ===================================================================
# post_resize.tcl  Setup repair after placement buffering
# ===================================================================

# The stock flow repairs setup only after the clock tree. Repairing here
# as well lets placement results be judged on timing, and leaves the
# tree step less to do.
estimate_parasitics -placement
repair_timing_helper -setup
