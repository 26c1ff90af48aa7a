# ============================================================================
# check_floorplan_top_bad.tcl
# Top floorplan and scan faults that the check must catch
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# South-west partition left unmirrored, on its own outline
set partition [$block findInst u_channel2]
set bounds [$partition getBBox]
set x_low [$bounds xMin]
set y_low [$bounds yMin]
$partition setPlacementStatus PLACED
$partition setOrient R0
lassign [$partition getLocation] x y
set bounds [$partition getBBox]
$partition setLocation [expr {$x + $x_low - [$bounds xMin]}] [expr {$y + $y_low - [$bounds yMin]}]

# West port moved to the die's north-west corner, above the strip
set pin [lindex [[$block findBTerm in0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] [expr {[$die yMax] - 1300}] [expr {[$die xMin] + 1000}] [expr {[$die yMax] - 1000}]

# Lockup latch of chain 8 removed, so that its first ring-clock flop takes
# the last core flop's output straight
set latch  [$block findInst scan_lockup_0]
set before [[$latch findITerm D] getNet]
set after  [[$latch findITerm Q] getNet]
$latch setDoNotTouch 0
odb::dbInst_destroy $latch
foreach iterm [$after getITerms] {
    $iterm disconnect
    $iterm connect $before
}
