# ============================================================================
# spare_cells.tcl
# Spare gates and flip-flops for metal-only changes
# ============================================================================

# Groups stand on a grid of SPARE_COLUMNS by SPARE_ROWS points over the box
# SPARE_BOX (um, the core when unset), wherever the rows are free. Every input is tied low, each tie
# cell with eight loads at most. The gates and their tie cells are kept
# from optimization. The flip-flops are not, since the tree builder stops
# at a kept flip-flop; their clock is tied low, so the tree never sees them.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set spare_gates {
    inverter_0  sg13g2_inv_1    {A}
    inverter_1  sg13g2_inv_1    {A}
    buffer_0    sg13g2_buf_1    {A}
    buffer_1    sg13g2_buf_1    {A}
    nand_0      sg13g2_nand2_1  {A B}
    nand_1      sg13g2_nand2_1  {A B}
    nor_0       sg13g2_nor2_1   {A B}
    nor_1       sg13g2_nor2_1   {A B}
    aoi         sg13g2_a21oi_1  {A1 A2 B1}
    oai         sg13g2_o21ai_1  {A1 A2 B1}
    mux         sg13g2_mux2_1   {A0 A1 S}
}
set spare_flops {
    flop_0      sg13g2_dfrbp_1  {D CLK RESET_B}
    flop_1      sg13g2_dfrbp_1  {D CLK RESET_B}
}

# Grid
if {[info exists ::env(SPARE_BOX)] && [llength $::env(SPARE_BOX)] == 4} {
    lassign [lmap value $::env(SPARE_BOX) {expr {round($value * $dbu)}}] box_x_low box_y_low box_x_high box_y_high
} else {
    set core [$block getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] box_x_low box_y_low box_x_high box_y_high
}
set columns $::env(SPARE_COLUMNS)
set rows    $::env(SPARE_ROWS)

# Obstacles
# Macros and blocks with a 10 um border, and placement blockages. Grid
# points that fall on one get no group.
set halo [expr {round(10 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set group_width  [expr {round(36 * $dbu)}]
set group_height [expr {round(2 * 3.78 * $dbu)}]

proc spare_group_free {obstacles x y width height} {
    foreach obstacle $obstacles {
        lassign $obstacle x_low y_low x_high y_high
        if {$x < $x_high && $x + $width > $x_low && $y < $y_high && $y + $height > $y_low} {
            return 0
        }
    }
    return 1
}

proc spare_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1031 "no cell $master_name for the spare cells"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie net of up to eight loads, driven by a tie-low cell of its own
proc spare_tie {prefix index x y} {
    set cell [spare_cell ${prefix}_tie_$index sg13g2_tielo $x $y]
    set net  [odb::dbNet_create [ord::get_db_block] ${prefix}_low_$index]
    [$cell findITerm L_LO] connect $net
    return [list $cell $net]
}

# Groups
set step [expr {round(0.48 * $dbu)}]
set groups 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$box_x_low + ($box_x_high - $box_x_low) * (2 * $column + 1) / (2 * $columns) - $group_width / 2}]
        set y [expr {$box_y_low + ($box_y_high - $box_y_low) * (2 * $row + 1) / (2 * $rows) - $group_height / 2}]
        if {![spare_group_free $obstacles $x $y $group_width $group_height]} {
            continue
        }
        set prefix spare_$groups
        set kept {}

        # Gates on the lower row, tie cells and flip-flops on the upper one
        set cell_x $x
        set loads {}
        foreach {name master pins} $spare_gates {
            set inst [spare_cell ${prefix}_$name $master $cell_x $y]
            lappend kept $inst
            foreach pin $pins {
                lappend loads [$inst findITerm $pin]
            }
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] + $step}]
        }
        set cell_x $x
        set upper_y [expr {$y + $group_height / 2}]
        set ties 0
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            lassign [spare_tie $prefix $ties $cell_x $upper_y] tie net
            lappend kept $tie
            foreach load [lrange $loads $first [expr {$first + 7}]] {
                $load connect $net
            }
            $net setDoNotTouch 1
            set cell_x [expr {$cell_x + [[$tie getMaster] getWidth] + $step}]
            incr ties
        }
        set high [spare_cell ${prefix}_tie_high sg13g2_tiehi $cell_x $upper_y]
        lappend kept $high
        set cell_x [expr {$cell_x + [[$high getMaster] getWidth] + $step}]

        lassign [spare_tie $prefix $ties $cell_x $upper_y] tie net
        set cell_x [expr {$cell_x + [[$tie getMaster] getWidth] + $step}]
        foreach {name master pins} $spare_flops {
            set inst [spare_cell ${prefix}_$name $master $cell_x $upper_y]
            foreach pin $pins {
                [$inst findITerm $pin] connect $net
            }
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] + $step}]
        }

        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        incr groups
    }
}

if {$groups == 0} {
    utl::error FLW 1032 "no spare group found room on the grid"
}

global_connect
puts "spare_cells: $groups groups of [expr {[llength $spare_gates] / 3 + [llength $spare_flops] / 3}] spare cells and their tie cells"
