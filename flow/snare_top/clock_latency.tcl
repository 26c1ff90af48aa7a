# ============================================================================
# clock_latency.tcl
# Clock arrivals at pins and partition insertion delays
# ============================================================================

# Latency of a clock's rising edge at a pin in one corner, in ns, midway
# between early and late; empty where the clock does not arrive.
proc ::pin_latency {pin clock corner} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean and spread of a clock's latency over register clock pins in one
# corner, as {mean min max count}.
proc ::latency_spread {pins clock corner} {
    set values {}
    foreach pin $pins {
        set latency [::pin_latency $pin $clock $corner]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    if {[llength $values] == 0} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

# Clock pins of the standard-cell flops on a clock's rising edge, leaving
# out the SRAMs and the partitions
proc ::flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Mean insertion delay of the partition's flops at one corner, in ns, from
# the file that its views stage writes beside the Liberty
proc ::partition_mean_insertion {views corner} {
    set path [file join $views snare_channel_$corner.insertion]
    if {![file readable $path]} {
        utl::error FLW 1011 "no mean insertion delay of the partition in $path"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {mean_insertion_ns\s+([0-9.]+)} $text -> value]} {
        utl::error FLW 1012 "cannot read the mean insertion delay in $path"
    }
    return $value
}

