# ============================================================================
# port_buffers.tcl
# Port buffers moved onto their ports
# ============================================================================

# The placer leaves a port's buffer beside the register that it serves,
# and the repairs never move or size it, so an east output then drives
# the whole way to its pin. Each port buffer is put at its pin instead,
# and the register's own net to it is repaired like any other. Repair may
# already have turned a port buffer into an inverter (mem_req_ready), which
# is kept the same way.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

# Ports left without a buffer
# Timing-driven global placement takes some port buffers out again. Each
# signal port whose net has no buffer or inverter of its own gets a new
# one. Clock ports feed their trees, and tied scan outputs are stitched.
proc ::port_has_buffer {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return 0
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    if {[llength [$net getITerms]] == 0 || [::port_has_buffer $net]} continue
    set tied 0
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -buffer_name "port_buffer_$added" -net_name "port_buffer_net_$added"
    incr added
}
utl::info FLW 992 "$added ports given a buffer again"

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    set master [[$buffer getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} continue

    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Timing repair would otherwise take a late input's buffer out and
    # leave the port driving logic directly.
    $buffer setDoNotTouch 1
    incr moved
}

utl::info FLW 991 "$moved port buffers moved onto their ports"
