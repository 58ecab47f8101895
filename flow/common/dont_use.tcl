# ===================================================================
# dont_use.tcl  Approved cells only for early repair
# ===================================================================

# The floorplan step repairs timing before any stage script has barred
# cells, and would otherwise pick SLVT flops that are not approved
set_dont_use $::env(DONT_USE_CELLS)
