# ===================================================================
# parasitics.tcl  Layer RC with clock wires on M5
# ===================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 and mostly on M5 (19 ohm/um)
set_wire_rc -clock -layer M5
