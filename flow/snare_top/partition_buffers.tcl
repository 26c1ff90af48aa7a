# ============================================================================
# partition_buffers.tcl
# Buffers at the partitions' long output nets
# ============================================================================

# A partition output drives the top's net through its own port buffer,
# whose capacitance limit is 300 fF. Across the strip the extracted wire
# alone comes near that, and the repairs buffer such a net somewhere along
# its route. Each output net longer than the reach below therefore gets a
# buffer beside its pin, outside the partition's halo.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reach   [expr {int(900 * $dbu)}]
set offset  [expr {int(($::env(PARTITION_HALO) + 4) * $dbu)}]
set buffers 0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "snare_channel"} continue
    set outline [$inst getBBox]

    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

        # Farthest load from the pin
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found load_x load_y
            if {!$found} continue
            set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set far [expr {max($far, abs([$box xCenter] - $x) + abs([$box yCenter] - $y))}]
        }
        if {$far <= $reach} continue

        # Beside the pin, on the strip's side of the outline
        if {abs($y - [$outline yMin]) < abs($y - [$outline yMax])} {
            set y [expr {[$outline yMin] - $offset}]
        } else {
            set y [expr {[$outline yMax] + $offset}]
        }
        set name [$inst getName]_[[$iterm getMTerm] getName]
        regsub -all {[^A-Za-z0-9_]} $name _ name
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name partition_out_$name -net_name partition_out_$name
        incr buffers
    }
}

utl::info FLW 992 "$buffers partition outputs buffered beside their pins"
