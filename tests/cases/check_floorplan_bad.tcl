# ============================================================================
# check_floorplan_bad.tcl
# Floorplan faults that the check must catch
# ============================================================================

# The northern SRAM turned to face the edge, and one pin moved north
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set north $inst
        break
    }
}
$north setPlacementStatus PLACED
$north setOrient R180
set die [$block getDieArea]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] [expr {[$die yMax] - 500}] [expr {[$die xMin] + 500}] [$die yMax]
