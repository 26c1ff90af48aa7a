# ============================================================================
# capture_repair.tcl
# laypnr repair of the routed top in capture mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Capture constraints
# The flow's own constraints hold the capture gate low, so the capture
# pulses are timed here only. The tree stands, so the port budgets count
# from its mean arrival.
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 5_eco.sdc
set_propagated_clock [all_clocks]

# Repair
# Sign-off extracts the final layout with its metal fill and read capture
# setup 0.27 ns worse than this extraction, so setup keeps a margin of
# 0.35 ns. Cells are sized before any buffer is added, and hold is repaired
# only at the ends that miss, because hold cells already take about 2% of
# the cell area.
remove_fillers
repair_routed_timing -rounds 2 -setup_margin 0.35 -hold_margin 0.01 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -repair_args [list -sequence "size,swap,buffer" -skip_gate_cloning] \
    -hold_args [list -hold_missed_only -max_buffer_percent 1]
filler_placement $::env(FILL_CELLS)

write_db $::env(RESULTS_DIR)/5_route.odb
