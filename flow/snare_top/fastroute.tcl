# ============================================================================
# fastroute.tcl
# Global routing layers and capacity of the top
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer adjustments
# Every stream, fetch, hit and status bus runs along the strip, which only
# Metal3 and Metal5 cross lengthwise, so both keep most of their tracks.
# The strip holds few cells, so pin access needs little reserve on Metal2.
set_global_routing_layer_adjustment Metal2    0.50
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.10
