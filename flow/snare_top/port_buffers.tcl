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
