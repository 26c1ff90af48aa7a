# ============================================================================
# spare_cells.tcl
# Spare gates and flip-flops for metal-only changes
# ============================================================================

# The groups are placed and fixed ahead of global placement, so that the
# logic is placed around them. Each group stands on two rows at a point
# of a grid of SPARE_COLUMNS by SPARE_ROWS over the box SPARE_BOX (um, the
# core when unset), plus the points SPARE_POINTS (x y pairs in um). A point
# on a macro, a hard blockage or another group moves to the nearest free
# place.
# Every input is tied low, each tie cell with eight loads at most. The
# gates, their tie cells and tie nets are kept from optimization here. The
# flip-flops and their tie cell are kept only once the clock tree is built
# (spare_flops.tcl), since the tree builder stops at a kept flip-flop.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set spare_gates {
    inverter_0  sg13g2_inv_1    {A}
    inverter_1  sg13g2_inv_1    {A}
    buffer      sg13g2_buf_1    {A}
    driver      sg13g2_buf_4    {A}
    nand        sg13g2_nand2_1  {A B}
    nor         sg13g2_nor2_1   {A B}
    aoi         sg13g2_a21oi_1  {A1 A2 B1}
    oai         sg13g2_o21ai_1  {A1 A2 B1}
    mux         sg13g2_mux2_1   {A0 A1 S}
}
set spare_flops {
    flop        sg13g2_dfrbp_1  {D CLK RESET_B}
}

# Box and points
if {[info exists ::env(SPARE_BOX)] && [llength $::env(SPARE_BOX)] == 4} {
    lassign [lmap value $::env(SPARE_BOX) {expr {round($value * $dbu)}}] box_x_low box_y_low box_x_high box_y_high
} else {
    set core [$block getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] box_x_low box_y_low box_x_high box_y_high
}
set columns $::env(SPARE_COLUMNS)
set rows    $::env(SPARE_ROWS)
set points  {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list \
            [expr {$box_x_low + ($box_x_high - $box_x_low) * (2 * $column + 1) / (2 * $columns)}] \
            [expr {$box_y_low + ($box_y_high - $box_y_low) * (2 * $row + 1) / (2 * $rows)}]]
    }
}
if {[info exists ::env(SPARE_POINTS)]} {
    foreach {x y} $::env(SPARE_POINTS) {
        lappend points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
}

# Obstacles
# Every cell, macro and block placed so far, and the hard blockages, which
# hold the floorplan's halos. The soft blockages of the SRAM channels are no
# obstacle, because the channels hold logic of the SRAMs' pins that a group
# must reach.
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_area_free {obstacles x_low y_low x_high y_high} {
    foreach obstacle $obstacles {
        lassign $obstacle obstacle_x_low obstacle_y_low obstacle_x_high obstacle_y_high
        if {$x_low < $obstacle_x_high && $x_high > $obstacle_x_low && $y_low < $obstacle_y_high && $y_high > $obstacle_y_low} {
            return 0
        }
    }
    return 1
}

# Row pairs
# A group takes a row and the row above it, over a stretch that both
# rows cover.
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 $row_list]
set pairs {}
foreach lower $row_list {
    lassign $lower y x_low x_high y_high orient site
    foreach upper $row_list {
        lassign $upper upper_y upper_x_low upper_x_high upper_y_high upper_orient
        if {$upper_y != $y_high} continue
        set pair_x_low  [expr {max($x_low, $upper_x_low)}]
        set pair_x_high [expr {min($x_high, $upper_x_high)}]
        if {$pair_x_high > $pair_x_low} {
            lappend pairs [list $y $upper_y $upper_y_high $pair_x_low $pair_x_high $orient $upper_orient $site $x_low]
        }
    }
}

# Group footprint
set step [expr {round(0.48 * $dbu)}]
set lower_width 0
foreach {name master_name pins} $spare_gates {
    incr lower_width [expr {[[[ord::get_db] findMaster $master_name] getWidth] + $step}]
}
set group_width [expr {$lower_width + round(4 * $dbu)}]

# Nearest free place to a point
# Row pairs are taken by their distance from the point, and the sites of
# each outward from it, by the Manhattan distance of the group's centre.
proc spare_place {pairs obstacles x y width reach} {
    set nearby {}
    foreach pair $pairs {
        lassign $pair lower_y upper_y top_y
        lappend nearby [list [expr {abs(($lower_y + $top_y) / 2 - $y)}] $pair]
    }
    set best {}
    set best_distance [expr {$reach + 1}]
    foreach entry [lsort -integer -index 0 $nearby] {
        lassign $entry distance_y pair
        if {$distance_y >= $best_distance} break
        lassign $pair lower_y upper_y top_y x_low x_high lower_orient upper_orient site origin
        set first [expr {$origin + (($x_low - $origin + $site - 1) / $site) * $site}]
        set last  [expr {$origin + (($x_high - $width - $origin) / $site) * $site}]
        if {$last < $first} continue
        set want  [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
        set left  [expr {min(max($want, $first), $last)}]
        set right [expr {$left + $site}]
        while {$left >= $first || $right <= $last} {
            foreach candidate [list $left $right] {
                if {$candidate < $first || $candidate > $last} continue
                set distance [expr {abs($candidate + $width / 2 - $x) + $distance_y}]
                if {$distance >= $best_distance} continue
                if {[spare_area_free $obstacles $candidate $lower_y [expr {$candidate + $width}] $top_y]} {
                    set best [list $candidate $lower_y $upper_y $lower_orient $upper_orient]
                    set best_distance $distance
                }
            }
            if {abs($left + $width / 2 - $x) + $distance_y >= $best_distance &&
                abs($right + $width / 2 - $x) + $distance_y >= $best_distance} break
            set left  [expr {$left - $site}]
            set right [expr {$right + $site}]
        }
    }
    return $best
}

proc spare_cell {name master_name x y orient} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1041 "no cell $master_name for the spare cells"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# Tie net of up to eight loads, driven by a tie-low cell of its own
proc spare_tie {prefix index x y orient} {
    set cell [spare_cell ${prefix}_tie_$index sg13g2_tielo $x $y $orient]
    set net  [odb::dbNet_create [ord::get_db_block] ${prefix}_low_$index]
    [$cell findITerm L_LO] connect $net
    return [list $cell $net]
}

# Groups
set reach  [expr {round(600 * $dbu)}]
set groups 0
set lines  {}
foreach point $points {
    lassign $point point_x point_y
    set place [spare_place $pairs $obstacles $point_x $point_y $group_width $reach]
    if {$place eq {}} {
        utl::error FLW 1042 [format "no room for a spare group within 600 um of (%.1f, %.1f)" \
            [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]]
    }
    lassign $place x y upper_y orient upper_orient
    lappend obstacles [list $x $y [expr {$x + $group_width}] [expr {$upper_y + ($upper_y - $y)}]]
    set prefix spare_$groups
    set kept {}

    # Gates on the lower row
    set cell_x $x
    set loads {}
    foreach {name master pins} $spare_gates {
        set inst [spare_cell ${prefix}_$name $master $cell_x $y $orient]
        lappend kept $inst
        foreach pin $pins {
            lappend loads [$inst findITerm $pin]
        }
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] + $step}]
    }

    # Tie cells and flip-flops on the upper row
    set cell_x $x
    set ties 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        lassign [spare_tie $prefix $ties $cell_x $upper_y $upper_orient] tie net
        lappend kept $tie
        foreach load [lrange $loads $first [expr {$first + 7}]] {
            $load connect $net
        }
        $net setDoNotTouch 1
        set cell_x [expr {$cell_x + [[$tie getMaster] getWidth] + $step}]
        incr ties
    }
    set high [spare_cell ${prefix}_tie_high sg13g2_tiehi $cell_x $upper_y $upper_orient]
    lappend kept $high
    set cell_x [expr {$cell_x + [[$high getMaster] getWidth] + $step}]

    lassign [spare_tie $prefix flop $cell_x $upper_y $upper_orient] tie net
    set cell_x [expr {$cell_x + [[$tie getMaster] getWidth] + $step}]
    foreach {name master pins} $spare_flops {
        set inst [spare_cell ${prefix}_$name $master $cell_x $upper_y $upper_orient]
        foreach pin $pins {
            [$inst findITerm $pin] connect $net
        }
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] + $step}]
    }
    if {$cell_x > $x + $group_width} {
        utl::error FLW 1043 "spare group upper row wider than its footprint"
    }

    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    lappend lines [format "group %d point %.2f %.2f place %.2f %.2f" $groups \
        [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr groups
}

global_connect

# Record
# Every spare cell with its master, place, orientation and tie pins, which
# the check of the routed DEF compares
set record [open $::env(RESULTS_DIR)/spare_cells.txt w]
foreach line $lines {
    puts $record $line
}
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [list [$inst getName] $inst]
    }
}
foreach entry [lsort -index 0 $spares] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    set tie_pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
            lappend tie_pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $record [format "cell %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
        $x $y [$inst getOrient] [join [lsort $tie_pins] " "]]
}
close $record

set usable [expr {([llength $spare_gates] + [llength $spare_flops]) / 3}]
utl::info FLW 1044 "spare_cells: $groups groups, [expr {$groups * $usable}] spare gates and flip-flops, each group with [expr {$ties + 2}] tie cells"
