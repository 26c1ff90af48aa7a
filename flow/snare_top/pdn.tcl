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

# Partition keep-outs on TopMetal1
# TopMetal1 over a partition holds the partition's own supply straps, so
# the top keeps its TopMetal1 straps and signals off it.
set block    [ord::get_db_block]
set topmetal [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "snare_channel"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $topmetal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Mesh
# TopMetal2 runs east to west over the whole die and feeds the partitions.
# TopMetal1 runs north to south only where the top has cells, in the strip
# and the gaps. One pair of wide TopMetal1 straps runs the whole height of
# the centre gap, so that the strip is fed from the mesh above and below it
# and not through the ends of its own straps. The rails of the top's rows
# rise straight to TopMetal1.
#
# The strip's TopMetal1 straps cannot cross the partitions' outline, and
# the partitions' pins stop short of it, so the strip joins the partitions
# only where a TopMetal2 strap spans a partition edge. The TopMetal2 pitch
# is set so that a VSS strap spans the south row's edge and a VDD strap the
# north row's, 7.5 pitches apart.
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
add_pdn_stripe -grid top -layer TopMetal1 -width 6.00  -spacing 4.00 -pitch 75.60 -offset 19.00
add_pdn_stripe -grid top -layer TopMetal2 -width 20.00 -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition brings its supply pins up on TopMetal1, and the mesh joins
# them only by vias where its TopMetal2 straps cross them.
define_pdn_grid -name partitions -macro -cells {snare_channel} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps
# cross them over the whole macro and join the mesh's TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 15.12 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
