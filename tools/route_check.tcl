# ============================================================================
# route_check.tcl
# laypnr rule check of a routed layout
# ============================================================================

# The router checks the whole layout without routing and writes what it
# finds to the report that the caller names.
detailed_route -check_only -output_drc $::env(ROUTE_CHECK_REPORT) -verbose 1
