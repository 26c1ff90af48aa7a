# ============================================================================
# cts.tcl
# Port budgets, level balance and repair after the tree
# ============================================================================

set here [file dirname [info script]]

# Constraints behind the tree
# The port budgets count from the tree's mean arrival, so the constraints
# are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Spare flip-flops
source [file join $here .. common spare_flops.tcl]

# Level balance
source $here/level_balance.tcl

# Repair
# Setup only: hold is repaired last, on the extracted routes at the fast
# corner alone, where it is read as sign-off reads it. Hold cells put in
# here on placement parasitics of both corners came to half the top's
# hold-cell area and mostly padded ends that the routed layout meets.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Clock report
source $here/clock_report.tcl
