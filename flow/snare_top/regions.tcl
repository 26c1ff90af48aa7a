# ============================================================================
# regions.tcl
# Placement regions of the strip's logic groups
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set partition_halo $::env(PARTITION_HALO)

# Each group is held inside a box of the strip, and other cells may share
# it. Boxes are in um and reach into the gaps beside the strip, which hold
# rows too. The detailed placer fails on boxes that overlap, so no two do.
proc hold_in_region {name box patterns} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    lassign $box x_low y_low x_high y_high

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
        [expr {int($x_low * $dbu)}] [expr {int($y_low * $dbu)}] \
        [expr {int($x_high * $dbu)}] [expr {int($y_high * $dbu)}]
    set group [odb::dbGroup_create $region $name]

    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 971 "region $name holds no cell"
    }
    utl::info FLW 972 "region $name: $count cells in [format {%.0f x %.0f} [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]] um"
}

set strip_bottom [expr {$strip_low - $gap + $partition_halo}]
set strip_top    [expr {$strip_high + $gap - $partition_halo}]

# North gap
# The clock roots, the divider, the ring and the reset synchronizers sit
# under the gap between channels 0 and 1, where the clock, mode, ring and
# reset pins come down. Every clock root then has the same short way to
# its partition's clk pin.
set gap_middle [expr {($gap_x_low + $gap_x_high) / 2.0}]
set north_width  300.0
set north_height 200.0
hold_in_region north \
    [list [expr {$gap_middle - $north_width / 2}] [expr {$strip_top - $north_height}] \
          [expr {$gap_middle + $north_width / 2}] $strip_top] \
    {u_test_ctrl.* u_command.u_ring.* u_core_reset.* u_ring_reset.*}

# West pins
# The input registers take the samples straight from the west ports.
set west_width 140.0
hold_in_region west \
    [list $core_x_low $strip_bottom [expr {$core_x_low + $west_width}] $strip_top] \
    {g_channel*.u_relay.west_*}

# East pins
# The output registers stand in the column that the SRAMs leave free at
# the east edge, next to their ports.
set east_column 160.0
hold_in_region east_pins \
    [list [expr {$core_x_high - $east_column}] $strip_bottom $core_x_high $strip_top] \
    {g_channel*.u_relay.out_*}

# East end
# The fetch arbiter and the hit merger share the east end with the hit
# buffer SRAMs and face the memory and hit ports.
set sram_x_low $core_x_high
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        set sram_x_low [expr {min($sram_x_low, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set east_reach 450.0
set east_x_low [expr {max($sram_x_low - $east_reach, $gap_middle + $north_width / 2)}]
hold_in_region east \
    [list $east_x_low $strip_bottom [expr {$core_x_high - $east_column}] $strip_top] \
    {u_fetch_arbiter.* u_hit_merger.*}
