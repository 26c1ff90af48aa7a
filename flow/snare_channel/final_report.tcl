# ============================================================================
# final_report.tcl
# Extracted timing of the routed partition at each corner
# ============================================================================

# The flow reads its one extraction once for all corners. It is read again
# for each corner by name, so that hold at the fast corner is timed on it too.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::report_stem 6_final
source [file join [file dirname [info script]] .. common report_timing.tcl]
