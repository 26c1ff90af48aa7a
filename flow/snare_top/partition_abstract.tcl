# ============================================================================
# partition_abstract.tcl
# Channel outline and pins for placing the top
# ============================================================================

# The top is placed against the partition's placed database until a routed
# one exists. The abstract holds the outline, the signal pins, the supply
# pins on TopMetal1 and a blockage over every layer that the partition uses.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

file mkdir $::env(CHANNEL_VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(CHANNEL_VIEWS)/snare_channel.lef
