# ============================================================================
# scan_stitch.tcl
# Top scan chains stitched by placed location
# ============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

# Clock root of a pin
# The clock is followed back through buffers and inverters to the cell
# that drives it, the clock mux of its domain.
proc ::clock_root {iterm} {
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
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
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

# Driver of a net, as an instance, "port" or ""
proc ::net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    if {[llength [$net getBTerms]] > 0} {
        return port
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

# In shift both roots carry phase 0, but through their own muxes, so a
# chain that passes from the core clock to the ring clock gets a lockup
# latch there.
set core_root u_test_ctrl.u_core_mux.u_mux
set ring_root u_test_ctrl.u_ring_mux.u_mux

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set root [::clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    if {$root eq $core_root} {
        lappend core_flops [list $inst $x $y]
    } elseif {$root eq $ring_root} {
        lappend ring_flops [list $inst $x $y]
    } else {
        utl::error FLW 981 "scan flop [$inst getName] is clocked from $root, not from a clock root"
    }
}

# A flop is a synchronizer's first stage when it is the first flop of a
# synchronizer wrapper, or when its data comes from a port, a tie cell or
# a flop of the other domain, through buffers or not. Synthesis may merge
# a synchronizer's input logic ahead of it, so the name decides first.
proc ::first_stage {inst} {
    if {[regexp {\.first(\[[0-9]+\])?(\$|$)} [string map {\\ {}} [$inst getName]]]} {
        return 1
    }
    set driver [::net_driver [[$inst findITerm D] getNet]]
    while {$driver ne "" && $driver ne "port"
           && [regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set driver [::net_driver $input]
    }
    if {$driver eq "port" || $driver eq ""} {
        return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {[string match sg13g2_*df* $master]} {
        return [expr {[::clock_root [$driver findITerm CLK]] ne [::clock_root [$inst findITerm CLK]]}]
    }
    return 0
}

# A flop launches a crossing when its output reaches a flop of the other
# domain through logic alone, as the request and answer flops of the
# handshakes do. The search stops at flops and after a few cells.
proc ::crossing_source {inst} {
    set root [::clock_root [$inst findITerm CLK]]
    set nets [list [[$inst findITerm Q] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match sg13g2_*df* [[$load getMaster] getName]]} {
                    if {[::clock_root [$load findITerm CLK]] ne $root} {
                        return 1
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each domain's flops are cut into vertical stripes of equal count, one a
# chain. A stripe is walked in columns of about one flop pitch, up one
# column and down the next, starting at the end nearest the north gap.
proc ::stripes {flops count start_x} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set result {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        if {[llength $stripe] == 0} {
            lappend result {}
            continue
        }
        set x_low  [lindex $stripe 0 1]
        set x_high [lindex $stripe end 1]
        set y_values [lsort -integer [lmap entry $stripe {lindex $entry 2}]]
        set height [expr {max(1, [lindex $y_values end] - [lindex $y_values 0])}]
        set width  [expr {max(1, $x_high - $x_low)}]
        set column [expr {max(1, int(sqrt(double($width) * $height / [llength $stripe])))}]
        set reverse [expr {abs($x_high - $start_x) < abs($x_low - $start_x)}]
        set keyed {}
        foreach entry $stripe {
            lassign $entry inst x y
            set index [expr {($x - $x_low) / $column}]
            if {$reverse} {
                set index [expr {($x_high - $x_low) / $column - $index}]
            }
            set along [expr {$index % 2 ? -$y : $y}]
            lappend keyed [list $inst $index $along]
        }
        lappend result [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
    }
    return $result
}

set core [$block getCoreArea]
set gap_x [expr {([$core xMin] + [$core xMax]) / 2}]
# Chain ends, by register name with or without the synthesis suffix
proc ::find_flop {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
            return $inst
        }
    }
    utl::error FLW 986 "no flop $name for a chain end"
}

set chain_ends [lmap name $::env(SCAN_CHAIN_ENDS) {::find_flop $name}]
set core_flops_only {}
set core_others {}
foreach entry $core_flops {
    lappend core_flops_only [lindex $entry 0]
    if {[lsearch -exact $chain_ends [lindex $entry 0]] < 0} {
        lappend core_others $entry
    }
}
set core_order [::stripes $core_others $chains $gap_x]
set ring_order [::stripes $ring_flops $chains $gap_x]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A port that the flow has buffered is joined behind its buffer, and the
# tie cell that held a scan output in the netlist is removed.
proc ::port_buffer {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            if {$direction eq "in" && [$iterm isInputSignal]} { return $inst }
            if {$direction eq "out" && [$iterm isOutputSignal]} { return $inst }
        }
    }
    return ""
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set lengths {}

for {set chain 0} {$chain < $chains} {incr chain} {
    set port     [expr {$first_port + $chain}]
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $previous
    }
    set buffer [::port_buffer $previous in]
    if {$buffer ne ""} {
        set previous [[$buffer findITerm X] getNet]
    }

    # Each chain shifts through its ring flops first and its core flops
    # after them, and ends on a fixed core flop that is neither a
    # synchronizer's first stage nor the source of a crossing, so that its
    # scan output is timed in the core domain and names no crossing.
    set end_name [lindex $::env(SCAN_CHAIN_ENDS) $chain]
    set end_flop [lindex $chain_ends $chain]
    if {[lsearch -exact $core_flops_only $end_flop] < 0} {
        utl::error FLW 984 "chain end $end_name is not a core scan flop"
    }
    if {[::first_stage $end_flop] || [::crossing_source $end_flop]} {
        utl::error FLW 985 "chain end $end_name takes or launches a crossing"
    }
    set core_part [lsearch -all -inline -not -exact [lindex $core_order $chain] $end_flop]
    set ring_part [lindex $ring_order $chain]

    # The ring part's last flop feeds the lockup latch, so it too is no
    # synchronizer's first stage and launches no crossing: such a flop
    # trades places with the nearest one before it that is neither.
    set last [expr {[llength $ring_part] - 1}]
    set swap $last
    while {$swap > 0 && ([::first_stage [lindex $ring_part $swap]] || [::crossing_source [lindex $ring_part $swap]])} {
        incr swap -1
    }
    if {$swap != $last} {
        set moved [lindex $ring_part $swap]
        set ring_part [lreplace $ring_part $swap $swap [lindex $ring_part $last]]
        set ring_part [lreplace $ring_part $last $last $moved]
    }
    set order [concat $ring_part $core_part [list $end_flop]]

    set domain [expr {[llength $ring_part] > 0 ? "ring" : "core"}]
    set launching ""
    foreach flop $order {
        set flop_domain [expr {[::clock_root [$flop findITerm CLK]] eq $ring_root ? "ring" : "core"}]
        if {$flop_domain ne $domain} {
            # Lockup latch
            # It is open while the ring clock is low, so the core flop
            # after it takes the bit that the ring flop launched on the
            # same phase edge, whatever the skew between the two roots.
            set driver [::net_driver $previous]
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
            set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$launching findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $previous
            if {$driver ne "" && $driver ne "port"} {
                lassign [$driver getLocation] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
            }
            set_dont_touch [get_cells $name]
            set domain $flop_domain
        }
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
        set launching $flop
    }
    lappend lengths [llength $order]

    set old_net [$scan_out getNet]
    set buffer [::port_buffer $old_net out]
    if {$buffer ne ""} {
        set buffer_input [$buffer findITerm A]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
    }

    if {[llength [$old_net getBTerms]] == 0} {
        set iterms [$old_net getITerms]
        if {[llength $iterms] == 1} {
            set driver [[lindex $iterms 0] getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
}

# Balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
    utl::error FLW 982 "scan chains of $shortest to $longest flops are not within 5%"
}
utl::info FLW 983 "[llength $core_flops] core and [llength $ring_flops] ring flops in $chains chains of $shortest to $longest"
