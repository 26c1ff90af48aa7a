# ============================================================================
# route_repair.tcl
# laypnr repair on extracted routes, a detailed-route hook
# ============================================================================

# Setup and hold are repaired once more on extracted parasitics, and the
# changed nets are routed again. Sign-off's own extraction read setup
# 0.25 ns worse than this one, and flat timing across the levels another
# 0.08 ns worse on the hit paths, so the setup margin covers both. Hold is
# repaired only at the ends under the margin: padding the ends above it
# had added 229 hold cells for one end that missed by 2 ps.

# The relays' west registers and the fetch arbiter's return registers
# take the chip's inputs, whose budgets count from the mean clock arrival.
# Sign-off and flat timing read their hold in capture up to 0.06 ns worse
# than this extraction, so they keep 0.07 ns more.
set west_inputs [get_pins -quiet {g_channel*.u_relay.west_*/CLK u_fetch_arbiter.fetch_ret_*/CLK}]
if {[llength $west_inputs] == 0} {
    utl::error FLW 1010 "no register behind the chip's inputs was found"
}
set_clock_uncertainty -hold 0.12 $west_inputs

repair_routed_timing -setup_margin 0.45 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args [list -hold_missed_only]
