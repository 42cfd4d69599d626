# ==============================================================================
# floorplan_layers.mk : flow settings that let signals onto M8
# ==============================================================================

# The floorplan check must refuse these settings, since M8 carries power only.
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M8
