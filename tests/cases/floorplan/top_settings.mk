# ===================================================================
# top_settings.mk  Layer settings of the good top case
# ===================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
