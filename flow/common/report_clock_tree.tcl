# ============================================================================
# report_clock_tree.tcl
# Clock insertion delay, skew and hold cells
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set clock  [get_name [lindex [all_clocks] 0]]
set report $::env(REPORTS_DIR)/4_clock_tree.rpt

# Early and late rising arrival at a pin; empty where the pin carries the
# inverted clock.
proc rising_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\\d+\\.\\d+):(-?\\d+\\.\\d+)" $text -> early late]} {
        return [list $early $late]
    }
    return ""
}

proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Sinks
# SRAM clock pins, and the register clock pins without the clock gates.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend sram_pins $pin
        }
    }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {$pin in $sram_pins} continue
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {1 ni [lmap output $outputs {sta::is_clock $output}]} {
        lappend register_pins $pin
    }
}

# Insertion delay
# Late arrival, as the clock's latency is reported.
set out [open $report w]
puts $out "Clock $clock, late rising arrival at the clock pins (ns)\n"
puts $out [format "%-6s %-10s %6s %8s %8s %8s" corner sinks count min max mean]
foreach corner $::env(CORNERS) {
    set registers {}
    foreach pin $register_pins {
        set arrival [rising_arrival $pin $corner $clock]
        if {$arrival ne ""} {
            lappend registers $arrival
        }
    }
    set srams [lmap pin $sram_pins {rising_arrival $pin $corner $clock}]
    set middle($corner) [average [lmap arrival $registers {average $arrival}]]
    foreach {kind arrivals} [list registers $registers sram $srams] {
        set late [lmap arrival $arrivals {lindex $arrival 1}]
        puts $out [format "%-6s %-10s %6d %8.3f %8.3f %8.3f" $corner $kind [llength $late] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [average $late]]
    }
}

# SRAM clock advance
# Midway between early and late, as the port budgets count the mean.
puts $out "\nSRAM clock pins ahead of the registers' mean arrival (ns)\n"
puts $out [format "%-44s %s" pin [join [lmap corner $::env(CORNERS) {format "%8s" $corner}] " "]]
foreach pin $sram_pins {
    set advances [lmap corner $::env(CORNERS) {
        format "%8.3f" [expr {$middle($corner) - [average [rising_arrival $pin $corner $clock]]}]
    }]
    puts $out [format "%-44s %s" [get_full_name $pin] [join $advances " "]]
}

# Skew and slew
puts $out ""
foreach corner $::env(CORNERS) {
    with_output_to_variable text {report_clock_skew -scene $corner -digits 3}
    puts $out "$corner corner\n$text"
}
set worst_slew 0.0
foreach pin [concat $register_pins $sram_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $out [format "Worst slew at a clock pin over the corners: %.3f ns" $worst_slew]

# Hold cells
# The cells that hold repair added, against all standard cells.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set hold_area 0.0
set hold_count 0
if {[info exists ::hold_cells]} {
    foreach inst $::hold_cells {
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr hold_count
    }
}
puts $out [format "Hold cells: %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Timing after repair
foreach corner $::env(CORNERS) {
    puts $out [format "%-6s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}
close $out

utl::info FLW 941 "clock tree report in $report"
