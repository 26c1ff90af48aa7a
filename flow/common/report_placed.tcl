# ============================================================================
# report_placed.tcl
# Placed database as DEF, with its slow-corner timing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Placed DEF
# OpenROAD and the sign-off command read no .odb of this flow, so the
# placed design goes on as DEF.
write_def $results/3_place.def

# Timing
# Both corners are loaded, so setup reads the slow corner and hold the fast.
estimate_parasitics -placement
set report $reports/3_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 \
    -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

utl::info FLW 921 "slow corner WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
