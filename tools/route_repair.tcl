# ============================================================================
# route_repair.tcl
# laypnr repair on extracted routes, a detailed-route hook
# ============================================================================

# Setup and hold are repaired once more on extracted parasitics, and the
# changed nets are routed again. Sign-off's own extraction read setup
# 0.25 ns worse than this one, so the setup margin covers that.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
