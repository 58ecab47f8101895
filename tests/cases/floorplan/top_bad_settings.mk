# ===================================================================
# top_bad_settings.mk  Layer settings that reach M8
# ===================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
