# ============================================================================
# clock_report.tcl
# Core clock arrival at both levels
# ============================================================================

source [file join [file dirname [info script]] clock_latency.tcl]

# The arrival at a partition's registers is its clk pin's arrival plus the
# mean insertion delay of its flops, so flat timing alone confirms it.
set block     [ord::get_db_block]
set insertion [dict create \
    slow [::partition_mean_insertion $::env(CHANNEL_VIEWS) slow] \
    fast [::partition_mean_insertion $::env(CHANNEL_VIEWS) fast]]
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set report    [open $::env(REPORTS_DIR)/${stage}_clock_levels.rpt w]

# The capture controller takes core_clk ahead of the clock roots, so its
# few registers are listed on their own.
set registers {}
set west {}
set controller {}
foreach pin [::flop_clock_pins core_clk] {
    set name [get_full_name [$pin instance]]
    if {[string match u_test_ctrl.* $name]} {
        lappend controller $pin
        continue
    }
    lappend registers $pin
    if {[string match {g_channel?0?.u_relay.west_*} $name]} {
        lappend west $pin
    }
}

puts $report [format "%-40s %-6s %8s %8s %8s %6s" Sinks Corner Mean Min Max Count]
foreach corner {slow fast} {
    set extra [dict get $insertion $corner]
    foreach {label pins} [list "top registers behind the roots" $registers "top west registers, channel 0" $west \
                              "capture controller registers" $controller] {
        lassign [::latency_spread $pins core_clk $corner] mean low high count
        puts $report [format "%-40s %-6s %8.3f %8.3f %8.3f %6d" $label $corner $mean $low $high $count]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "snare_channel"} continue
        set name [$inst getName]
        set pin_arrival [::pin_latency $name/clk core_clk $corner]
        if {$pin_arrival eq ""} continue
        puts $report [format "%-40s %-6s %8.3f" "$name clk pin" $corner $pin_arrival]
        puts $report [format "%-40s %-6s %8.3f" "$name registers (pin + [format %.3f $extra])" $corner [expr {$pin_arrival + $extra}]]
    }
}
close $report
utl::info FLW 1013 "clock arrivals written to ${stage}_clock_levels.rpt"
