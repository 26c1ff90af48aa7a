# ============================================================================
# level_balance.tcl
# Top tree balanced to the partitions' insertion delay
# ============================================================================

source [file join [file dirname [info script]] clock_latency.tcl]

# The top's registers and each partition's registers must see core_clk
# within a fraction of the 0.3 ns allowed between the levels. A
# partition's registers are taken at its clk pin plus the mean insertion
# delay of its flops, which its views stage measures at the slow corner.
# Whichever side is early gets a strong buffer right behind its clock
# root, one at a time. The last buffer drives the partition's clk pin,
# whose own arcs grow with the slew there.
set insertion [::partition_mean_insertion $::env(CHANNEL_VIEWS) slow]

set block     [ord::get_db_block]
set tolerance 0.1

# The top's registers are aimed 0.1 ns ahead of the partitions' at the
# slow corner, which leaves them level at the fast one, where the
# partitions' trees are relatively faster. The relay registers take the
# partitions' stream outputs straight from their registers, and the
# registers behind the chip's inputs count from the mean of both levels
# in flat timing, while the hit paths into the merger have setup slack to
# give.
set top_lead 0.1
set corner    slow

# Balancing is done in strong buffers, not delay cells, so that the levels
# stay together at the fast corner too. Delay cells balanced at the slow
# corner left the top's registers 0.08 ns behind the partitions' at the
# fast corner, where the west inputs of channel 0 then missed hold.
set step_cell  [[ord::get_db] findMaster sg13g2_buf_8]

set registers {}
foreach pin [::flop_clock_pins core_clk] {
    if {[string match u_test_ctrl.* [get_full_name [$pin instance]]]} continue
    lappend registers $pin
}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "snare_channel"} {
        lappend partitions [$inst getName]
    }
}

# Delays one net by a cell behind its driver
set ::level_delays 0
proc ::delay_net {net cell} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$driver getLocation] x y
    set dbu [[ord::get_db_block] getDefUnits]
    set name "level_delay_$::level_delays"
    insert_buffer -buffer_cell [$cell getName] -net [get_nets [$net getName]] \
        -buffer_name $name -net_name "${name}_net" \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr ::level_delays
}

proc ::top_latency {registers corner} {
    lindex [::latency_spread $registers core_clk $corner] 0
}

# The ring root is delayed with the core root, so that both top trees
# keep shifting together on phase 0.
set top_roots {u_test_ctrl.u_core_mux.u_mux u_test_ctrl.u_ring_mux.u_mux}
for {set round 0} {$round < 24} {incr round} {
    set top [::top_latency $registers $corner]
    set late [expr {$top + $top_lead}]
    set levels {}
    foreach name $partitions {
        set level [expr {[::pin_latency $name/clk core_clk $corner] + $insertion}]
        dict set levels $name $level
        set late [expr {max($late, $level)}]
    }
    utl::info FLW 1002 [format "round %d: top %.3f ns, partitions %s ns" $round $top \
        [join [lmap {name level} $levels {format %.3f $level}] " "]]

    set changed 0
    if {$late - $top - $top_lead > $tolerance} {
        foreach root $top_roots {
            ::delay_net [[[$block findInst $root] findITerm X] getNet] $step_cell
        }
        set changed 1
    }
    dict for {name level} $levels {
        if {$late - $level > $tolerance} {
            ::delay_net [[[$block findInst $name] findITerm clk] getNet] $step_cell
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}

utl::info FLW 1003 [format "%d delay cells put behind the clock roots, partition insertion %.3f ns" $::level_delays $insertion]

# ----------------------------------------------------------------------------
# Lockup latches and capture controller
# ----------------------------------------------------------------------------

# The lockup latches of each hop take the clock of the partition before
# them at its clk pin, and the capture controller's flops take core_clk
# ahead of the clock roots. Both would lead every other core-clock sink by
# over a nanosecond. Delay cells ahead of their clock pins bring the
# latches to their partition's registers and the controller's flops to the
# top's, one cell at a time.
proc ::delay_pins {pins target cell_name name} {
    set cell [[ord::get_db] findMaster $cell_name]
    set step_cell [[ord::get_db] findMaster sg13g2_buf_8]

    # A strong buffer drives the pins of each net, and the delay cells go
    # ahead of it, so that the clock pins keep a sharp slew.
    set loads {}
    foreach pin $pins {
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set inputs {}
    foreach {net net_pins} $loads {
        set buffer "level_delay_$::level_delays"
        insert_buffer -buffer_cell [$step_cell getName] -load_pins $net_pins \
            -buffer_name $buffer -net_name "${buffer}_net"
        incr ::level_delays
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $net_pins 0]] -filter "direction == output"]
        lappend inputs [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
    estimate_parasitics -placement

    for {set round 0} {$round < 12} {incr round} {
        set latency [lindex [::latency_spread $pins core_clk slow] 0]
        set gap [expr {$target - $latency}]
        utl::info FLW 1006 [format "%s round %d: %.3f ns, aim %.3f ns" $name $round $latency $target]
        if {$gap <= $::tolerance} break
        set master [expr {$gap > 0.6 ? $cell : $step_cell}]
        foreach input $inputs {
            set buffer "level_delay_$::level_delays"
            insert_buffer -buffer_cell [$master getName] -load_pins [get_pins $input] \
                -buffer_name $buffer -net_name "${buffer}_net"
            incr ::level_delays
        }
        estimate_parasitics -placement
    }
}
set ::tolerance $tolerance

foreach partition $partitions {
    regexp {[0-9]+$} $partition index
    set pins [get_pins -quiet "g_hop?$index?.g_chain*.u_lockup.u_latch/GATE_N"]
    if {[llength $pins] == 0} continue
    set target [expr {[::pin_latency $partition/clk core_clk $corner] + $insertion}]
    ::delay_pins $pins $target sg13g2_dlygate4sd3_1 "lockups of $partition"
}

set controller {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[string match u_test_ctrl.* [get_full_name [$pin instance]]]} {
        lappend controller $pin
    }
}
if {[llength $controller] > 0} {
    ::delay_pins $controller [::top_latency $registers $corner] sg13g2_dlygate4sd3_1 "capture controller"
}

# ----------------------------------------------------------------------------
# Forwarded phase 0
# ----------------------------------------------------------------------------

# scan_ph0 leaves the divider ahead of the phase gates, OR gates, muxes and
# tree, so the tester would see it about a tree's latency before the
# registers that it times, and the scan inputs would miss hold by that.
# Strong buffers ahead of its port buffer bring its rise at the pin to the
# latest first flop of the chains, whose scan inputs count from it, and a
# little past it, since the routed tree moved by up to 0.1 ns from this
# estimate. A partition's first flops are taken at its clk pin plus its
# mean insertion delay. Buffers rather than delay cells keep the pin with
# the tree at the fast corner too.
set forwarded  [get_ports scan_ph0]
set heads      {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "snare_channel"} {
                set latency [::pin_latency [$inst getName]/clk shift_ph0 $corner]
                if {$latency ne ""} {
                    lappend heads [expr {$latency + $insertion}]
                }
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend nets [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                set latency [::pin_latency [$inst getName]/CLK shift_ph0 $corner]
                if {$latency ne ""} {
                    lappend heads $latency
                }
            }
        }
    }
}
if {[llength $heads] == 0} {
    utl::error FLW 1007 "no first flop of a scan chain behind the scan_in ports"
}
set phase_target [expr {[tcl::mathfunc::max {*}$heads] + $tolerance / 2}]
set port_driver [get_pins -of_objects [get_nets -of_objects $forwarded] -filter "direction == output"]
set port_buffer [get_cells -of_objects $port_driver]
set port_input  [get_pins -of_objects $port_buffer -filter "direction == input"]
unset_dont_touch $port_buffer
for {set round 0} {$round < 40} {incr round} {
    set latency [::pin_latency $forwarded shift_ph0_out $corner]
    if {$latency eq ""} {
        utl::error FLW 1008 "no arrival of shift_ph0_out at scan_ph0"
    }
    utl::info FLW 1009 [format "scan_ph0 round %d: %.3f ns, aim %.3f ns" $round $latency $phase_target]
    if {$phase_target - $latency <= $tolerance / 2} break
    set buffer "level_delay_$::level_delays"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $port_input \
        -buffer_name $buffer -net_name "${buffer}_net"
    incr ::level_delays
    set new_driver [get_pins -of_objects [get_nets -of_objects $port_input] -filter "direction == output"]
    set port_input [get_pins -of_objects [get_cells -of_objects $new_driver] -filter "direction == input"]
    estimate_parasitics -placement
}
set_dont_touch $port_buffer

# ----------------------------------------------------------------------------
# Test clocks
# ----------------------------------------------------------------------------

# In capture the roots take core_clk through the capture gate and the OR
# gates instead. The OR gate of phase 0 feeds three muxes, the core, ring
# and channel 0 roots, and gets a tree of its own, so its muxes saw the
# capture pulses 0.4 ns after those of the other three roots. The test
# inputs of the muxes are balanced here in capture, with test_mode held
# high and the capture gate freed for the measurement only. Only the OR
# outputs are delayed, so the functional levels above stay as they are.
set capture_gate [get_pins u_test_ctrl.u_capture_gate.u_cell/GCLK]
unset_case_analysis $capture_gate
set_case_analysis 1 [get_ports test_mode]

set test_delays $::level_delays
set test_step_cell [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
for {set round 0} {$round < 12} {incr round} {
    set arrivals {}
    foreach k {0 1 2 3} {
        dict set arrivals $k [::pin_latency u_test_ctrl.g_root\[$k\].u_mux.u_mux/A1 core_clk $corner]
    }
    set late [tcl::mathfunc::max {*}[dict values $arrivals]]
    utl::info FLW 1004 [format "test round %d: test inputs %s ns" $round \
        [join [lmap {k arrival} $arrivals {format %.3f $arrival}] " "]]

    set changed 0
    dict for {k arrival} $arrivals {
        if {$late - $arrival > $tolerance / 2} {
            set cell [expr {$late - $arrival > 0.2 ? $test_step_cell : $step_cell}]
            ::delay_net [[[$block findInst u_test_ctrl.g_root\[$k\].u_or.u_or] findITerm X] getNet] $cell
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}

unset_case_analysis [get_ports test_mode]
set_case_analysis 0 $capture_gate
utl::info FLW 1005 [format "%d delay cells put behind the OR gates" [expr {$::level_delays - $test_delays}]]

if {$::level_delays > 0} {
    set_dont_touch [get_cells level_delay_*]
}
