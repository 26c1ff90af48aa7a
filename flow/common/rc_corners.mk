# ============================================================================
# rc_corners.mk
# Capacitance factors of the RC corners
# ============================================================================

# Sign-off's slow corner takes the wires' capacitance 12% above the
# platform's extraction rules and its fast corner 12% below, with the
# resistance unchanged. The layout's repairs on extracted routes and the
# project's own extraction use the same factors.
RC_MAX_FACTOR := 1.12
RC_MIN_FACTOR := 0.88
