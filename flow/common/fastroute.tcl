# ============================================================================
# fastroute.tcl
# Global routing layers and capacity adjustments
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer adjustments
# Metal2 carries most pin access, so it keeps the largest reserve. The SRAM
# channels' wires leave through the channel mouths on Metal3 and Metal5 and
# turn along the SRAM column on Metal4, which carries no pin access, so
# these keep more of their tracks, and Metal4 all of them: with 5% held
# back, one track short stayed beside the column. Metal5 also holds the
# power straps.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.15
