# ============================================================================
# cut_resistance.tcl
# Cut resistances of the technology LEF for extraction
# ============================================================================

# The platform's RC settings give every via cut a tenth of its resistance
# for the placement estimates, and extraction reads the cut layers of the
# database, so the LEF's own values are put back before any extraction,
# as sign-off extracts. With the platform's values the routed clock tree
# read up to 0.05 ns faster than at sign-off.
set stream [open $::env(TECH_LEF)]
set layer ""
set cut 0
set count 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr count
        set cut 0
    }
}
close $stream
if {$count == 0} {
    utl::error FLW 1022 "no cut resistance found in $::env(TECH_LEF)"
}
utl::info FLW 1023 "$count cut layers take the resistance of the technology LEF"
