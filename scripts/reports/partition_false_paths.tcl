# ============================================================================
# partition_false_paths.tcl
# False paths to partition pins, kept and not set
# ============================================================================

# Sourced by hold_level.tcl in a session of the top before its constraints.
# A false path whose -to names pins of partition copies alone is kept in
# partition_exceptions, as flat_timing.tcl keeps it, and is not set, so
# that the endpoints it would cover stay timed.
set partition_exceptions {}
set false_paths_read 0
rename set_false_path set_false_path_as_read
proc set_false_path {args} {
    incr ::false_paths_read
    set position [lsearch -exact $args -to]
    if {$position >= 0} {
        set targets [lindex $args [expr {$position + 1}]]
        set on_partitions [llength $targets]
        foreach target $targets {
            if {[catch {get_property [get_cells -of_objects $target] ref_name} reference]
                || $reference ne "snare_channel"} {
                set on_partitions 0
            }
        }
        if {$on_partitions} {
            lappend ::partition_exceptions [list $args $args [info script]]
            return
        }
    }
    eval [linsert $args 0 set_false_path_as_read]
}
