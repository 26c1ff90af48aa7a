# ============================================================================
# flow_checks.tcl
# Facts of a routed level for the flow gate
# ============================================================================

# With CHECK_SDC set, the session reads those constraint files alone and
# reports only on them. Otherwise it loads the stage with the flow's own
# constraints and extraction and reports on the layout as well.
source $::env(SCRIPTS_DIR)/load.tcl
set stage  $::env(CHECK_STAGE)
set report $::env(CHECK_REPORT)
set ::clock_tree_built 1

# Constraints alone
# Objects that a constraint names and the design lacks are told in the
# session's log, which the gate reads.
if {[info exists ::env(CHECK_SDC)]} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$stage.odb
    foreach sdc $::env(CHECK_SDC) {
        read_sdc $sdc
    }
    set out [open $report w]
    puts $out "stage       $stage"
    puts $out "constraints $::env(CHECK_SDC)"
    close $out
    exit
}

# Routed stage
# A test case may damage the loaded design before it is judged.
load_design $stage.odb $stage.sdc
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set lines {}

proc fact {check count {items {}}} {
    lappend ::lines [format "%-14s %d" $check $count]
    foreach item $items {
        lappend ::lines [format "%-14s   %s" $check $item]
    }
}

# Unconstrained endpoints
# The timer's own listing is kept beside the report, and the gate reads it.
# An output port that is the source of a forwarded clock carries only that
# clock, and the gate leaves it out.
check_setup -verbose -unconstrained_endpoints > $report.endpoints
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[$block findBTerm $name] ne "NULL"} {
            lappend clock_ports $name
        }
    }
}
fact clock_ports [llength $clock_ports] [lsort -unique $clock_ports]

# Macros
# A macro must be placed and fixed, lie inside the core on the
# manufacturing grid, and share its area with no other instance.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name [$inst getPlacementStatus]"
    }
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name off the $grid dbu grid at $x $y"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
}
set macro_boxes [lmap inst $macros {
    set box [$inst getBBox]
    list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach other [$block getInsts] {
    set box [$other getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    foreach entry $macro_boxes {
        lassign $entry name macro_x_low macro_y_low macro_x_high macro_y_high
        if {$name ne [$other getName] && $x_low < $macro_x_high && $x_high > $macro_x_low
            && $y_low < $macro_y_high && $y_high > $macro_y_low} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
fact macros [llength $macros]
fact macro_faults [llength $illegal] $illegal

# Supply pins
# Every supply pin of every instance is joined to a supply net, and every
# shape of each supply net is joined to the rest.
set open_supplies {}
set supply_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$net getName] ni $supply_nets} {
            lappend supply_nets [$net getName]
        }
    }
}
set grid_faults {}
foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} result] || $result == 0} {
        lappend grid_faults "$net has shapes apart from the grid"
    }
}
fact supply_nets [llength $supply_nets] $supply_nets
fact supply_pins [llength $open_supplies] [lrange $open_supplies 0 49]
fact supply_grid [llength $grid_faults] $grid_faults

# Routing
# A signal net with two or more terminals needs wire. The hook of the tool
# layer counts opens within the wires.
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set ::wiring_faults -1
if {[info exists ::env(CHECK_WIRING)]} {
    source $::env(CHECK_WIRING)
}
fact signal_nets $signal_nets
fact unrouted [llength $unrouted] [lrange $unrouted 0 49]
fact wiring $::wiring_faults

# Slack
# Each corner reads the final extraction by name, as the final report does.
set spef $::env(RESULTS_DIR)/$::env(CHECK_SPEF)
if {![file exists $spef]} {
    utl::error FLW 971 "no extraction at $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    lappend ::lines [format "%-14s %s %.4f" setup $corner [sta::worst_slack -max -scene $corner]]
    lappend ::lines [format "%-14s %s %.4f" hold  $corner [sta::worst_slack -min -scene $corner]]
}

set out [open $report w]
puts $out [join [concat [list "stage $stage"] $::lines] \n]
close $out
utl::info FLW 972 "flow facts of $stage in $report"
