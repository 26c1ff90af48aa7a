# ============================================================================
# write_sdc.tcl
# Plain constraints of one mode from the routed design
# ============================================================================

# Design, libraries and parasitics
foreach lef $::env(SDC_LEFS) {
    read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)
read_spef $::env(SDC_SPEF)

# Constraints of the mode
# The port budgets count from the mean clock arrival of the built tree, and
# the forwarded scan phase exists only once the tree is built.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(SDC_OUT)

# Slack of the session
# The load check reads the written file at the same corner and must find
# the same slack.
set slack [format "setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
set stream [open $::env(SDC_SLACK_OUT) w]
puts $stream $slack
close $stream
puts "handoff: $::env(SDC_OUT) written, worst slack $slack ns"
