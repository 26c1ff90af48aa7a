# ============================================================================
# hit_loop.tcl
# Parts of the hit loop between the partitions and the top's merger
# ============================================================================

# Sourced by hold_level.tcl in a session of the top, functional mode, slow
# corner, with the partition's Liberty view. For each copy's hit_ready pin,
# the worst setup path from a copy's hit output into it is split at the
# partition pins: from the launching copy's clock pin to its hit output (the
# partition's share out, the view's arc), from there to hit_ready (the top's
# share), and the capturing copy's setup arc at hit_ready (its share in). A
# copy whose path is not found, or a path that does not read as those parts,
# fails the session.

set label  $::env(HOLD_LABEL)
set report $::env(HOLD_REPORT)
set copies [expr {[info exists ::env(HIT_LOOP_COPIES)] ? $::env(HIT_LOOP_COPIES) : "u_channel?"}]
set failed 0

# Time at the pin named on a line of a full path report; empty if absent
proc pin_time {text pattern} {
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\[\\^v\]\\s+($pattern)\\s" $line -> delay time pin]} {
            return [list $time $pin]
        }
    }
    return ""
}

set rows {}
set texts {}
set outputs {}
foreach pin [get_pins -quiet $copies/hit_*] {
    if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
    }
}
foreach ready [lsort [lmap pin [get_pins -quiet $copies/hit_ready] {get_full_name $pin}]] {
    set ends [find_timing_paths -through $outputs -to [get_pins $ready] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "FAIL  hit-loop/$label: no setup path ends at $ready"
        incr failed
        continue
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    set part "$report.path"
    report_checks -through $outputs -to [get_pins $ready] -path_delay max -format full_clock_expanded -digits 3 > $part
    set stream [open $part]
    set text [read $stream]
    close $stream
    file delete $part
    set out [pin_time $text {u_channel[0-9]/hit_(?!ready)[A-Za-z_]+(\[[0-9]+\])?}]
    set clock_pin [pin_time $text {u_channel[0-9]/clk}]
    set at_ready [pin_time $text [string map {[ \\[ ] \\]} $ready]]
    set setup ""
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup
    if {$out eq "" || $clock_pin eq "" || $at_ready eq "" || $setup eq ""} {
        puts "FAIL  hit-loop/$label: the path into $ready does not read as clock pin, hit output, hit_ready"
        incr failed
        continue
    }
    lassign $out out_time out_pin
    lassign $clock_pin clock_time clock_name
    set ready_time [lindex $at_ready 0]
    lappend rows [list $ready $out_pin [expr {$out_time - $clock_time}] [expr {$ready_time - $out_time}] \
        [expr {-$setup}] $slack]
    lappend texts $text
}
if {![llength $rows]} {
    puts "FAIL  hit-loop/$label: no hit_ready pin of a partition copy found"
    exit 1
}

set stream [open $report w]
puts $stream "Hit loop of $label, worst setup path into each copy's hit_ready, in ns"
puts $stream ""
puts $stream [format "%-22s %-30s %10s %10s %10s %8s" "Endpoint" "Launch pin" "Out" "Top" "In" "Slack"]
foreach row $rows {
    lassign $row ready out_pin out top in slack
    puts $stream [format "%-22s %-30s %10.3f %10.3f %10.3f %8.3f" $ready $out_pin $out $top $in $slack]
    puts [format "INFO  hit-loop/%s %s from %s: out %.3f, top %.3f, in %.3f, slack %.3f" \
        $label $ready $out_pin $out $top $in $slack]
}
puts $stream ""
puts $stream "Out: the launching copy's clock pin to its hit output, the view's arc. Top:"
puts $stream "that output to hit_ready. In: the capturing copy's setup arc at hit_ready,"
puts $stream "counted from its clock pin."
puts $stream ""
foreach text $texts {
    puts $stream $text
}
close $stream
puts "hit-loop/$label: $failed failed"
exit [expr {$failed > 0}]
