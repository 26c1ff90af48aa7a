# ============================================================================
# views.tcl
# Abstract and timing view of the top at one corner
# ============================================================================

# One corner a session, and constraints without driving cells, for the
# same reasons as at the partition: several corners in one session give
# every view the slow clock-to-output, and a driving cell would be counted
# into every arc of the model.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(VIEWS_STAGE).odb views.sdc

set corner $::env(CORNERS)
set views  $::env(TOP_VIEWS)
file mkdir $views

# Parasitics
# The corner's own extraction, never an estimate from placement
set spef $::env(VIEWS_SPEF)
if {![file exists $spef]} {
    utl::error FLW 962 "no extracted parasitics for the $::env(CORNERS) view: $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

# Timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name snare_top_$corner $views/snare_top_$corner.lib

# Abstract
write_abstract_lef -bloat_occupied_layers $views/snare_top.lef

utl::info FLW 1031 [format "%s view of the top written; setup WNS %.3f ns, hold WNS %.3f ns" \
    $corner [sta::worst_slack -max] [sta::worst_slack -min]]
