# ============================================================================
# fastroute.tcl
# Global routing layers and capacity of the top
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer adjustments
# The streams, the memory port and the hit stream run along the strip,
# which only Metal3 and Metal5 cross lengthwise, and the cluster at the
# die's middle gathers the partitions' control buses. Both keep nearly all
# their tracks, since the strip holds few cells. Metal2 keeps a quarter of
# its tracks for their pin access. Vertical wires also meet the via stacks
# under the TopMetal1 straps, so Metal4, which serves no pin access, keeps
# nearly all its tracks, and TopMetal1, between the straps over the
# cluster, all of them.
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.05
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.00
