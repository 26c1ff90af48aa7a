# ============================================================================
# port_slacks.tcl
# Worst slack of named port groups and pins in one session
# ============================================================================

# Sourced by hold_level.tcl in a session of the top. PORT_FROM lists groups
# of input ports as name=pattern, each timed from the ports that match;
# PORT_TO lists pins as name=pin, each timed to that pin. PORT_DELAY is max
# (setup) or min (hold). A group that matches no port or pin, or keeps no
# timed path, fails the session.
set label  $::env(HOLD_LABEL)
set report $::env(HOLD_REPORT)
set delay  $::env(PORT_DELAY)
set failed 0
set rows {}

proc worst_path {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set path_end [lindex $ends 0]
    list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]
}

foreach {key way} {PORT_FROM from PORT_TO to} {
    if {![info exists ::env($key)]} {
        continue
    }
    foreach item $::env($key) {
        if {![regexp {^([^=]+)=(.+)$} $item -> name pattern]} {
            puts "FAIL  port-slacks/$label: cannot read '$item'"
            exit 1
        }
        if {$way eq "from"} {
            set objects [get_ports -quiet $pattern]
        } else {
            set objects [get_pins -quiet $pattern]
        }
        if {![llength $objects]} {
            puts "FAIL  port-slacks/$label: $name ($pattern) matches nothing"
            set failed 1
            continue
        }
        set row [worst_path $delay -$way $objects]
        if {![llength $row]} {
            puts "FAIL  port-slacks/$label: $name ($pattern) keeps no timed path"
            set failed 1
            continue
        }
        lappend rows [concat [list $name [llength $objects]] $row]
    }
}
if {![llength $rows]} {
    puts "FAIL  port-slacks/$label: no group given"
    exit 1
}

set out [open $report w]
puts $out "Worst [expr {$delay eq {max} ? {setup} : {hold}}] slack by group, $label"
puts $out ""
puts $out [format "%-16s %5s %9s  %-44s %s" group pins slack startpoint endpoint]
foreach row $rows {
    lassign $row name count slack start end
    puts $out [format "%-16s %5d %9.3f  %-44s %s" $name $count $slack $start $end]
}
close $out
if {$failed} {
    exit 1
}
puts "PASS  port-slacks/$label: $report"
