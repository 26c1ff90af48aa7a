# ============================================================================
# pins.tcl
# Partition pins along the south edge
# ============================================================================

# The partition is drawn as the north-row copy, so the south edge faces the
# strip. Sample inputs sit at its west end and sample outputs at its east
# end. The control, test and clock pins lie in the middle, where the clock
# roots of both copies of a row are nearest, and the fetch and hit ports lean
# east towards the arbiter and the hit merger.
set block [ord::get_db_block]
set die   [$block getDieArea]
set layer $::env(PIN_LAYER)

set dbu        [$block getDefUnits]
set pin_pitch  1.92
set pin_width  0.30
set pin_depth  1.00
set edge_space 20.0

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group [lmap port [get_ports $pattern] {get_name $port}]
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

set west   [port_names {in_valid in_seg_start in_data[*]}]
set middle [port_names {cfg_* cmd_* scan_in[*] test_mode scan_en clk rst_n scan_out[*] stat_*}]
set east_control [port_names {hit_* fetch_*}]
set east   [port_names {out_data[*] out_valid out_seg_start}]

# Placed pins
set x_low  [expr {[$die xMin] / double($dbu) + $edge_space}]
set x_high [expr {[$die xMax] / double($dbu) - $edge_space}]
set y_pin  [expr {[$die yMin] / double($dbu)}]

set x $x_low
foreach name $west {
    place_pin -pin_name $name -layer $layer -location [list $x $y_pin] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

set x [expr {$x_high - $pin_pitch * ([llength $east] - 1)}]
set east_start $x
foreach name $east {
    place_pin -pin_name $name -layer $layer -location [list $x $y_pin] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# The control pins share what lies between the two sample buses.
set inner [concat $middle $east_control]
set inner_low  [expr {$x_low + $pin_pitch * [llength $west] + $edge_space}]
set inner_high [expr {$east_start - $edge_space}]
set step [expr {($inner_high - $inner_low) / ([llength $inner] - 1)}]
set step [expr {$pin_pitch * floor($step / $pin_pitch)}]
set x [expr {($inner_low + $inner_high - $step * ([llength $inner] - 1)) / 2.0}]
foreach name $inner {
    place_pin -pin_name $name -layer $layer -location [list $x $y_pin] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $step}]
}

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 901 "port [$bterm getName] has no place on the south edge"
    }
}
