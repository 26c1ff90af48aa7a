# ============================================================================
# pins.tcl
# West, east and north ports of the top
# ============================================================================

# West and east ports lie within the strip's height, alternating between
# the two horizontal layers. The north ports lie over the vertical gap
# between channels 0 and 1 and run down it to the strip. Each group is
# ordered from the data flow: a bus sits on the side of the partition that
# it comes from or goes to.
set margin 10.0

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group [lmap port [get_ports $pattern] {get_name $port}]
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Spreads the ports evenly from low to high along one edge, on the track
# grid, taking the layers in turn. A west or east edge is given by its x,
# a north edge by its y. The tracks stand 0.42 um apart across the
# horizontal layers and 0.48 um across the vertical ones.
proc spread_pins {names side edge low high layers} {
    set pin_width 0.30
    set pin_depth 1.00
    set track [expr {$side eq "north" ? 0.48 : 0.42}]
    set count [llength $names]
    set step  [expr {$track * max(1, floor(($high - $low) / $count / $track))}]
    set start [expr {$track * round(($low + $high - $step * ($count - 1)) / 2.0 / $track)}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$side eq "north"} {
            set location [list $along $edge]
            set size     [list $pin_width $pin_depth]
        } else {
            set location [list $edge $along]
            set size     [list $pin_depth $pin_width]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

set horizontal $::env(PIN_LAYERS_HORIZONTAL)
set vertical   $::env(PIN_LAYERS_VERTICAL)
set die_y_high [expr {[$die yMax] / double($dbu)}]

# West edge, listed from south to north
# Channel 2 takes its beats from the south end and channel 0 from the north
# end. The buses of channels 3 and 1 run east along the strip to the inner
# ends of the partitions, so they sit in the middle.
set west [port_names {in2_* in3_* in1_* in0_*}]
spread_pins $west west $die_x_low [expr {$strip_low + $margin}] [expr {$strip_high - $margin}] $horizontal

# East edge, listed from south to north
# Channels 3 and 1 deliver at the outer corners of the strip, and channels 2
# and 0 from the middle of the die. The memory and hit ports of the
# arbiter and the hit merger lie between them.
set east [port_names {out3_* out2_* hit_* mem_ret_* mem_req_* out0_* out1_*}]
spread_pins $east east $die_x_high [expr {$strip_low + $margin}] [expr {$strip_high - $margin}] $horizontal

# North edge, listed from west to east
# The clock and mode pins sit in the middle, over the clock roots.
set north [port_names {scan_in[*] scan_en test_mode scan_clk scan_ph0 core_clk core_rst_n
                       ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
                       scan_out[*]}]
spread_pins $north north $die_y_high [expr {$gap_x_low + $margin}] [expr {$gap_x_high - $margin}] $vertical

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 951 "port [$bterm getName] has no place on the west, east or north edge"
    }
}
