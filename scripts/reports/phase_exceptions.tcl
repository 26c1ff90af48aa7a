# ============================================================================
# phase_exceptions.tcl
# Endpoints that the shift phase exceptions cover
# ============================================================================

# Sourced by hold_level.tcl in a session of the top. With the constraints
# read without their setup-only false paths (PHASE_CONSTRAINTS open), the
# setup endpoints that each form of the phase-crossing exception would
# cover are listed for each partition copy on phases 1 to 3: the earlier
# form, from every pin of the copy and from every phase-0 flop into it, and
# the present one, through the copy's functional outputs and from phase 0
# into its functional inputs. Each endpoint is named with the kind of pin
# it is. With the whole constraints (PHASE_CONSTRAINTS whole), every way of
# the present form must be left with no timed setup path.

set label  $::env(HOLD_LABEL)
set report $::env(HOLD_REPORT)
set failed 0

set functional {in_* out_* fetch_* hit_* cfg_* cmd_* stat_*}

# Kind of an endpoint pin: a partition pin by its name, else a top register
proc endpoint_kind {pin functional} {
    if {![regexp {^u_channel[0-9]/([A-Za-z_]+)} $pin -> name]} {
        return top
    }
    foreach pattern $functional {
        if {[string match $pattern $name]} {
            return functional
        }
    }
    return test
}

proc endpoints {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    lsort -unique [lmap path_end $ends {get_full_name [get_property $path_end endpoint]}]
}

set out [open $report w]
puts $out "Setup endpoints of the shift phase exceptions, $label"
puts $out ""
puts $out [format "%-9s %-11s %-22s %9s %9s %9s %9s" copy form way endpoints top functional test]

set totals [dict create]
foreach k {1 2 3} {
    set copy u_channel$k
    set other_phases [get_clocks [lmap j {0 1 2 3} {if {$j == $k} continue; string cat shift_ph $j}]]
    set outputs [get_pins -quiet -filter "direction == output" [lmap pattern $functional {string cat $copy/ $pattern}]]
    set inputs  [get_pins -quiet -filter "direction == input"  [lmap pattern $functional {string cat $copy/ $pattern}]]
    if {![llength $outputs] || ![llength $inputs]} {
        puts "FAIL  phase-exceptions/$label: no functional pins found on $copy"
        incr failed
        continue
    }
    set phase0_flops [all_registers -edge_triggered -clock shift_ph0]

    set ways [list \
        earlier "out of the copy"      [list -from [get_cells $copy] -to $other_phases] \
        earlier "into the copy"        [list -from $phase0_flops -to [get_cells $copy]] \
        present "functional outputs"   [list -through $outputs -to $other_phases] \
        present "functional inputs"    [list -from [get_clocks shift_ph0] -to $inputs]]
    foreach {form way arguments} $ways {
        set ends [endpoints {*}$arguments]
        if {$::env(PHASE_CONSTRAINTS) eq "whole"} {
            if {$form eq "present" && [llength $ends]} {
                puts "FAIL  phase-exceptions/$label: $copy $way keeps [llength $ends] timed setup endpoints, such as [lindex $ends 0]"
                incr failed
            }
            continue
        }
        set counts [dict create top 0 functional 0 test 0]
        foreach pin $ends {
            dict incr counts [endpoint_kind $pin $functional]
        }
        puts $out [format "%-9s %-11s %-22s %9d %9d %9d %9d" $copy $form $way [llength $ends] \
            [dict get $counts top] [dict get $counts functional] [dict get $counts test]]
        foreach pin $ends {
            if {[endpoint_kind $pin $functional] eq "test"} {
                puts $out [format "%-9s %-11s   test pin endpoint %s" $copy $form $pin]
            }
        }
        dict lappend totals $form {*}$ends
    }
}

if {$::env(PHASE_CONSTRAINTS) eq "whole"} {
    puts $out "Whole constraints: [expr {$failed ? "setup paths left on the present ways" : "no setup path left on the present ways"}]"
    close $out
    if {$failed} {
        exit 1
    }
    puts "PASS  phase-exceptions/$label: $report"
    return
}

puts $out ""
foreach form {earlier present} {
    set unique [lsort -unique [dict get $totals $form]]
    puts $out [format "%-9s %d endpoints in all" $form [llength $unique]]
}
close $out

if {![dict exists $totals present] || ![llength [dict get $totals present]]} {
    puts "FAIL  phase-exceptions/$label: no endpoint found for the exceptions"
    incr failed
}
if {$failed} {
    exit 1
}
puts "PASS  phase-exceptions/$label: $report"
