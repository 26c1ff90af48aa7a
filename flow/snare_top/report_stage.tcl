# ============================================================================
# report_stage.tcl
# Timing, area and clock figures after a layout stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The placement estimate serves the tree, the global routes serve global
# routing, and the routed wires are extracted. Timing sees extracted wires
# only once they are read back as SPEF.
switch $stage {
    4_cts   { estimate_parasitics -placement }
    5_1_grt { estimate_parasitics -global_routing }
    default {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/${stage}.spef
        read_spef $::env(RESULTS_DIR)/${stage}.spef
    }
}

# Timing
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Hold cells
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

utl::info FLW 931 [format "%s: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, cells %.0f um2, hold cells %.0f um2" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    $cell_area $hold_area]

# Clock levels on the routed wires
if {$stage eq "5_route"} {
    source [file join [file dirname [info script]] clock_report.tcl]
}
