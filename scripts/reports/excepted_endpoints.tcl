# ============================================================================
# excepted_endpoints.tcl
# Endpoints of the false paths to partition pins
# ============================================================================

# Sourced after the constraints, in a flat session of flat_timing.tcl or in
# a session of the top, both of which keep the false paths to partition
# pins in partition_exceptions without setting them. Each is given as
# written, with the pins it names, and then with every endpoint that its
# paths reach in this session: the register inputs behind the pins when
# flat, the pins themselves at the top.

set label  $::env(EXCEPTED_LABEL)
set report $::env(EXCEPTED_REPORT)

proc names {objects} {
    lmap object $objects {
        if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
            set name $object
        }
        set name
    }
}

# Options and the names of the objects they take
proc written {arguments} {
    set text {}
    foreach argument $arguments {
        if {[string match -* $argument]} {
            lappend text $argument
        } else {
            set objects [names $argument]
            if {[llength $objects] > 4} {
                set copies [lsort -unique [lmap name $objects {lindex [split $name /] 0}]]
                lappend text "{[llength $objects] pins of [join $copies {, }]}"
            } else {
                lappend text "{[join $objects { }]}"
            }
        }
    }
    join $text
}

set out [open $report w]
puts $out "Endpoints of the false paths to partition pins, $label"
puts $out "false_paths_read $::false_paths_read"
puts $out "exceptions [llength $::partition_exceptions]"

set index 0
set failed 0
foreach exception $::partition_exceptions {
    lassign $exception as_written as_timed script
    incr index
    puts $out "exception $index [file tail $script]: set_false_path [written $as_written]"
    foreach pin [names [lindex $as_written [expr {[lsearch -exact $as_written -to] + 1}]]] {
        puts $out "pin $index $pin"
    }

    set filters {}
    set delay min_max
    for {set position 0} {$position < [llength $as_timed]} {incr position} {
        set option [lindex $as_timed $position]
        switch -- $option {
            -setup { set delay max }
            -hold  { set delay min }
            -from - -to - -through {
                incr position
                lappend filters $option [lindex $as_timed $position]
            }
            default {
                puts "FAIL  excepted/$label: exception $index takes $option, which the report does not read"
                incr failed
                set filters {}
                break
            }
        }
    }
    if {![llength $filters]} continue

    if {[catch {find_timing_paths {*}$filters -path_delay $delay -group_path_count 10000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint} ends]} {
        puts "FAIL  excepted/$label: exception $index could not be timed: $ends"
        incr failed
        continue
    }
    set endpoints [lsort -unique [lmap path_end $ends {get_full_name [get_property $path_end endpoint]}]]
    if {![llength $endpoints]} {
        puts "FAIL  excepted/$label: exception $index reaches no endpoint"
        incr failed
    }
    foreach endpoint $endpoints {
        puts $out "endpoint $index $endpoint"
    }
    puts "INFO  excepted/$label: exception $index, [llength $endpoints] endpoints: set_false_path [written $as_written]"
}

if {$failed} {
    close $out
    exit 1
}
puts $out "end"
close $out
puts "PASS  excepted/$label: [llength $::partition_exceptions] of $::false_paths_read false paths end at partition pins, $report"
exit 0
