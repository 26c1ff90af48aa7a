# ============================================================================
# kept_objects.tcl
# Cells and nets kept from optimization
# ============================================================================

# A database, or a DEF read with the flow's LEFs, which carries no keep
# flag
if {[info exists ::env(CHECK_ODB)]} {
    read_db $::env(CHECK_ODB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend lines "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend lines "net [$net getName]"
    }
}
set stream [open $::env(CHECK_OUT) w]
puts -nonewline $stream [join [lsort $lines] \n]
if {[llength $lines]} { puts $stream "" }
close $stream
puts "kept_objects: [llength $lines] kept cells and nets written to $::env(CHECK_OUT)"
