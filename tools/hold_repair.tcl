# ============================================================================
# hold_repair.tcl
# laypnr hold repair of the routed top at one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# One mode's constraints at one corner alone, the fast or the slow one, as
# sign-off times hold. Each corner extracts at its own RC corner.
set ::clock_tree_built 1
load_design $::env(HOLD_INPUT).odb $::env(HOLD_SDC)

# The port budgets' reference pin is the flop nearest the mean clock
# arrival, so the constraints are read again once the routes' parasitics
# stand, as sign-off reads them.
switch -- $::env(HOLD_RC) {
    min     { set rules $::env(RC_MIN_RULES) }
    max     { set rules $::env(RC_MAX_RULES) }
    default { utl::error FLW 1033 "HOLD_RC is $::env(HOLD_RC), not min or max" }
}
source $::env(CUT_RESISTANCE_TCL)
extract_parasitics -ext_model_file $rules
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
    -extract_args [list -ext_model_file $rules] \
    -hold_args [list -hold_missed_only]
filler_placement $::env(FILL_CELLS)

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
