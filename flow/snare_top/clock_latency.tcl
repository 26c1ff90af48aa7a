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

# Insertion delay of the partition's registers from its Liberty view, in
# ns: the max_clock_tree_path rise value at a clock slew of 0.1 ns; empty
# where the view has none. The min_clock_tree_path value belongs to the
# SRAM clock pins, which the partition's tree advances on purpose, so a
# midpoint of the two would put the top's registers ahead of the
# partition's.
proc ::partition_insertion {liberty pin {slew 0.1}} {
    if {![file exists $liberty]} {
        return ""
    }
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set pin_pattern [format {pin *\( *"?%s"? *\)} $pin]
    if {![regexp -indices $pin_pattern $text found]} {
        return ""
    }
    set block [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*pin *\(} $block next]} {
        set block [string range $block 0 [lindex $next 0]]
    }
    set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
    set values {}
    foreach kind {max_clock_tree_path} {
        set arc [string first $kind $block]
        if {$arc < 0} {
            return ""
        }
        if {![regexp {cell_rise *\(([^)]*)\)[^v]*values *\(([^)]*)\)} [string range $block $arc end] -> template table]} {
            return ""
        }
        set table [regexp -all -inline $number $table]
        set index [list 0.0]
        if {[regexp -indices [format {lu_table_template *\( *%s *\)} $template] $text head]} {
            set rest [string range $text [lindex $head 1] end]
            if {[regexp {index_1 *\(([^)]*)\)} $rest -> axis]} {
                set index [regexp -all -inline $number $axis]
            }
        }
        lappend values [::interpolate $index $table $slew]
    }
    lindex $values 0
}

# Linear interpolation in a one-dimensional table
proc ::interpolate {index table at} {
    if {[llength $index] != [llength $table] || [llength $table] == 1} {
        return [lindex $table 0]
    }
    for {set i 1} {$i < [llength $index] - 1} {incr i} {
        if {$at <= [lindex $index $i]} break
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $table [expr {$i - 1}]]
    set y1 [lindex $table $i]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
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
