# ===================================================================
# route.tcl  Routing layers and global route capacity
# ===================================================================

# Signals reach M7 at most. M8 and M9 hold the power straps.
set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7

set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3-M7 0.25
