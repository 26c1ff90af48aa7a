# ============================================================================
# report_timing.tcl
# Slack, limits and area at both corners
# ============================================================================

set report $::env(REPORTS_DIR)/$::report_stem\_timing.rpt
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]

# Summary
set out [open $report w]
puts $out [format "%-6s %9s %10s %9s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $::env(CORNERS) {
    set setup_wns($corner) [sta::worst_slack -max -scene $corner]
    set hold_wns($corner)  [sta::worst_slack -min -scene $corner]
    puts $out [format "%-6s %9.3f %10.3f %9.3f %10.3f" $corner \
        $setup_wns($corner) [sta::total_negative_slack -max -scene $corner] \
        $hold_wns($corner) [sta::total_negative_slack -min -scene $corner]]
}

# Cells
# Hold repair names its buffers hold and a number.
set cell_area  0.0
set cell_count 0
set hold_area  0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts $out [format "\nStandard cells: %d, %.0f um2, without fillers" $cell_count $cell_area]
puts $out [format "Hold buffers:   %d, %.0f um2, %.2f%% of the standard-cell area" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $out

# Paths and limits
report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

utl::info FLW 951 [format "%s: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow), %d cells, %.0f um2, hold buffers %.2f%%" \
    $::report_stem $setup_wns(slow) $hold_wns(fast) $hold_wns(slow) $cell_count $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
