# ============================================================================
# macros.tcl
# SRAM column along the north edge
# ============================================================================

# The partition is drawn as the north-row copy, so its outer edge is north.
# Both SRAM levels are stacked in one column against that edge, because one
# 784 um macro leaves no room for a second beside it. Each level's pair
# faces its own register channel: the upper macro is R0 with its pins down,
# the lower one MX with its pins up. The column stands near the middle, so
# that the channels open to the walkers on both sides, and is moved west
# by SRAM_COLUMN_WEST, because the fetch and hit logic at the east end
# draws more wires past its east side.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_x_low  [expr {[$core xMin] / double($dbu)}]
set core_x_high [expr {[$core xMax] / double($dbu)}]
set core_y_low  [expr {[$core yMin] / double($dbu)}]
set core_y_high [expr {[$core yMax] / double($dbu)}]

set site_width 0.48
set row_height 3.78
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc snap {value grid origin} {
    expr {$origin + $grid * floor(($value - $origin) / $grid + 1e-9)}
}

set levels [list \
    [macros_of RM_IHPSG13_1P_512x64_*] $::env(SRAM_CHANNEL_L0) \
    [macros_of RM_IHPSG13_1P_64x64_*]  $::env(SRAM_CHANNEL_L1)]

# Column, from the north edge down
set top $core_y_high
set channels {}
foreach {pair channel} $levels {
    if {[llength $pair] != 2} {
        utl::error FLW 911 "expected two SRAMs of a level, found [llength $pair]"
    }
    lassign $pair upper lower
    set master [[$block findInst $upper] getMaster]
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [snap [expr {($core_x_low + $core_x_high - $width) / 2.0 - $::env(SRAM_COLUMN_WEST)}] $site_width $core_x_low]

    set y_upper [expr {$top - $height}]
    set y_lower [snap [expr {$y_upper - $channel - $height}] $row_height $core_y_low]
    place_macro -macro_name $upper -location [list $x $y_upper] -orientation R0
    place_macro -macro_name $lower -location [list $x $y_lower] -orientation MX
    lappend channels [list $x [expr {$y_lower + $height}] [expr {$x + $width}] $y_upper]

    # The next level's upper macro turns its back to this pair's lower one.
    set top [snap [expr {$y_lower - 2 * $halo_y}] $row_height $core_y_low]
}

# Keep-outs
# A hard blockage around each macro keeps cells off its edges and leaves
# room for the router to reach its pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - int($halo_x * $dbu)}] [expr {[$box yMin] - int($halo_y * $dbu)}] \
        [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]
}

# Channels
# A soft blockage keeps the placer from filling each pair's channel with
# logic whose nets would leave through the channel's two mouths, which
# overflowed global routing there. The channel then carries the wires of
# its pair's pins, and the legalizer may still put cells into it.
foreach channel $channels {
    lassign $channel x_low y_low x_high y_high
    set blockage [odb::dbBlockage_create $block \
        [expr {int($x_low * $dbu)}] [expr {int(($y_low + $halo_y) * $dbu)}] \
        [expr {int($x_high * $dbu)}] [expr {int(($y_high - $halo_y) * $dbu)}]]
    $blockage setSoft
}

# Read data
# The 512x64 macros' read path leaves no room for a buffer between a data
# output and its register. Each output's register is placed and fixed in
# the pair's channel beside its pin, on the two rows next to the macro's
# halo, and the output nets are kept from every repair.
set site     [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set origin_x [$core xMin]
set origin_y [$core yMin]
set kept_outputs 0
foreach name [macros_of RM_IHPSG13_1P_512x64_*] {
    set macro [$block findInst $name]
    set box   [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set edge [expr {[$box yMin] - round($halo_y * $dbu)}]
        set first [expr {$origin_y + (($edge - $origin_y) / $row_step - 1) * $row_step}]
        set rows  [list $first [expr {$first - $row_step}]]
    } else {
        set edge [expr {[$box yMax] + round($halo_y * $dbu)}]
        set first [expr {$origin_y + (($edge - $origin_y + $row_step - 1) / $row_step) * $row_step}]
        set rows  [list $first [expr {$first + $row_step}]]
    }
    set orients {}
    foreach y $rows {
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $y} {
                dict set orients $y [$row getOrient]
            }
        }
        if {![dict exists $orients $y]} {
            utl::error FLW 913 "no row at [expr {$y / double($dbu)}] um for the read-data registers of $name"
        }
    }

    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $macro} {
                lappend loads [$other getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match sg13g2_*df* [[[lindex $loads 0] getMaster] getName]]} {
            utl::error FLW 914 "[$net getName] drives other than one register"
        }
        set pin_box [$iterm getBBox]
        lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [lindex $loads 0] $net]
    }

    # Left to right, each register on the row that puts it nearest its pin
    set free [dict create]
    foreach y $rows {
        dict set free $y $origin_x
    }
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin pin_x register net
        set width [[$register getMaster] getWidth]
        set want  [expr {$origin_x + (($pin_x - $width / 2 - $origin_x) / $site) * $site}]
        set best {}
        foreach y $rows {
            set x    [expr {max($want, [dict get $free $y])}]
            set cost [expr {$x - $want + abs($y - $edge)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
        lassign $best cost x y
        $register setOrient [dict get $orients $y]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        dict set free $y [expr {$x + $width}]
        $net setDoNotTouch 1
        incr kept_outputs
    }
}
if {$kept_outputs != 128} {
    utl::error FLW 912 "expected 128 read-data nets of the 512x64 macros, found $kept_outputs"
}
