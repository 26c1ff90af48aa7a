# ============================================================================
# pdn.tcl
# Supply mesh of the top
# ============================================================================

# Supplies
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh
# TopMetal2 runs east to west over the whole die and feeds the partitions.
# This grid's TopMetal1 runs north to south where the top has cells, in the
# strip and the gaps, and the partitions' grids below add their own. One
# pair of wide TopMetal1 straps runs the whole height of the centre gap, so
# that the strip is fed from the mesh above and below it and not through
# the ends of its own straps. The rails of the top's rows
# rise straight to TopMetal1.
#
# The strip's TopMetal1 straps cannot cross the partitions' outline, and
# the partitions' pins stop short of it, so the strip joins the partitions
# only where a TopMetal2 strap spans a partition edge. The TopMetal2 pitch
# is set so that a VSS strap spans the south row's edge and a VDD strap the
# north row's, 7.5 pitches apart.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set north_edge [$core yMax]
set south_edge [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "snare_channel"} continue
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set north_edge [expr {min($north_edge, [$box yMin])}]
    } else {
        set south_edge [expr {max($south_edge, [$box yMax])}]
    }
}
set dbu        [$block getDefUnits]
set vss_link   [expr {($south_edge - 2.0 * $dbu) / $dbu}]
set vdd_link   [expr {($north_edge + 2.0 * $dbu) / $dbu}]
set tm2_pitch  [expr {round(($vdd_link - $vss_link) / 7.5 * 100) / 100.0}]
set tm2_offset [expr {round(fmod($vss_link - [$core yMin] / double($dbu), $tm2_pitch) * 100) / 100.0}]
utl::info FLW 955 [format "TopMetal2 straps at a pitch of %.2f um from %.2f um" $tm2_pitch $tm2_offset]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1    -width 0.44  -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 6.00  -spacing 4.00 -pitch $::env(TOP_STRAP_PITCH) -offset 19.00
add_pdn_stripe -grid top -layer TopMetal2 -width 20.00 -pitch $tm2_pitch -offset $tm2_offset

# The rails rise to TopMetal1 through via stacks of four cut columns, so
# that Metal2 and Metal4 keep most of their tracks under each strap. Stacks
# as wide as the strap closed those layers over it, and the strip's
# vertical wires overflowed there. The strap pairs repeat every 30.24 um
# (TOP_STRAP_PITCH), so that the shift load's drop stays within the top's
# share through the narrower stacks.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition brings its supply pins up on TopMetal1, and the mesh joins
# them by vias where its TopMetal2 straps cross them. The top adds its own
# TopMetal1 straps over the partition, one midway in every gap between the
# partition's straps (VDD after a VSS strap, VSS after a VDD strap), so that
# the current from the edge taps reaches the middle of the die on wide
# metal. The positions come from the partition's pins and are kept per
# instance, because the two columns of partitions lie in different phases
# of the strap pitch. Over an instance the offset places a strap's centre
# line, not its edge.
set partition_width 20.00
set master [[ord::get_db] findMaster snare_channel]
foreach net_name {VDD VSS} {
    set edges($net_name) {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend edges($net_name) [list [$box xMin] [$box xMax]]
        }
    }
    set edges($net_name) [lsort -integer -index 0 $edges($net_name)]
}
set strap_pitch  [expr {([lindex $edges(VSS) 1 0] - [lindex $edges(VSS) 0 0]) / double($dbu)}]
set pair_spacing [expr {$strap_pitch / 2.0 - $partition_width}]
set master_width [expr {[$master getWidth] / double($dbu)}]

# The east copies are mirrored, so their straps come in the other order
# and at the mirrored offset.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "snare_channel"} continue
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 956 "$name is placed $orient, so its straps would not match the pins"
    }
    set straps {}
    foreach net_name {VDD VSS} {
        foreach edge [lrange $edges($net_name) 0 1] {
            lassign $edge low high
            set low  [expr {$low / double($dbu)}]
            set high [expr {$high / double($dbu)}]
            if {$orient in {MY R180}} {
                lassign [list [expr {$master_width - $high}] [expr {$master_width - $low}]] low high
            }
            lappend straps [list $net_name $low $high]
        }
    }
    set straps [lsort -real -index 1 $straps]
    lassign [lindex $straps 0] first_net first_low first_high
    set gap_centre   [expr {($first_high + [lindex $straps 1 1]) / 2.0}]
    set strap_offset [expr {fmod($gap_centre, $strap_pitch)}]
    set first_strap  [expr {$first_net eq "VSS" ? "POWER" : "GROUND"}]
    utl::info FLW 957 [format "%s TopMetal1 straps %.2f um wide at a pitch of %.2f um, first centre at %.2f um, %s first" \
        $name $partition_width $strap_pitch [expr {[[$inst getBBox] xMin] / double($dbu) + $strap_offset}] $first_strap]
    define_pdn_grid -name partition_$name -macro -instances $name -grid_over_boundary
    add_pdn_stripe -grid partition_$name -layer TopMetal1 -width $partition_width -spacing $pair_spacing \
        -pitch $strap_pitch -offset $strap_offset -starts_with $first_strap
    add_pdn_connect -grid partition_$name -layers {TopMetal1 TopMetal2}
}

# SRAMs
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps
# cross them over the whole macro and join the mesh's TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 15.12 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
