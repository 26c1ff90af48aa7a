# ============================================================================
# shift_ir_bad.tcl
# Partition fed from one strap, flops clocked by scan_clk
# ============================================================================

# One supply strap per rail
# Only the westmost TopMetal1 strap of each rail stays a supply pin, as if
# the top's mesh reached the partition at its west edge alone.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        set west ""
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {$west eq "" || [$box xMin] < [lindex $west 1]} {
                    set west [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin {*}$west
        $pin setPlacementStatus FIRM
    }
}

# Four times the toggle rate
# Every flop toggles on each scan_clk edge instead of each phase edge.
set_power_activity -pins [all_registers -output_pins] -activity [expr {4 * $activity}] -clock $shift_clock
puts "bad case: one supply strap per rail, flops toggling four times as often"
