# ============================================================================
# wiring_check.tcl
# laypnr count of opens in the routed wires
# ============================================================================

# check_wiring lists its first faults in the log and returns their count.
set ::wiring_faults [check_wiring]
