# ============================================================================
# clock_tree_repair.tcl
# SRAM clock taps and timing repair after the tree
# ============================================================================

set here [file dirname [info script]]

# Constraints against the tree
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC_FILE)

# Spare flip-flops
source [file join $here .. common spare_flops.tcl]

# SRAM clocks
source $here/sram_clock_attach.tcl
estimate_parasitics -placement

# Slew limit
# Slow edges on long nets read far worse extracted than on the estimates
# that repair works from, so every later repair of the flow holds the nets
# to REPAIR_MAX_SLEW. The limit is written into the flow's own constraints
# only, and sign-off keeps the library's.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]

# SRAM data outputs
# They allow 64 fF. Sign-off's max RC corner read one at 67 fF on a net
# that the estimates priced under that, so the flow holds them to 50 fF,
# as the top does.
set_max_capacitance 0.050 [get_pins -hierarchical */A_DOUT*]
repair_design_helper

# Setup, then hold
# Hold repair runs alone, so that the cells it adds can be counted.
repair_timing_helper -setup

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
repair_timing_helper -hold
set ::hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend ::hold_cells $inst
    }
}

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
source [file join $here .. common report_clock_tree.tcl]
