# ============================================================================
# hold_repair.tcl
# laypnr hold repair of the routed top at one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# One mode's constraints at the fast corner alone, as sign-off times hold
set ::clock_tree_built 1
load_design $::env(HOLD_INPUT).odb $::env(HOLD_SDC)

# The port budgets' reference pin is the flop nearest the mean clock
# arrival, so the constraints are read again once the routes' parasitics
# stand, as sign-off reads them.
source $::env(CUT_RESISTANCE_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).spef
write_spef $spef
read_spef $spef
read_sdc $::env(RESULTS_DIR)/$::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Repair
# Only the ends under the margin are mended. Slew and capacitance were
# repaired with both corners loaded, and a session of one corner leaves
# them as they stand.
remove_fillers
repair_routed_timing -rounds 2 -hold_margin $::env(HOLD_REPAIR_MARGIN) -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args [list -hold_missed_only]
filler_placement $::env(FILL_CELLS)

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
