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
# setup 0.27 ns worse than this extraction, and flat timing another
# 0.08 ns worse on the hit paths, so setup keeps a margin of 0.45 ns.
# Hold keeps a margin of 0.05 ns. Cells are sized before any buffer is
# added, and hold is repaired only at the ends under the margin, to keep
# the hold cells near 2% of the cell area.

# The relays' west registers and the fetch arbiter's return registers
# take the chip's inputs, whose budgets count from the mean clock arrival.
# Sign-off and flat timing read their hold in capture up to 0.06 ns worse
# than this extraction, so they keep 0.07 ns more.
set west_inputs [get_pins -quiet {g_channel*.u_relay.west_*/CLK u_fetch_arbiter.fetch_ret_*/CLK}]
if {[llength $west_inputs] == 0} {
    utl::error FLW 1010 "no register behind the chip's inputs was found"
}
set_clock_uncertainty -hold 0.12 $west_inputs

remove_fillers
repair_routed_timing -rounds 2 -setup_margin 0.45 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -repair_args [list -sequence "size,swap,buffer" -skip_gate_cloning] \
    -hold_args [list -hold_missed_only -max_buffer_percent 1 -warn_on_max_buffer_count]
filler_placement $::env(FILL_CELLS)

write_db $::env(RESULTS_DIR)/5_route.odb
