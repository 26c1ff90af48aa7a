# ============================================================================
# sram_clock_attach.tcl
# SRAM clock pins hung on an earlier tap
# ============================================================================

# Each SRAM clock pin is fed from the tap of the built tree whose arrival,
# with the feed's own delay, comes nearest to the flops' mean arrival less
# SRAM_CLOCK_ADVANCE, at the slow corner. Taps that would advance the pin by
# more than SRAM_CLOCK_ADVANCE_MAX are passed over, because the advance
# counts within the skew limit across the levels.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set clock  [get_name [lindex [all_clocks] 0]]
set corner slow

set flop_mean [mean_clock_arrival $clock $corner]
set target    [expr {$flop_mean - $::env(SRAM_CLOCK_ADVANCE)}]
set earliest  [expr {$flop_mean - $::env(SRAM_CLOCK_ADVANCE_MAX)}]

# Rising arrival midway between early and late, as the mean counts it;
# empty where the pin carries the inverted clock.
proc tap_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\\d+\\.\\d+):(-?\\d+\\.\\d+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Taps
# Every buffer of the tree that carries the clock upright, from the port
# down to the leaves. Nets behind clock gates are never taps.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        set output [output_iterm $inst]
        lappend nets [$output getNet]
        set arrival [tap_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] $corner $clock]
        if {$arrival eq ""} continue
        lassign [$inst getLocation] x y
        lappend taps [list [$output getNet] $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Feed
# A buffer beside the tap's driver keeps the long wire off the tree, and a
# second one beside the pin gives the SRAM a sharp edge. The feed is first
# taken as 0.11 ns a buffer and 0.3 ps a micron of wire.
set tap_cell   sg13g2_buf_8
set pin_cell   sg13g2_buf_4
set feed_delay 0.22
set wire_delay 0.0003

# Loads of a tap's net, leaving out the feed's own buffer. A tap that
# already drives eight is passed over, because the kit's fanout limit of 8
# binds the clock tree too.
proc tap_loads {net feed} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $feed} {
            incr loads
        }
    }
    return $loads
}

proc best_tap {taps pin_x pin_y feed_delay wire_delay target earliest {feed ""}} {
    set best {}
    foreach tap $taps {
        lassign $tap net arrival x y
        if {[tap_loads $net $feed] >= 8} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set foretold [expr {$arrival + $feed_delay + $wire_delay * $distance}]
        if {$foretold < $earliest} continue
        set miss [expr {abs($foretold - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $x $y $foretold]
        }
    }
    lrange $best 1 end
}

proc move_buffer {inst net x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
}

foreach entry $::sram_clock_pins {
    lassign $entry name pin_name
    set inst     [$block findInst $name]
    set iterm    [$inst findITerm $pin_name]
    set sram_pin [get_pins [$inst getName]/$pin_name]
    set box      [$iterm getBBox]
    set pin_x    [expr {[$box xCenter] / double($dbu)}]
    set pin_y    [expr {[$box yCenter] / double($dbu)}]

    lassign [best_tap $taps $pin_x $pin_y $feed_delay $wire_delay $target $earliest] net tap_x tap_y
    $iterm connect $net

    # The pin's buffer goes just outside the macro's keep-out.
    set macro_box [$inst getBBox]
    set keep_out $macro_box
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$macro_box xMin] && [$area yMin] <= [$macro_box yMin]
            && [$area xMax] >= [$macro_box xMax] && [$area yMax] >= [$macro_box yMax]} {
            set keep_out $area
        }
    }
    if {[$box yMin] <= [$macro_box yMin]} {
        set buffer_y [expr {[$keep_out yMin] / double($dbu) - 2.0}]
    } else {
        set buffer_y [expr {[$keep_out yMax] / double($dbu) + 2.0}]
    }
    set pin_buffer [insert_buffer -buffer_cell $pin_cell -load_pins $sram_pin \
        -location [list $pin_x $buffer_y] \
        -buffer_name sram_clock_pin -net_name sram_clock_pin]
    set tap_buffer [insert_buffer -buffer_cell $tap_cell \
        -load_pins [get_pins -of_objects $pin_buffer -filter "direction == input"] \
        -location [list $tap_x $tap_y] \
        -buffer_name sram_clock_tap -net_name sram_clock_tap]
    set buffer_inst [$block findInst [get_full_name $tap_buffer]]

    # Correction
    # The arrival at the pin is measured, the feed's estimate corrected by
    # the miss, and the tap's buffer moved to the tap chosen with it. The
    # best of the taps tried is kept.
    set correction 0.0
    set tried {}
    for {set round 0} {$round < 3} {incr round} {
        lassign [best_tap $taps $pin_x $pin_y [expr {$feed_delay + $correction}] \
            $wire_delay $target $earliest $buffer_inst] net tap_x tap_y foretold
        if {[lsearch -index 1 $tried $net] >= 0} break
        move_buffer $buffer_inst $net $tap_x $tap_y
        estimate_parasitics -placement
        set arrival [tap_arrival $sram_pin $corner $clock]
        lappend tried [list [expr {abs($arrival - $target)}] $net $tap_x $tap_y $arrival]
        if {abs($arrival - $target) < 0.04} break
        set correction [expr {$correction + $arrival - $foretold}]
    }
    lassign [lindex [lsort -real -index 0 $tried] 0] miss net tap_x tap_y arrival
    move_buffer $buffer_inst $net $tap_x $tap_y

    utl::info FLW 932 [format "%s/%s on %s, arrival %.3f ns, target %.3f ns, %d taps tried" \
        $name $pin_name [$net getName] $arrival $target [llength $tried]]
}
