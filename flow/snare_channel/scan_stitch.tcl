# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]

# Order
# The flops are cut into vertical stripes of equal count, one a chain, and
# each stripe is walked up and down in rows, so a chain never jumps far and
# the chains stay within one flop of each other.
set flops [lsort -integer -index 1 $flops]
set row_height [expr {int(3.78 * [$block getDefUnits])}]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set ordered {}
    foreach entry $stripe {
        lassign $entry inst x y
        set row [expr {$y / $row_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $inst $row $key]
    }
    lappend order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {lindex $entry 0}]
}

# Stitch
# Each chain runs from scan_in[k] through its flops to scan_out[k]. Where
# the flow has buffered a port, the chain joins behind its buffer, and the
# tie cell that held the scan output in the netlist is removed.
proc port_buffer {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            if {$direction eq "in" && [$iterm isInputSignal]} { return $inst }
            if {$direction eq "out" && [$iterm isOutputSignal]} { return $inst }
        }
    }
    return ""
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set input_buffer [port_buffer $previous in]
    if {$input_buffer ne ""} {
        set previous [[$input_buffer findITerm X] getNet]
    }

    foreach flop [lindex $order $chain] {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    set old_net [$scan_out getNet]
    set buffer [port_buffer $old_net out]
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

    # A scan input that the netlist leaves open got no buffer from the flow,
    # so the chain puts its own at the port.
    if {$input_buffer eq ""} {
        set port [get_ports "scan_in\[$chain\]"]
        set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
        set x [expr {[$pin_box xMin] / double([$block getDefUnits])}]
        set y [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits])}]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $port] \
            -location [list $x $y] -buffer_name scan_in_buffer -net_name scan_in_net
    }
}

utl::info FLW 903 "$count scan flops stitched into $chains chains"
