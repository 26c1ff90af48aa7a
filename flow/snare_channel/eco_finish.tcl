# ============================================================================
# eco_finish.tcl
# Database of the changed partition from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)

# Rule check of the whole layout
set_thread_count $::env(NUM_CORES)
source $::env(ECO_ROUTE_CHECK)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
