# ============================================================================
# flow_gate_bad.tcl
# Routed level damaged once for every gate check
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Macros
# The first macro is moved onto the second, one database unit off the
# grid, and the third loses its placement.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr {$x + 1}] [expr {$y + 1}]
[lindex $macros 0] setPlacementStatus LOCKED
[lindex $macros 2] setPlacementStatus UNPLACED

# Supply pin, wire and neighbour
# A small cell loses its power pin and the wire of its output, and is then
# pushed onto a logic cell one site away, so that their pins short.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} continue
    if {[string match sg13g2_inv_1 [$master getName]] || [string match sg13g2_nand2_1 [$master getName]]} {
        lappend cells $inst
    }
    if {[llength $cells] == 2} break
}
lassign $cells victim neighbour
foreach iterm [$victim getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
    } elseif {$net ne "NULL" && [$iterm isOutputSignal] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
lassign [$neighbour getLocation] x y
$victim setLocation [expr {$x + int(0.48 * $dbu)}] $y
set box [$neighbour getBBox]
set margin [expr {5 * $dbu}]
drt::check_drc -output_file $::env(CHECK_REPORT).drc -box [list \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]

# Constraints
# A path exception names a pin that does not exist, an output loses its
# budget, and the clock uncertainty swallows every path.
set_false_path -to [get_pins u_nowhere/D]
unset_output_delay -clock [lindex [all_clocks] 0] [get_ports out_valid]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  20.0 [all_clocks]
