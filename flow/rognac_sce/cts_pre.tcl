# ===================================================================
# cts_pre.tcl  Clock wire estimate ahead of the tree
# ===================================================================

# The platform estimates clock wires at 51 ohm/um, near three times what
# the tree's M5 and M7 wires have. The tree is sized on M5 instead.
set_wire_rc -clock -layer M5
