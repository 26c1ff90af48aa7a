# ============================================================================
# worst_paths.tcl
# Five worst setup paths of one mode
# ============================================================================

# Sourced by hold_level.tcl in a session of one level, mode and the slow
# corner. Each endpoint is counted once, with its worst path.
set label  $::env(HOLD_LABEL)
set report $::env(HOLD_REPORT)
set count  5

set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
foreach path_end $ends {
    lappend rows [list [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
if {![llength $rows]} {
    puts "FAIL  worst-paths/$label: no timed setup path"
    exit 1
}

set out [open $report w]
puts $out "Worst setup paths, $label"
puts $out ""
puts $out [format "%9s  %-50s %s" slack startpoint endpoint]
foreach row $rows {
    lassign $row slack start end
    puts $out [format "%9.3f  %-50s %s" $slack $start $end]
}
close $out
puts "PASS  worst-paths/$label: $report"
