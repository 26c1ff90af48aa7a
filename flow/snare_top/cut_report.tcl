# ============================================================================
# cut_report.tcl
# Nets that cross the strip lengthwise, by group, at vertical cuts
# ============================================================================

# Reads the placed top and counts, at the die's middle and at the middle of
# each column, the nets whose pins lie on both sides of the cut. Each net
# is named by the group of the partition pin it reaches, or else by the
# block of its driver. The report goes to 3_place_cuts.rpt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source [file join [file dirname [info script]] geometry.tcl]

# Cuts in um: the middle of each column, halfway from there to the die's
# middle, and the die's middle
set middle [expr {($gap_x_low + $gap_x_high) / 2.0}]
set west   [expr {$west_x + $channel_width / 2.0}]
set east   [expr {$east_x + $channel_width / 2.0}]
set cuts [list \
    west         $west \
    west_inner   [expr {($west + $middle) / 2.0}] \
    middle       $middle \
    east_inner   [expr {($east + $middle) / 2.0}] \
    east         $east]

# Group of a net: the partition pin it reaches, else the port, else the
# block of a named cell on it. Nets between buffers that the flow added
# take the group of the first named end found through those buffers.
proc named_group {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [[$iterm getMTerm] getName]
            set word $pin
            regexp {^([A-Za-z]+)} $pin -> word
            return "partition $word"
        }
    }
    foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        set word $name
        regexp {^([A-Za-z]+)} $name -> word
        return "port $word"
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set parts [split $name .]
        if {[llength $parts] > 1} {
            if {[llength $parts] > 2} {
                return "cells [join [lrange $parts 0 1] .]"
            }
            return "cells [lindex $parts 0]"
        }
    }
    return ""
}

proc net_group {net} {
    set seen [dict create [$net getId] 1]
    set front [list $net]
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach n $front {
            set group [named_group $n]
            if {$group ne ""} {
                return $group
            }
            foreach iterm [$n getITerms] {
                foreach other [[$iterm getInst] getITerms] {
                    set o [$other getNet]
                    if {$o eq "NULL"} continue
                    set t [$o getSigType]
                    if {$t eq "POWER" || $t eq "GROUND" || $t eq "CLOCK"} continue
                    if {[dict exists $seen [$o getId]]} continue
                    dict set seen [$o getId] 1
                    lappend next $o
                }
            }
        }
        set front $next
    }
    return "cells unnamed"
}

set dbu [$block getDefUnits]
array set count {}
array set total {}
set groups {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set xs {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    if {[llength $xs] < 2} continue
    set x_low  [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set group ""
    foreach {cut x} $cuts {
        if {$x_low < $x && $x < $x_high} {
            if {$group eq ""} {
                set group [net_group $net]
                if {[lsearch -exact $groups $group] < 0} {
                    lappend groups $group
                }
            }
            incr count($cut,$group)
            incr total($cut)
        }
    }
}

set report [file join $::env(REPORTS_DIR) 3_place_cuts.rpt]
set out [open $report w]
puts $out "Nets across vertical cuts of the placed top (pins on both sides)"
set columns [string repeat " %10s" [dict size $cuts]]
puts $out [format "%-34s$columns" group {*}[dict keys $cuts]]
foreach group [lsort $groups] {
    set row {}
    foreach cut [dict keys $cuts] {
        lappend row [expr {[info exists count($cut,$group)] ? $count($cut,$group) : 0}]
    }
    puts $out [format "%-34s$columns" $group {*}$row]
}
set row {}
foreach cut [dict keys $cuts] {
    lappend row [expr {[info exists total($cut)] ? $total($cut) : 0}]
}
puts $out [format "%-34s$columns" total {*}$row]
puts $out [format "%-34s$columns" "cut x (um)" {*}[lmap x [dict values $cuts] {format %.1f $x}]]
close $out
utl::info FLW 981 "nets across the cuts ([join [dict keys $cuts] {, }]): $row"
