# ============================================================================
# eco_route.tcl
# Branches of the change, routed among held wires
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

# Branch layers
# Every net near the change stands as a special net, so only the branches
# are routed. Metal4 and up keep their masks.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(ECO_SCRATCH_GUIDES) -verbose

set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_SCRATCH_DRC) -verbose 1

write_def $::env(ECO_SCRATCH_ROUTED)
