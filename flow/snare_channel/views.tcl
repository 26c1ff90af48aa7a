# ============================================================================
# views.tcl
# Abstract and timing view of one corner
# ============================================================================

# The session holds one corner alone, because with several loaded every
# view gets the slow corner's clock-to-output. The constraints come without
# their driving cells, which the timing model would count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(VIEWS_STAGE).odb views.sdc

set corner $::env(CORNERS)
set views  $::env(CHANNEL_VIEWS)
file mkdir $views

# Parasitics
set spef $::env(RESULTS_DIR)/$::env(VIEWS_STAGE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Timing view
# The clock's source latency stays out of the model, so that the top adds
# its own tree to the partition's insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name snare_channel_$corner \
    $views/snare_channel_$corner.lib

# Abstract
write_abstract_lef -bloat_occupied_layers $views/snare_channel.lef

# Clock pins at this corner
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
utl::info FLW 961 [format "%s view written; worst clock-pin slew %.3f ns, setup WNS %.3f ns, hold WNS %.3f ns" \
    $corner $worst_slew [sta::worst_slack -max] [sta::worst_slack -min]]
