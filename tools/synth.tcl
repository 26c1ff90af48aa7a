# ============================================================================
# synth.tcl
# gatesyn synthesis of one hardened level
# ============================================================================

# The make include passes every setting in the environment:
#   DESIGN_NAME SYNTH_RTL SYNTH_SDC SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE
#   SYNTH_THREADS SYNTH_NETLIST SYNTH_REPORTS
foreach name {DESIGN_NAME SYNTH_RTL SYNTH_SDC SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE
              SYNTH_THREADS SYNTH_NETLIST SYNTH_REPORTS} {
    set $name $env($name)
}

# Libraries
# The standard cells come first, because the first Liberty file sets the
# time unit. The LEF gives real wires in place of a wire-load model.
read_liberty -dont_use $SYNTH_DONT_USE {*}$SYNTH_LIBS
read_lef {*}$SYNTH_LEFS
set_thread_count $SYNTH_THREADS

# Register policy
# Every register of the source stays, with its own polarity, so that the
# sign-off RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# A hardened level below this one is read as a black box.
set blackbox_options {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach module $env(SYNTH_BLACKBOXES) {
        lappend blackbox_options -blackbox $module
    }
}
read_rtl -top $DESIGN_NAME {*}$blackbox_options {*}$SYNTH_RTL
link_design $DESIGN_NAME

# Constraints
foreach sdc $SYNTH_SDC {
    read_sdc -read_dir /opt/signoff $sdc
}

# Synthesis
synthesize
report_results
write_netlist $SYNTH_NETLIST

# Reports
report_cell_usage -flat > $SYNTH_REPORTS/synth_cells.rpt
report_design_area      > $SYNTH_REPORTS/synth_area.rpt
report_checks -path_count 20 > $SYNTH_REPORTS/synth_paths.rpt
