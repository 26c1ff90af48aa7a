# ============================================================================
# shift_ir.tcl
# Static drop of one level under the shift load
# ============================================================================

set level   $::env(IR_LEVEL)
set limit   $::env(IR_LIMIT_PCT)
set scale   1.25
set supply  1.2
set failures 0

proc verdict {ok text} {
    puts [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

foreach path [concat $::env(IR_LEFS) $::env(IR_DEF) $::env(IR_LIBS) $::env(IR_SDC) $::env(IR_SPEF)] {
    if {![file readable $path]} {
        puts "FAIL  ir/$level cannot run: $path is missing"
        exit 1
    }
}

# Layout, libraries and constraints
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
foreach sdc $::env(IR_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)

# Shift activity
# Every chain toggles half its flops on each shift edge at 50 MHz, so each
# register output and scan input switches 0.5 times in 20 ns. The logic
# behind the flops follows from them. Timing is updated first, because a
# generated clock has no period until then and its sinks would read as
# infinite power.
sta::worst_slack -max
set shift_clock [get_clocks $::env(IR_SHIFT_CLOCK)]
set activity [expr {0.5 * [get_property $shift_clock period] / 20.0}]
set_power_activity -input -activity $activity -clock $shift_clock
set_power_activity -pins [all_registers -output_pins] -activity $activity -clock $shift_clock

if {[info exists ::env(IR_CASE)]} {
    source $::env(IR_CASE)
}

# Instance power at the scaled load
# A partition is a block here, so it draws the power of its own shift run,
# spread by the solver over its supply pins.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set partition_watts 0.0
if {[info exists ::env(IR_PARTITION_POWER)]} {
    set partition_watts [string trim [read [open $::env(IR_PARTITION_POWER)]]]
    if {![string is double -strict $partition_watts] || $partition_watts <= 0.0} {
        puts "FAIL  ir/$level cannot run: no partition power in $::env(IR_PARTITION_POWER)"
        exit 1
    }
}

set level_watts 0.0
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "snare_channel"} {
        set watts $partition_watts
        incr partitions
    } else {
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "NULL"} continue
        set watts [lindex [sta::instance_power $sta_inst $scene] 3]
    }
    set level_watts [expr {$level_watts + $watts}]
    psm::set_inst_power $inst $scene [expr {$scale * $watts}]
}
if {$level_watts <= 0.0} {
    puts "FAIL  ir/$level cannot run: no power found"
    exit 1
}
puts [format "INFO  ir/%s shift power %.2f mW (%d partitions at %.2f mW each), analysed at %.2f times" \
    $level [expr {1e3 * $level_watts}] $partitions [expr {1e3 * $partition_watts}] $scale]
report_power

if {[info exists ::env(IR_POWER_OUT)]} {
    set out [open $::env(IR_POWER_OUT) w]
    puts $out $level_watts
    close $out
}

# Static drop
# The level's own supply pins are the sources: the partition's TopMetal1
# straps, and the six TopMetal2 taps of each rail at the top.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net ideal} [list VDD $supply VSS 0.0] {
    set voltages $::env(IR_OUT)/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -voltage_file $voltages

    set worst 0.0
    set nodes 0
    set drops {}
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} continue
        set drop [expr {abs($ideal - $volts)}]
        set worst [expr {max($worst, $drop)}]
        lappend drops [list $drop $line]
        incr nodes
    }
    close $stream
    if {$nodes == 0} {
        verdict 0 "ir/$level $net: no node voltage in $voltages"
        continue
    }

    # Ten worst places
    set ranked [lrange [lsort -real -decreasing -index 0 $drops] 0 9]
    set places [open $::env(IR_OUT)/$net.worst.csv w]
    puts $places "Drop (mV),Instance,Terminal,Layer,X location,Y location,Voltage"
    foreach place $ranked {
        puts $places [format "%.3f,%s" [expr {1e3 * [lindex $place 0]}] [lindex $place 1]]
    }
    close $places
    set fields [split [lindex $ranked 0 1] ,]
    puts [format "INFO  ir/%s %s worst at %s (%s, %s)" $level $net [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]

    # The level's share holds at 1.0 times the load, and the shares of both
    # levels (1.6%) reach the 2% limit at 1.25 times it, so the drop at 1.25
    # times is held to the share scaled alike.
    set percent [expr {100.0 * $worst / $supply}]
    set scaled  [expr {$limit * $scale}]
    verdict [expr {$percent <= $scaled}] \
        [format "ir/%s %s shift drop %.2f mV (%.3f%%) at %.2f times the load over %d nodes, limit %.2f%% (share %.1f%% at 1.0 times)" \
            $level $net [expr {1e3 * $worst}] $percent $scale $nodes $scaled $limit]
}

puts "ir/$level: $failures failed"
exit [expr {$failures > 0}]
