# ============================================================================
# capture_repair.tcl
# laypnr setup repair of the routed top in capture mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Capture constraints
# The flow's own constraints hold the capture gate low, so the capture
# pulses are timed here only. The tree stands, so the port budgets count
# from its mean arrival.
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 5_capture.sdc
source $::env(CUT_RESISTANCE_TCL)
set_propagated_clock [all_clocks]

# Repair
# Cells are sized before any buffer is added, on parasitics extracted at
# the max RC corner. Hold is left to the sessions of one corner that follow.
remove_fillers
repair_routed_timing -rounds 2 -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_hold \
    -extract_args [list -ext_model_file $::env(RC_MAX_RULES)] \
    -design_args [list -cap_margin $::env(CAP_MARGIN)] \
    -repair_args [list -sequence "size,swap,buffer" -skip_gate_cloning]
filler_placement $::env(FILL_CELLS)

write_db $::env(RESULTS_DIR)/5_4_capture.odb
