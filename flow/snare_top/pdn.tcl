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
# and the gaps. The rails of the top's rows rise straight to TopMetal1.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1    -width 0.44  -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20  -pitch 75.60 -offset 13.60
add_pdn_stripe -grid top -layer TopMetal2 -width 10.00 -pitch 60.00 -offset 15.00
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
