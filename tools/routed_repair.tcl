# ===================================================================
# routed_repair.tcl  Router's repair rounds on routed, extracted wires
# ===================================================================

# Sourced by the layout ECO with setup_margin and hold_margin set, and
# the cells that may change already confined by dont_touch. Layers are
# left alone, so no wire of an untouched net is moved to make room.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_end_iter 64]
