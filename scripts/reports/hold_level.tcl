# ============================================================================
# hold_level.tcl
# Hold session of one routed level
# ============================================================================

set label $::env(HOLD_LABEL)
foreach path [concat $::env(HOLD_LEFS) $::env(HOLD_DEF) $::env(HOLD_LIBS) $::env(HOLD_SDC) $::env(HOLD_SPEF)] {
    if {![file readable $path]} {
        puts "FAIL  hold/$label cannot run: $path is missing"
        exit 1
    }
}

# Layout, libraries and parasitics
foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_spef $::env(HOLD_SPEF)

# Constraints on the built tree
# A report may read them through commands of its own (LEVEL_SDC_SCRIPT).
if {[info exists ::env(LEVEL_SDC_SCRIPT)]} {
    source $::env(LEVEL_SDC_SCRIPT)
}
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# The hold paths, or the report that the session names
set paths_script [file join [file dirname [info script]] hold_paths.tcl]
if {[info exists ::env(LEVEL_REPORT_SCRIPT)]} {
    set paths_script $::env(LEVEL_REPORT_SCRIPT)
}
source $paths_script
