# ============================================================================
# regions.tcl
# Placement regions of the strip's logic groups
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set partition_halo $::env(PARTITION_HALO)

# Each group is held inside a box of the strip, and other cells may share
# it. Boxes are in um and reach into the gaps beside the strip, which hold
# rows too. The detailed placer fails on boxes that overlap, so no two do.
proc hold_in_region {name boxes patterns {extra {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    set region [odb::dbRegion_create $block $name]
    set area 0.0
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        odb::dbBox_create $region \
            [expr {int($x_low * $dbu)}] [expr {int($y_low * $dbu)}] \
            [expr {int($x_high * $dbu)}] [expr {int($y_high * $dbu)}]
        set area [expr {$area + ($x_high - $x_low) * ($y_high - $y_low)}]
    }
    set group [odb::dbGroup_create $region $name]

    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getGroup] ne "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    foreach inst $extra {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 971 "region $name holds no cell"
    }
    utl::info FLW 972 "region $name: $count cells in [format %.0f $area] um2"
}

# Logic of a block
# Synthesis leaves the gates without their block's name. Each such gate is
# given the block of the first named register, partition pin or port that
# its output reaches, through other unnamed gates.
proc block_of_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return "partition [[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[string first . $name] >= 0} {
            return $name
        }
    }
    return ""
}

proc block_of_gate {inst} {
    set seen {}
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            set found [block_of_net $net]
            if {$found ne ""} {
                return $found
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                foreach other [[$iterm getInst] getITerms] {
                    if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
                    set id [[$other getNet] getId]
                    if {[dict exists $seen $id]} continue
                    dict set seen $id 1
                    lappend next [$other getNet]
                }
            }
        }
        set front $next
    }
    return ""
}

proc gates_of {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first . [$inst getName]] >= 0} continue
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set owner [block_of_gate $inst]
        foreach pattern $patterns {
            if {[string match $pattern $owner]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

set strip_bottom [expr {$strip_low - $gap + $partition_halo}]
set strip_top    [expr {$strip_high + $gap - $partition_halo}]

# North gap
# The clock roots, the divider, the ring and the reset synchronizers sit
# under the gap between channels 0 and 1, where the clock, mode, ring and
# reset pins come down. Every clock root then has the same short way to
# its partition's clk pin.
set gap_middle   [expr {($gap_x_low + $gap_x_high) / 2.0}]
set north_width  500.0
set north_height 180.0
set north_low    [expr {$strip_top - $north_height}]
hold_in_region north \
    [list [list [expr {$gap_middle - $north_width / 2}] $north_low \
                [expr {$gap_middle + $north_width / 2}] $strip_top]] \
    {u_test_ctrl.* u_command.u_ring.* u_core_reset.* u_ring_reset.*} \
    [gates_of {u_test_ctrl.* u_command.u_ring.*}]

# West pins
# The input registers take the samples from the west ports 300 um away.
# Their clock comes late at the tree's far end, and that wire gives the
# hold that the budget from the mean clock arrival asks for, which a delay
# cell at each of them gave before.
set west_width 140.0
set west_reach 300.0
hold_in_region west \
    [list [list [expr {$core_x_low + $west_reach}] $strip_bottom \
                [expr {$core_x_low + $west_reach + $west_width}] $strip_top]] \
    {g_channel*.u_relay.west_*}

# East pins
# The output registers stand in the column that the SRAMs leave free at
# the east edge, next to their ports.
set east_column 160.0
hold_in_region east_pins \
    [list [list [expr {$core_x_high - $east_column}] $strip_bottom $core_x_high $strip_top]] \
    {g_channel*.u_relay.out_*}

# East end
# The hit buffer shares the east end with its SRAMs and faces the hit
# port.
set sram_x_low $core_x_high
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        set sram_x_low [expr {min($sram_x_low, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set buffer_reach 100.0
hold_in_region east \
    [list [list [expr {$sram_x_low - $buffer_reach}] $strip_bottom \
                [expr {$core_x_high - $east_column}] $strip_top]] \
    {u_hit_merger.u_buffer.*} [gates_of {u_hit_merger.u_buffer.* {port hit_*}}]

# Middle
# The fetch arbiter, the hit merger and the command block's core side sit
# at the die's middle, where the fetch, hit, configuration and status pins
# of all four partitions meet, around and below the north group.
set middle_width 800.0
set middle_low   [expr {$gap_middle - $middle_width / 2}]
set middle_high  [expr {$gap_middle + $middle_width / 2}]
set north_west   [expr {$gap_middle - $north_width / 2}]
set north_east   [expr {$gap_middle + $north_width / 2}]
hold_in_region middle \
    [list [list $middle_low $strip_bottom $north_west $strip_top] \
          [list $north_west $strip_bottom $north_east $north_low] \
          [list $north_east $strip_bottom $middle_high $strip_top]] \
    {u_fetch_arbiter.* u_hit_merger.* u_command.u_control.* u_command.u_cdc.*} \
    [gates_of {u_fetch_arbiter.* u_hit_merger.* u_command.* {partition hit_*} {partition fetch_*}
               {partition cfg_*} {partition cmd_*} {partition stat_*} {port mem_*}}]
