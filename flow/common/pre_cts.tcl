# ===================================================================
# pre_cts.tcl  SRAM clock pins off before the tree
# ===================================================================

source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_detach
