# ===================================================================
# core_settings.mk  Layer and halo settings of the good core case
# ===================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_PLACE_HALO  = 2 1
