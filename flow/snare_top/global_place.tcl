# ============================================================================
# global_place.tcl
# Port buffers, scan chains and regions after global placement
# ============================================================================

set here [file dirname [info script]]

# The chains are stitched first, so that their scan ports get buffers
# like every other port.
source $here/scan_stitch.tcl
source $here/port_buffers.tcl
source $here/partition_buffers.tcl

# Regions
# The regions have steered global placement. The detailed placer would
# push every later cell out of them, port, clock, repair and hold buffers
# alike, so they are removed before it runs and the groups stay where the
# global placer put them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
