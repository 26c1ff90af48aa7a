# ============================================================================
# global_route_report.tcl
# Timing on the global routes
# ============================================================================

set ::report_stem 5_1_grt
source [file join [file dirname [info script]] .. common report_timing.tcl]
