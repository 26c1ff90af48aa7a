# ============================================================================
# pins.tcl
# Partition pins along the south edge
# ============================================================================

# The partition is drawn as channel 0, the north-west copy, so the south
# edge faces the strip and the east edge the die's middle. The east copies
# are mirrored, so every copy's east end meets the others at the middle,
# where the fetch arbiter, the hit merger and the command block sit. The
# control pins crowd that end, the hit and clock pins last, and the sample
# buses take the outer end, next to the west ports of the west copies and
# the east ports of the east ones.
set block [ord::get_db_block]
set die   [$block getDieArea]
set layer $::env(PIN_LAYER)

set dbu           [$block getDefUnits]
set stream_pitch  1.92
set control_pitch 1.44
set pin_width     0.30
set pin_depth     1.00
set edge_space    20.0

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group [lmap port [get_ports $pattern] {get_name $port}]
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc place_row {names x pitch layer y width depth} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $width $depth] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set y_pin  [expr {[$die yMin] / double($dbu)}]
set x_low  [expr {[$die xMin] / double($dbu) + $edge_space}]
set x_high [expr {[$die xMax] / double($dbu) - $edge_space}]

# Sample buses
set stream [concat [port_names {in_valid in_seg_start in_data[*]}] \
                   [port_names {out_data[*] out_valid out_seg_start}]]
place_row $stream $x_low $stream_pitch $layer $y_pin $pin_width $pin_depth

# Control pins, from the sample buses towards the middle
set control [port_names {stat_* test_mode scan_en scan_in[*] scan_out[*] cfg_* cmd_*
                         fetch_* rst_n clk hit_*}]
set x_start [expr {$x_high - $control_pitch * ([llength $control] - 1)}]
set x_stream_end [expr {$x_low + $stream_pitch * ([llength $stream] - 1)}]
if {$x_start < $x_stream_end + $edge_space} {
    utl::error FLW 902 "the control pins reach the sample buses"
}
place_row $control $x_start $control_pitch $layer $y_pin $pin_width $pin_depth

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 901 "port [$bterm getName] has no place on the south edge"
    }
}
