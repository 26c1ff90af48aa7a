# ============================================================================
# route_repair.tcl
# laypnr setup repair on extracted routes, a detailed-route hook
# ============================================================================

# Setup is repaired once more on parasitics extracted at the max RC corner,
# and the changed nets are routed again. Hold is left to the sessions of
# one corner after the capture repair.
source $::env(CUT_RESISTANCE_TCL)
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_hold \
    -extract_args [list -ext_model_file $::env(RC_MAX_RULES)] \
    -design_args [list -cap_margin $::env(CAP_MARGIN)]
