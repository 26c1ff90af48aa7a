# ============================================================================
# macros.tcl
# Partitions around the strip, SRAMs at its east end
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set site_width 0.48
set row_height 3.78

# Partition corners go on the top's track grid (0.48 um across, 0.42 um
# up), so that the partitions' own tracks and pins line up with it.
proc snap {value grid origin} {
    expr {$origin + $grid * round(($value - $origin) / $grid)}
}

proc snap_down {value grid} {
    expr {$grid * floor($value / $grid + 1e-9)}
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Channels 0 and 1 sit above the strip and 2 and 3 below it, west before
# east. The south row is mirrored about the x axis, so that every copy's
# pin edge faces the strip, and the east column about the y axis, so that
# every copy's control pins meet the others' at the die's middle.
set partitions [list \
    u_channel0 $west_x $north_y R0 \
    u_channel1 $east_x $north_y MY \
    u_channel2 $west_x $south_y MX \
    u_channel3 $east_x $south_y R180]

foreach {name x y orientation} $partitions {
    if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 952 "partition $name is missing from the netlist"
    }
    set x [snap_down $x 0.48]
    set y [snap_down $y 0.42]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Hit buffer SRAMs
# ----------------------------------------------------------------------------

# The two halves of the hit buffer share every address, so they sit side
# by side in the middle of the strip's height, their pins down towards one
# block of buffer logic. A column at the east end stays free for the output
# registers at the pins.
set east_column 80.0
set sram_space  40.0

set srams [instances_of RM_IHPSG13_1P_256x32_*]
if {[llength $srams] != 2} {
    utl::error FLW 953 "expected the two SRAMs of the hit buffer, found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width  [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# The Metal5 straps of the SRAMs' grid end just past each macro's sides.
# The east SRAM's east side is moved west to a point midway in the wide
# gap between two pairs of the mesh's TopMetal1 straps, which holds all
# four ends: a strap that crossed an end only in part left vias too small
# for the rules.
set strap_pitch $::env(TOP_STRAP_PITCH)
set east_side   [expr {$core_x_high - $east_column}]
set phase       [expr {fmod($east_side - $core_x_low, $strap_pitch)}]
set east_side   [expr {$east_side - fmod($phase - $::env(TOP_SRAM_PHASE) + $strap_pitch, $strap_pitch)}]

set y [snap [expr {($strip_low + $strip_high - $sram_height) / 2.0}] $row_height $core_y_low]
set x [expr {$east_side - 2 * $sram_width - $sram_space}]
foreach name $srams {
    place_macro -macro_name $name -location [list [snap $x $site_width $core_x_low] $y] -orientation R0
    set x [expr {$x + $sram_width + $sram_space}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Hard blockages keep the top's cells off the partitions, with a border
# for pin access, and off a halo around each SRAM. The top's cells then
# lie only in the strip and the gaps.
set partition_halo $::env(PARTITION_HALO)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "snare_channel"} {
        set border_x $partition_halo
        set border_y $partition_halo
    } else {
        set border_x $halo_x
        set border_y $halo_y
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - int($border_x * $dbu)}] [expr {[$box yMin] - int($border_y * $dbu)}] \
        [expr {[$box xMax] + int($border_x * $dbu)}] [expr {[$box yMax] + int($border_y * $dbu)}]
}

# Between the SRAMs
# The rails between the two SRAMs are short pieces that only the mesh's
# straps above them feed, and the shift load's drop peaked at the cells
# packed there, so the space between the SRAMs holds no cell.
set sram_boxes [lsort -integer -index 0 [lmap name $srams {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
lassign [lindex $sram_boxes 0] - west_y_low west_x_high west_y_high
lassign [lindex $sram_boxes 1] east_x_low
odb::dbBlockage_create $block $west_x_high [expr {$west_y_low - int($halo_y * $dbu)}] \
    $east_x_low [expr {$west_y_high + int($halo_y * $dbu)}]

# Vertical gaps
# The gaps between the columns carry the north ports' wires and the
# partitions' supply straps, and a cell there blocks the few tracks that
# the strip's traffic has around it. Both gaps are kept free of cells, but
# for a short stretch under the north ports for their buffers and a group of
# spare cells.
set port_room 40.0
foreach {y_low y_high} [list $core_y_low $strip_low $strip_high [expr {$core_y_high - $port_room}]] {
    odb::dbBlockage_create $block \
        [expr {int($gap_x_low * $dbu)}] [expr {int($y_low * $dbu)}] \
        [expr {int($gap_x_high * $dbu)}] [expr {int($y_high * $dbu)}]
}

# ----------------------------------------------------------------------------
# Logic regions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] regions.tcl]
