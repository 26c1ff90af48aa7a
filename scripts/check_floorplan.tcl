# ============================================================================
# check_floorplan.tcl
# Placed partition held to its floorplan targets
# ============================================================================

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Utilization
# Placed standard-cell and macro area over the partition's area, up to 3
# points under the target, which the routed partition is held to: the
# clock tree, the repairs and the hold cells add 2 to 3 points after
# placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set partition_area [expr {[um [$die dx]] * [um [$die dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $partition_area}]
set target $::env(TARGET_UTILIZATION)
verdict [expr {$utilization >= $target - 3.0 && $utilization <= $target}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, partition %.0f um2), %s%% less 3 to %s%%" \
        $utilization $cell_area $macro_area $partition_area $target $target]

# Macro orientation
# Four SRAMs in one column against the north edge. Sorted from north to
# south they alternate R0 (pins down) and MX (pins up).
set column [lsort -integer -decreasing -index 1 \
    [lmap inst $macros {list $inst [[$inst getBBox] yMax]}]]
verdict [expr {[llength $column] == 4}] "[llength $column] SRAMs placed"
set index 0
foreach entry $column {
    set inst [lindex $entry 0]
    set expected [expr {$index % 2 ? "MX" : "R0"}]
    verdict [expr {[$inst getOrient] eq $expected && [$inst isFixed]}] \
        "[$inst getName] is [$inst getOrient] and fixed, expected $expected"
    incr index
}
if {[llength $column] > 0} {
    set north [lindex $column 0 0]
    verdict [expr {[[$north getBBox] yMax] == [$core yMax]}] \
        "[$north getName] lies against the north edge of the core"
}

# Keep-outs
# A hard blockage covers each macro with its halo, and no cell lies in it.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst $macros {
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - int($halo_x * $dbu)}]
    set y_low  [expr {[$box yMin] - int($halo_y * $dbu)}]
    set x_high [expr {[$box xMax] + int($halo_x * $dbu)}]
    set y_high [expr {[$box yMax] + int($halo_y * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $x_low && [$area yMin] <= $y_low
            && [$area xMax] >= $x_high && [$area yMax] >= $y_high} {
            set covered 1
        }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high
            && [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
            incr intruders
        }
    }
    verdict [expr {$covered && $intruders == 0}] \
        "[$inst getName] keep-out of $halo_x x $halo_y um: blockage $covered, cells inside $intruders"
}

# Pins
# Every signal pin lies on the south edge on the pin layer. The sample
# buses take the west end, and the hit pins are the eastmost, nearest the
# die's middle in every copy.
set pin_layer $::env(PIN_LAYER)
set misplaced {}
set stream_east  -1
set others_west  [$die xMax]
set hit_west     [$die xMax]
set control_east -1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $pin_layer} {
                lappend misplaced $name
            }
            set x [$box xMin]
            if {[string match in_* $name] || [string match out_* $name]} {
                set stream_east [expr {max($stream_east, $x)}]
            } else {
                set others_west [expr {min($others_west, $x)}]
                if {[string match hit_* $name]} {
                    set hit_west [expr {min($hit_west, $x)}]
                } else {
                    set control_east [expr {max($control_east, $x)}]
                }
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] \
    "signal pins on the south edge on $pin_layer ([llength [lsort -unique $misplaced]] elsewhere)"
verdict [expr {$stream_east < $others_west && $hit_west > $control_east}] \
    "in_* and out_* at the west end, hit_* at the east end"

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
verdict [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] \
    "supply pins on [lsort -unique $supply_layers], expected TopMetal1"

# Routing layers
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected Metal2 to Metal5"

# Scan chains
# Each chain is traced from its scan input through buffers and scan flops;
# the chains must be within 5% of each other in length.
proc next_on_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [[$inst findITerm Q] getNet]
            }
            if {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
        set net [next_on_chain $net]
        if {$net eq ""} break
        incr length
        incr steps
    }
    lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$shortest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
    "$::env(SCAN_CHAINS) scan chains of $lengths flops"

# The synchronizer stages stay plain flops, so that no chain starts or ends
# on one.
set kept 0
set scanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*dfrbp* $master]} continue
    foreach pattern $::env(SCAN_SKIP_INSTANCES) {
        if {![string match $pattern [$inst getName]]} continue
        incr kept
        if {[string match sg13g2_sdfrbp* $master]} {
            lappend scanned [$inst getName]
        }
    }
}
verdict [expr {$kept > 0 && [llength $scanned] == 0}] \
    "$kept synchronizer flops off the chains, [llength $scanned] scanned"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
