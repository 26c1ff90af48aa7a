# ============================================================================
# check_floorplan_top.tcl
# Placed top held to its floorplan and scan targets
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

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Names of a list in parentheses, cut short after a few
proc some {names} {
    set names [lsort -unique -dictionary $names]
    if {[llength $names] == 0} {
        return ""
    }
    if {[llength $names] > 4} {
        return " ([join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more)"
    }
    return " ([join $names {, }])"
}

# A value from the locked limits, as plain key = "value"
proc limit {key} {
    set handle [open $::env(CHECK_LIMITS)]
    set text [read $handle]
    close $handle
    if {![regexp -line "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
        error "no $key in $::env(CHECK_LIMITS)"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Near square is taken as a width over height between 0.85 and 1/0.85.
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
verdict [expr {$aspect >= 0.85 && $aspect <= 1.0 / 0.85}] \
    [format "die %.2f x %.2f um, width over height %.3f, bound 0.85 to 1.18" $die_width $die_height $aspect]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Columns and rows are told apart by the die's middle.
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]

set expected {
    u_channel0 west north R0
    u_channel1 east north MY
    u_channel2 west south MX
    u_channel3 east south R180
}

set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "snare_channel"} {
        incr count
    }
}
verdict [expr {$count == 4}] "$count partitions placed, expected 4"

set found 1
foreach {name column row orientation} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict 0 "$name is missing"
        set found 0
        continue
    }
    lassign [box_um [$inst getBBox]] x_low y_low x_high y_high
    set outline($name) [list $x_low $y_low $x_high $y_high]
    set actual_column [expr {($x_low + $x_high) / 2.0 < $middle_x ? "west" : "east"}]
    set actual_row    [expr {($y_low + $y_high) / 2.0 > $middle_y ? "north" : "south"}]
    verdict [expr {$actual_column eq $column && $actual_row eq $row
                   && [$inst getOrient] eq $orientation && [$inst isFixed]}] \
        "$name $actual_row-$actual_column [$inst getOrient] [string tolower [$inst getPlacementStatus]], expected $row-$column $orientation fixed"
}

# ----------------------------------------------------------------------------
# Gaps and strip
# ----------------------------------------------------------------------------

# The strip takes its height from the flow and lies centred between the two
# rows, so each row's gap to it is half of what the rows leave over.
set gap_limit    50.0
set strip_height $::env(STRIP_HEIGHT)

if {$found} {
    foreach {west east} {u_channel0 u_channel1 u_channel2 u_channel3} {
        set gap [expr {[lindex $outline($east) 0] - [lindex $outline($west) 2]}]
        verdict [expr {$gap >= 0 && $gap <= $gap_limit}] \
            [format "gap between %s and %s %.2f um, limit %.0f um" $west $east $gap $gap_limit]
    }

    foreach {north south} {u_channel0 u_channel2 u_channel1 u_channel3} {
        set rows_apart [expr {[lindex $outline($north) 1] - [lindex $outline($south) 3]}]
        set gap [expr {($rows_apart - $strip_height) / 2.0}]
        verdict [expr {$gap >= 0 && $gap <= $gap_limit}] \
            [format "gap between %s, %s and the strip %.2f um each (rows %.2f um apart, strip %s um), limit %.0f um" \
                $north $south $gap $rows_apart $strip_height $gap_limit]
    }

    set strip_low  [expr {([lindex $outline(u_channel2) 3] + [lindex $outline(u_channel0) 1] - $strip_height) / 2.0}]
    set strip_high [expr {$strip_low + $strip_height}]
    set north_gap_low  [lindex $outline(u_channel0) 2]
    set north_gap_high [lindex $outline(u_channel1) 0]
} else {
    set strip_low  $middle_y
    set strip_high $middle_y
    set north_gap_low  $middle_x
    set north_gap_high $middle_x
}
puts [format "INFO  strip %.2f to %.2f um, north gap %.2f to %.2f um" \
    $strip_low $strip_high $north_gap_low $north_gap_high]

# ----------------------------------------------------------------------------
# Hit buffer SRAMs
# ----------------------------------------------------------------------------

# The east end is taken as the strip's east half, with the eastmost SRAM
# within 100 um of the core's east edge.
set east_reach 100.0
set core_east  [um [$core xMax]]

set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x32_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
verdict [expr {[llength $srams] == 2}] "[llength $srams] hit buffer SRAMs placed, expected 2"

set sram_east 0.0
foreach inst $srams {
    lassign [box_um [$inst getBBox]] x_low y_low x_high y_high
    set sram_east [expr {max($sram_east, $x_high)}]
    verdict [expr {[$inst getOrient] in {R0 MX} && [$inst isFixed]
                   && $y_low >= $strip_low && $y_high <= $strip_high && $x_low >= $middle_x}] \
        [format "%s %s at %.2f %.2f to %.2f %.2f um, expected R0 or MX, fixed, in the strip's east half" \
            [$inst getName] [$inst getOrient] $x_low $y_low $x_high $y_high]
}
verdict [expr {[llength $srams] > 0 && $core_east - $sram_east <= $east_reach}] \
    [format "eastmost SRAM %.2f um from the core's east edge, limit %.0f um" [expr {$core_east - $sram_east}] $east_reach]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard blockage covers each partition with its border and each SRAM with
# its halo, and no cell of the top lies in it.
set partition_halo $::env(PARTITION_HALO)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells [$inst getBBox]
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "snare_channel"} {
        set border_x $partition_halo
        set border_y $partition_halo
    } else {
        set border_x $halo_x
        set border_y $halo_y
    }
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - int($border_x * $dbu)}]
    set y_low  [expr {[$box yMin] - int($border_y * $dbu)}]
    set x_high [expr {[$box xMax] + int($border_x * $dbu)}]
    set y_high [expr {[$box yMax] + int($border_y * $dbu)}]

    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $x_low && [$area yMin] <= $y_low
            && [$area xMax] >= $x_high && [$area yMax] >= $y_high} {
            set covered 1
        }
    }
    set intruders 0
    foreach cell $cells {
        if {[$cell xMax] > $x_low && [$cell xMin] < $x_high
            && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
            incr intruders
        }
    }
    verdict [expr {$covered && $intruders == 0}] \
        "[$inst getName] keep-out of $border_x x $border_y um: blockage $covered, cells inside $intruders"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# West and east ports lie on their edge within the strip's height, on the
# horizontal pin layers. North ports lie on the north edge over the gap
# between channels 0 and 1, on the vertical pin layers.
set horizontal $::env(PIN_LAYERS_HORIZONTAL)
set vertical   $::env(PIN_LAYERS_VERTICAL)

set sides {
    west  {in*}
    east  {out* mem_* hit_*}
    north {ring_* scan_* test_mode core_clk core_rst_n}
}

proc side_of {name} {
    foreach {side patterns} $::sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return none
}

foreach side {west east north none} {
    set placed($side)     0
    set misplaced($side) {}
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_of $name]
    set ok [expr {$side ne "none" && [llength [$bterm getBPins]] > 0}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [box_um $box] x_low y_low x_high y_high
            switch $side {
                west {
                    set ok [expr {$ok && [$box xMin] == [$die xMin] && $layer in $horizontal
                                  && $y_low >= $strip_low && $y_high <= $strip_high}]
                }
                east {
                    set ok [expr {$ok && [$box xMax] == [$die xMax] && $layer in $horizontal
                                  && $y_low >= $strip_low && $y_high <= $strip_high}]
                }
                north {
                    set ok [expr {$ok && [$box yMax] == [$die yMax] && $layer in $vertical
                                  && $x_low >= $north_gap_low && $x_high <= $north_gap_high}]
                }
            }
        }
    }
    if {$ok} {
        incr placed($side)
    } else {
        lappend misplaced($side) $name
    }
}

verdict [expr {[llength $misplaced(none)] == 0}] \
    "signal ports outside the west, east and north groups: [llength $misplaced(none)][some $misplaced(none)]"
verdict [expr {[llength $misplaced(west)] == 0 && $placed(west) > 0}] \
    "$placed(west) west ports on the west edge within the strip on $horizontal, [llength $misplaced(west)] elsewhere[some $misplaced(west)]"
verdict [expr {[llength $misplaced(east)] == 0 && $placed(east) > 0}] \
    "$placed(east) east ports on the east edge within the strip on $horizontal, [llength $misplaced(east)] elsewhere[some $misplaced(east)]"
verdict [expr {[llength $misplaced(north)] == 0 && $placed(north) > 0}] \
    "$placed(north) north ports on the north edge over the north gap on $vertical, [llength $misplaced(north)] elsewhere[some $misplaced(north)]"

# Supply taps
# Three taps of each rail lie near the north edge and three near the south
# edge, on the locked supply layer. The rails' TopMetal2 straps alternate
# at a 64 um pitch, so one rail's outermost strap lies up to one pitch
# further in than the other's, and the reach allows for it.
set supply_layer [limit top_supply_layer]
set tap_reach 100.0
foreach net_name {VDD VSS} {
    set north 0
    set south 0
    set other 0
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lassign [box_um $box] x_low y_low x_high y_high
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    incr other
                } elseif {[um [$core yMax]] - $y_high <= $tap_reach} {
                    incr north
                } elseif {$y_low - [um [$core yMin]] <= $tap_reach} {
                    incr south
                } else {
                    incr other
                }
            }
        }
    }
    verdict [expr {$north == 3 && $south == 3 && $other == 0}] \
        "$net_name taps on $supply_layer: $north north, $south south, $other elsewhere, expected 3 and 3"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [limit top_layer]
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), locked top layer $top_layer"

set high_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in [list $top_layer $supply_layer]} {
                lappend high_ports [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $high_ports] == 0}] \
    "signal ports on $top_layer or $supply_layer: [llength $high_ports][some $high_ports]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each flop's domain is the clock mux that its clock comes from, through
# buffers and inverters.
set core_root u_test_ctrl.u_core_mux.u_mux
set ring_root u_test_ctrl.u_ring_mux.u_mux

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
                break
            }
        }
    }
    return none
}

proc domain_of {inst pin} {
    switch -- [clock_root [$inst findITerm $pin]] \
        $::core_root { return core } \
        $::ring_root { return ring } \
        default      { return other }
}

# The next element after a net, through buffers and delay cells: a scan
# flop's scan input, a latch's data input or the chain's scan output.
proc next_on_chain {net scan_out} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdfrbp* $master] && $pin eq "SCD"} {
                return [list flop $inst]
            }
            if {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                return [list latch $inst]
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

set chains     $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set lengths    {}
set chained    0

for {set chain 0} {$chain < $chains} {incr chain} {
    set port     [expr {$first_port + $chain}]
    set scan_in  "scan_in\[$port\]"
    set scan_out "scan_out\[$port\]"
    set bterm    [$block findBTerm $scan_in]
    set net      [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]

    set length    0
    set ended     0
    set domain    ""
    set latch     ""
    set crossings 0
    set latched   0
    set strangers {}
    while {$net ne "NULL" && $length < 100000} {
        set step [next_on_chain $net $scan_out]
        if {[llength $step] == 0} break
        lassign $step kind inst
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind eq "latch"} {
            set latch $inst
            set net [[$inst findITerm Q] getNet]
            continue
        }

        # A lockup latch must stand at every change of domain, open while
        # the launching domain's clock is low.
        set flop_domain [domain_of $inst CLK]
        if {$flop_domain eq "other"} {
            lappend strangers [$inst getName]
        }
        if {$domain ne "" && $flop_domain ne $domain} {
            incr crossings
            if {$latch ne "" && [domain_of $latch GATE_N] eq $domain} {
                incr latched
            }
        }
        set domain $flop_domain
        set latch  ""
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    incr chained $length

    verdict [expr {$ended && $length > 0 && [llength $strangers] == 0}] \
        "chain $scan_in to $scan_out: $length flops, [expr {$ended ? "reaches" : "never reaches"}] its scan output, [llength $strangers] flops off both clock roots[some $strangers]"
    verdict [expr {$crossings == $latched}] \
        "chain $port: domain changes $crossings, behind a lockup latch on the launching clock $latched"
}

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$shortest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
    "$chains scan chains of [join $lengths {, }] flops, within 5%"

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
verdict [expr {$chained == $scan_flops}] "$chained of the top's $scan_flops scan flops on the chains"

if {$failures} {
    puts "check_floorplan_top: $failures failed"
    exit 1
}
puts "check_floorplan_top: all passed"
