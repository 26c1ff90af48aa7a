# ============================================================================
# netlist.tcl
# Verilog netlist of a routed DEF without fill
# ============================================================================

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Only cells without signal pins (fill) are left out. The flow's own netlist
# also drops the antenna diodes, which the extraction keeps on their nets,
# so it would not match the parasitics.
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend fill [$master getName]
        }
    }
}
write_verilog -remove_cells $fill $::env(NETLIST_VERILOG)
