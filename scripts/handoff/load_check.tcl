# ============================================================================
# load_check.tcl
# Hand-off views of one level, corner and mode in a clean session
# ============================================================================

set label    "handoff/$::env(CHECK_LABEL)"
set failures 0

proc verdict {ok text} {
    puts [format "%-4s  %s %s" [expr {$ok ? "PASS" : "FAIL"}] $::label $text]
    if {!$ok} {
        incr ::failures
    }
}

proc listed {items} {
    expr {[llength $items] ? " ([join [lrange $items 0 3]][expr {[llength $items] > 4 ? " ..." : ""}])" : ""}
}

proc absent {items names} {
    set result {}
    foreach item $items {
        if {$item ni $names} {
            lappend result $item
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set lefs     $::env(CHECK_LEFS)
set libs     $::env(CHECK_LIBS)
set view_lib $::env(CHECK_VIEW_LIB)
set view_lef $::env(CHECK_VIEW_LEF)
set netlist  $::env(CHECK_NETLIST)
set spef     $::env(CHECK_SPEF)
set sdc      $::env(CHECK_SDC)
set design   $::env(CHECK_DESIGN)
set written  [expr {[info exists ::env(CHECK_SLACK)] ? $::env(CHECK_SLACK) : ""}]

foreach path [concat $lefs $libs $view_lib $view_lef $netlist $spef $sdc $written] {
    if {![file readable $path]} {
        puts "FAIL  $label cannot run: $path is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Plain constraints
# ----------------------------------------------------------------------------

# Every command must be a constraint or an object query, with nothing
# computed, sourced or defined. Names in braces are left out of the test,
# because the netlist's names hold $ and brackets.
set commands {
    current_design create_clock create_generated_clock group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_fanout_load
    set_input_delay set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock
    set_sense set_timing_derate set_units
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins current_design list}

set stream [open $sdc]
set text   [string map [list "\\\n" " "] [read $stream]]
close $stream
set odd {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regsub -all {\{[^{}]*\}} $line {{}} bare
    set plain [expr {[lindex [split $bare] 0] in $commands && [string first "\$" $bare] < 0}]
    foreach {- query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
        if {$query ni $queries} {
            set plain 0
        }
    }
    if {!$plain} {
        lappend odd [string range $line 0 79]
    }
}
verdict [expr {![llength $odd]}] "constraints plain: [llength $odd] commands of other kinds[expr {[llength $odd] ? ", first: [lindex $odd 0]" : ""}]"

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# Every message of the loading steps is kept, and every warning or error
# among them fails the check.
utl::teeStringBegin
set steps {}
foreach lef [concat $lefs $view_lef] {
    lappend steps [list read_lef $lef]
}
foreach lib [concat $libs $view_lib] {
    lappend steps [list read_liberty $lib]
}
lappend steps [list read_verilog $netlist] [list link_design $design] [list read_spef $spef] [list read_sdc $sdc]
set loaded 1
foreach step $steps {
    if {[catch $step message]} {
        puts "ERROR $step: $message"
        set loaded 0
        break
    }
}
set log [utl::teeStringEnd]

set complaints [lsearch -all -inline -regexp [split $log \n] {(?i)^\s*\[?(warning|error)}]
verdict [expr {$loaded && ![llength $complaints]}] \
    "loading: [llength $steps] steps, [llength $complaints] warnings or errors[expr {[llength $complaints] ? ", first: [lindex $complaints 0]" : ""}]"
if {!$loaded} {
    puts "$label: $failures failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver without loads has no wire to extract, so it is only counted.
proc has_loads {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    return [llength $loads]
}

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set report [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $report -> - unannotated - partial]} {
    verdict 0 "parasitics: no annotation report"
} else {
    set unannotated [lmap name [split [string trim $unannotated] \n] {string trim $name}]
    set partial     [lmap name [split [string trim $partial] \n] {string trim $name}]
    set loaded_nets {}
    foreach name $unannotated {
        if {[has_loads $name]} {
            lappend loaded_nets $name
        }
    }
    verdict [expr {![llength $loaded_nets] && ![llength $partial]}] \
        [format "parasitics: %d drivers with loads unannotated%s, %d partially%s, %d without loads" \
            [llength $loaded_nets] [listed $loaded_nets] [llength $partial] [listed $partial] \
            [expr {[llength $unannotated] - [llength $loaded_nets]}]]
}

# ----------------------------------------------------------------------------
# Views of the level
# ----------------------------------------------------------------------------

# The abstract and the timing view must carry exactly the netlist's ports.
proc compare {what names ports} {
    set missing [absent $ports $names]
    set extra   [absent $names $ports]
    verdict [expr {![llength $missing] && ![llength $extra]}] \
        "$what: [llength $names] pins, [llength $missing] ports missing[listed $missing], [llength $extra] extra[listed $extra]"
}

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]

set lib_cell [lindex [get_lib_cells -quiet */$design] 0]
set lib_pins {}
if {$lib_cell ne ""} {
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        if {![$pin is_bus]} {
            lappend lib_pins [get_name $pin]
        }
    }
}
compare "timing view [file tail $view_lib]" [lsort $lib_pins] $ports

set lef_pins {}
set master [[ord::get_db] findMaster $design]
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
}
compare "abstract [file tail $view_lef]" [lsort $lef_pins] $ports

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set missing_clocks [absent $::env(CHECK_CLOCKS) $clocks]
verdict [expr {[llength $clocks] && ![llength $missing_clocks]}] \
    "clocks: $clocks[expr {[llength $missing_clocks] ? ", missing $missing_clocks" : ""}]"

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set timed [expr {abs($setup) < 1e6 && abs($hold) < 1e6}]
verdict $timed [format "timed paths: worst setup slack %.4f ns, hold %.4f ns" $setup $hold]

# At the corner where they were written, the constraints must give the
# writing session's slack.
if {$timed && $written ne ""} {
    set stream [open $written]
    lassign [read $stream] - written_setup - written_hold
    close $stream
    verdict [expr {abs($setup - $written_setup) < 0.001 && abs($hold - $written_hold) < 0.001}] \
        [format "slack as written: setup %.4f ns, hold %.4f ns" $written_setup $written_hold]
}

puts "$label: $failures failed"
exit [expr {$failures > 0}]
