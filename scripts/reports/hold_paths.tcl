# ============================================================================
# hold_paths.tcl
# Worst hold paths and endpoints near the margin
# ============================================================================

set label  $::env(HOLD_LABEL)
set report $::env(HOLD_REPORT)
set margin 0.1

set worst [sta::worst_slack -min]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "FAIL  hold/$label: no timed hold path"
    exit 1
}

# Endpoints under the margin
# An endpoint captured by two clocks counts once, at its worse slack.
set near [find_timing_paths -path_delay min -slack_max $margin -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
set under {}
foreach path_end $near {
    set slack [get_property $path_end slack]
    set name [get_full_name [get_property $path_end endpoint]]
    if {$slack < $margin && ![dict exists $under $name]} {
        dict set under $name $slack
    }
}
set violated 0
foreach slack [dict values $under] {
    if {$slack < 0.0} {
        incr violated
    }
}

# Ten worst endpoints
set worst_ends {}
set names {}
foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[lsearch -exact $names $name] < 0 && [llength $names] < 10} {
        lappend names $name
        lappend worst_ends $pin
    }
}

set stream [open $report w]
puts $stream "Hold report of $label"
puts $stream ""
puts $stream [format "%-28s %s" "Session" $label]
puts $stream [format "%-28s %.3f" "Worst hold slack (ns)" $worst]
puts $stream [format "%-28s %d" "Endpoints under $margin ns" [dict size $under]]
puts $stream [format "%-28s %d" "Endpoints under 0 ns" $violated]
puts $stream ""
puts $stream "Worst hold path to each of the [llength $worst_ends] worst endpoints"
close $stream

report_checks -path_delay min -to $worst_ends -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report

set stream [open $report a]
puts $stream ""
puts $stream "Endpoints under $margin ns"
puts $stream [format "%10s  %s" "Slack (ns)" "Endpoint"]
dict for {name slack} $under {
    puts $stream [format "%10.4f  %s" $slack $name]
}
close $stream

# A report without a path in it is no report.
set stream [open $report]
set text [read $stream]
close $stream
set paths [regexp -all -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $text]
if {$paths == 0} {
    puts "FAIL  hold/$label: no hold path in $report"
    exit 1
}
puts [format "INFO  hold/%s worst %.3f ns, %d endpoints under %.1f ns, %d under 0 ns, %d paths in %s" \
    $label $worst [dict size $under] $margin $violated $paths $report]
exit 0
