# ============================================================================
# flat_timing.tcl
# Flat timing and clock skew across both levels
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set failures 0

proc verdict {ok text} {
    puts [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL  flat/$::mode/$::corner cannot run: $path is missing"
        exit 1
    }
}

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) \
    $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHANNEL_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_CHANNEL_SPEF)]
foreach path $inputs {
    need_file $path
}

# Libraries and netlists
# The partition's netlist is linked under each copy, so the hierarchy is
# kept and every copy takes its own parasitics.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design snare_top

# Parasitics
# Every copy of the partition takes the partition's own extraction.
set partitions [lsort [lmap cell [get_cells u_channel?] {get_full_name $cell}]]
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
}

# Escaped names
# The timer keeps the brackets of an escaped Verilog name with a backslash,
# so a ? in a constraint's pattern cannot match one. A pattern that matches
# nothing is tried once more with each ? taking two characters.
rename get_pins get_pins_as_read
proc get_pins {args} {
    set found [get_pins_as_read -quiet {*}$args]
    if {[llength $found]} {
        return $found
    }
    return [get_pins_as_read {*}[lmap arg $args {string map {? ??} $arg}]]
}

# Partitions
# The top's constraints name each partition as one cell, its hardened
# block. Flat, the partition is a hierarchy, and the name stands for its
# flops.
rename get_cells get_cells_as_read
proc get_cells {args} {
    set found {}
    foreach cell [get_cells_as_read {*}$args] {
        if {[get_property $cell ref_name] ne "snare_channel"} {
            lappend found $cell
            continue
        }
        set prefix "[get_full_name $cell]/"
        foreach register [all_registers -cells] {
            if {[string first $prefix [get_full_name $register]] == 0} {
                lappend found $register
            }
        }
    }
    return $found
}

# A partition's pin is an endpoint at the top, where the partition is a
# hardened block. Flat, it is a hierarchical pin, so an exception that ends
# at partition pins is read as one through them. Each such exception is
# kept in partition_exceptions, and a report session that reads the
# constraints open (FLAT_EXCEPTIONS) keeps it without setting it.
set partition_exceptions {}
set false_paths_read 0
rename set_false_path set_false_path_as_read
proc set_false_path {args} {
    incr ::false_paths_read
    set position [lsearch -exact $args -to]
    if {$position >= 0} {
        set targets [lindex $args [expr {$position + 1}]]
        set hierarchical 1
        foreach target $targets {
            if {[catch {get_property $target is_hierarchical} flag] || !$flag} {
                set hierarchical 0
            }
        }
        if {$hierarchical && [llength $targets]} {
            set written $args
            lset args $position -through
            lappend ::partition_exceptions [list $written $args [info script]]
            if {[info exists ::env(FLAT_EXCEPTIONS)] && $::env(FLAT_EXCEPTIONS) eq "open"} {
                return
            }
        }
    }
    eval [linsert $args 0 set_false_path_as_read]
}

# Constraints
# The mode and port files are read as sign-off reads them, on the built
# tree, so that the port budgets count from the mean register arrival.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {[info exists ::env(FLAT_CASE)]} {
    source $::env(FLAT_CASE)
}

# Report sessions
# A session for the hand-off reports writes them here and ends, because
# the checks below are judged by flat-timing alone.
if {[info exists ::env(FLAT_REPORT)]} {
    source $::env(FLAT_REPORT)
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Setup binds at the slow corner and hold at both.
set label "flat/$mode/$corner"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

foreach {check wns tns binding} [list setup $setup_wns $setup_tns [expr {$corner eq "slow"}] \
                                      hold  $hold_wns  $hold_tns  1] {
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
        verdict 0 "$label $check: no timed path"
        continue
    }
    set text [format "%s %-5s WNS %7.3f ns  TNS %9.3f ns" $label $check $wns $tns]
    if {$binding} {
        verdict [expr {$wns >= 0.0}] "$text, limit 0"
    } else {
        puts "INFO  $text, not binding at this corner"
    }
}

foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 3 -format end -digits 3
}
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Core clock arrivals
# ----------------------------------------------------------------------------

# Arrival of the rising core_clk edge at a clock pin, midway between its
# early and late paths; empty where core_clk does not reach the pin
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set best ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\s(\S+) \^ \(clock} [$path tag] -> clock] || $clock ne "core_clk"} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} {
                set best $time
            }
        }
        $paths finish
        if {$best eq ""} {
            return ""
        }
        lappend times $best
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Core-clock sinks
# Every flop and latch on core_clk, and every SRAM clock pin. Clock gates
# pass the clock on and are not sinks.
proc core_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_lib_cells -of_objects [$pin instance]]
        if {[string match *lgcp* [get_name $cell]]} continue
        lappend sinks $pin
    }
    foreach pin [get_pins -hierarchical */A_CLK] {
        lappend sinks $pin
    }
    return $sinks
}

if {$mode eq "func"} {
    set arrivals {}
    set sink_time {}
    foreach pin [core_sinks] {
        set time [arrival $pin]
        if {$time eq ""} continue
        set name [get_full_name $pin]
        set level top
        foreach partition $partitions {
            if {[string first "$partition/" $name] == 0} {
                set level $partition
            }
        }
        dict lappend arrivals $level $time
        dict set sink_time $name $time
    }

    # Skew over every sink
    if {![dict exists $arrivals top] || [dict size $arrivals] != [llength $partitions] + 1} {
        verdict 0 "$label skew: core_clk reaches [dict size $arrivals] of the [expr {[llength $partitions] + 1}] levels' copies"
    } else {
        set all [concat {*}[dict values $arrivals]]
        set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        verdict [expr {$skew <= 0.8}] \
            [format "%s core_clk skew %.3f ns over %d sinks, limit 0.8 ns" $label $skew [llength $all]]

        # The capture controller takes core_clk ahead of the five clock
        # roots and times only its own flops and the capture gate, so the
        # spread behind the roots is given beside the figure.
        set behind {}
        dict for {name time} $sink_time {
            if {![string match u_test_ctrl.* $name]} {
                lappend behind $time
            }
        }
        puts [format "INFO  %s core_clk skew %.3f ns over the %d sinks behind the clock roots" \
            $label [expr {[tcl::mathfunc::max {*}$behind] - [tcl::mathfunc::min {*}$behind]}] [llength $behind]]

        set partition_times {}
        foreach partition $partitions {
            set times [dict get $arrivals $partition]
            lappend partition_times {*}$times
            puts [format "INFO  %s %-11s %5d sinks  mean %.3f ns  from %.3f to %.3f ns" $label $partition \
                [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        set top_times [dict get $arrivals top]
        puts [format "INFO  %s %-11s %5d sinks  mean %.3f ns  from %.3f to %.3f ns" $label top \
            [llength $top_times] [mean $top_times] [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times]]
        set ranked [lsort -real -stride 2 -index 1 $sink_time]
        set early_behind [lsort -real -stride 2 -index 1 [dict filter $sink_time script {name time} {
            expr {![string match u_test_ctrl.* $name]}
        }]]
        foreach {name time} [concat [lrange $ranked 0 5] [lrange $early_behind 0 5] [lrange $ranked end-5 end]] {
            puts [format "INFO  %s sink %7.3f ns  %s" $label $time $name]
        }
        set gap [expr {[mean $partition_times] - [mean $top_times]}]
        verdict [expr {abs($gap) <= 0.3}] \
            [format "%s core_clk level means: partitions %.3f ns, top %.3f ns, apart %.3f ns, limit 0.3 ns" \
                $label [mean $partition_times] [mean $top_times] $gap]
    }

    # West inputs into channel 0
    # The top's west registers capture in0_* and launch into the first
    # partition's input registers. Their clocks must arrive together, or the
    # partition's input hold fails.
    set through [get_pins u_channel0/in_*]
    set paths [find_timing_paths -through $through -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set launch {}
    set capture {}
    set hold_slack ""
    foreach path_end $paths {
        set slack [get_property $path_end slack]
        if {$hold_slack eq "" || $slack < $hold_slack} {
            set hold_slack $slack
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        dict set launch  [file dirname $start] 1
        dict set capture [file dirname $end] 1
    }
    set launch_times {}
    set capture_times {}
    foreach {instances times} {launch launch_times capture capture_times} {
        foreach instance [dict keys [set $instances]] {
            foreach pin [get_pins -quiet $instance/CLK] {
                set time [arrival $pin]
                if {$time ne ""} {
                    lappend $times $time
                }
            }
        }
    }
    if {![llength $launch_times] || ![llength $capture_times] || $hold_slack eq ""} {
        verdict 0 "$label west inputs of u_channel0: no register pair found through u_channel0/in_*"
    } else {
        puts [format "INFO  %s west inputs: %d top registers at %.3f ns, %d u_channel0 registers at %.3f ns, apart %.3f ns" \
            $label [llength $launch_times] [mean $launch_times] [llength $capture_times] [mean $capture_times] \
            [expr {[mean $capture_times] - [mean $launch_times]}]]
        verdict [expr {$hold_slack >= 0.0}] \
            [format "%s west inputs of u_channel0: hold %.3f ns, limit 0" $label $hold_slack]
    }
}

puts "flat/$mode/$corner: $failures failed"
exit [expr {$failures > 0}]
