# ============================================================================
# eco.tcl
# Command guard of release 1.3 on spare cells
# ============================================================================

# From release 1.3 the channel ignores an arm or a release while a search
# runs (SEARCHING with stat_done low). Every command decode of the channel
# control reads the buffered cmd_valid input, so the change gates that one
# net, and only while a search runs and the command is not an abort:
#
#   cmd_valid_gated = cmd_valid & (not_running | (cmd_op == abort))
#
# A search is already refused outside READY and an abort is only taken in
# SEARCHING, so the gate changes nothing but the arm and the release. It
# takes five spares of one group:
#
#   inverter_0  cmd_op_0_n       = ~cmd_op[0]
#   inverter_1  cmd_valid_n      = ~cmd_valid
#   aoi         command_blocked  = ~((cmd_op[1] & cmd_op_0_n) | not_running)
#   nor         command_allowed  = ~(cmd_valid_n | command_blocked)
#   driver      cmd_valid_gated  = command_allowed
#
# The NOR2's rising edge reaches only about 200 um, so it drives the group's
# drive-4 buffer alone, and the buffer drives the decode's loads.
#
# not_running is an existing net of the control, the OR of stat_done and
# the decode of any state other than SEARCHING.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $::env(ECO_RECORD) w]

proc eco_fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

proc eco_note {text} {
    puts $::report $text
    puts $text
}

# ---------------------------------------------------------------------------
# Nets of the change
# ---------------------------------------------------------------------------
# Input port's buffered net
proc port_buffer_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm == "NULL"} { eco_fail "no port $port" }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getName] eq "" || [string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} continue
        lappend buffers [$iterm getInst]
    }
    if {[llength $buffers] != 1 || ![string match "sg13g2_buf_*" [[[lindex $buffers 0] getMaster] getName]]} {
        eco_fail "port $port does not drive exactly one input buffer"
    }
    set output [[lindex $buffers 0] findITerm X]
    return [$output getNet]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            return [$iterm getNet]
        }
    }
    eco_fail "[$inst getName] drives no net"
}

set cmd_valid_net [port_buffer_net $block cmd_valid]
set cmd_op_0_net  [port_buffer_net $block {cmd_op[0]}]
set cmd_op_1_net  [port_buffer_net $block {cmd_op[1]}]

# not_running is the OR2 that stat_done's register feeds. Its other input
# must come from the state register, within five gates.
set done_register [$block findInst {u_ctrl.stat_done$_DFF_PP0_}]
if {$done_register == "NULL"} { eco_fail "no stat_done register" }
set or_gates {}
foreach iterm [[output_net $done_register] getITerms] {
    if {[string match "sg13g2_or2_*" [[[$iterm getInst] getMaster] getName]]} {
        lappend or_gates [$iterm getInst]
    }
}
if {[llength $or_gates] != 1} { eco_fail "stat_done feeds [llength $or_gates] OR2 gates, not one" }
set not_running_net [output_net [lindex $or_gates 0]]

proc state_fanin {inst depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
            if {![$source isOutputSignal]} continue
            set driver [$source getInst]
            if {[regexp {^u_ctrl\.state\\?\[} [$driver getName]]} {
                lappend found [$driver getName]
            } elseif {$depth > 0 && ![string match "*DFF*" [$driver getName]]} {
                lappend found {*}[state_fanin $driver [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}
set state_registers [state_fanin [lindex $or_gates 0] 5]
if {[llength $state_registers] != 3} { eco_fail "not_running reaches [llength $state_registers] state registers, not 3" }

# Loads that move to the gated net
set moved_loads {}
foreach iterm [$cmd_valid_net getITerms] {
    if {[$iterm isInputSignal]} { lappend moved_loads $iterm }
}
if {[llength $moved_loads] == 0} { eco_fail "cmd_valid's buffer drives no load" }

# ---------------------------------------------------------------------------
# Spare group
# ---------------------------------------------------------------------------
# A spare is free while every input stands on a tie net. The group with
# the five kinds free and the shortest sum of distances to the pins that
# the change joins is taken.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net == "NULL"} { return 0 }
        set tied 0
        foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [string match "sg13g2_tielo" [[[$source getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} { return 0 }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} { return 0 }
    }
    return 1
}

set needed {inverter_0 inverter_1 aoi nor driver}
set anchors {}
foreach net [list $cmd_valid_net $cmd_op_0_net $cmd_op_1_net $not_running_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend anchors [inst_center [$iterm getInst]] }
    }
}
foreach iterm $moved_loads {
    lappend anchors [inst_center [$iterm getInst]]
}

set best_group ""
set best_cost 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_nor$} [$inst getName] -> group]} continue
    set usable 1
    foreach kind $needed {
        set candidate [$block findInst spare_${group}_$kind]
        if {$candidate == "NULL" || ![spare_free $candidate]} { set usable 0 }
    }
    if {!$usable} continue
    lassign [inst_center $inst] x y
    set cost 0
    foreach anchor $anchors {
        lassign $anchor anchor_x anchor_y
        set cost [expr {$cost + abs($x - $anchor_x) + abs($y - $anchor_y)}]
    }
    if {$best_group eq "" || $cost < $best_cost} {
        set best_group $group
        set best_cost  $cost
    }
}
if {$best_group eq ""} { eco_fail "no spare group has the five kinds free" }

foreach kind $needed {
    set spare($kind) [$block findInst spare_${best_group}_$kind]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old != "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

foreach kind $needed {
    $spare($kind) setDoNotTouch 0
}

foreach name {cmd_op_0_n cmd_valid_n command_blocked command_allowed cmd_valid_gated} {
    if {[$block findNet eco_$name] != "NULL"} { eco_fail "net eco_$name exists already" }
    set new($name) [odb::dbNet_create $block eco_$name]
    $new($name) setSigType SIGNAL
}

rewire [$spare(inverter_0) findITerm A]  $cmd_op_0_net
rewire [$spare(inverter_0) findITerm Y]  $new(cmd_op_0_n)
rewire [$spare(inverter_1) findITerm A]  $cmd_valid_net
rewire [$spare(inverter_1) findITerm Y]  $new(cmd_valid_n)
rewire [$spare(aoi) findITerm A1]        $cmd_op_1_net
rewire [$spare(aoi) findITerm A2]        $new(cmd_op_0_n)
rewire [$spare(aoi) findITerm B1]        $not_running_net
rewire [$spare(aoi) findITerm Y]         $new(command_blocked)
rewire [$spare(nor) findITerm A]         $new(cmd_valid_n)
rewire [$spare(nor) findITerm B]         $new(command_blocked)
rewire [$spare(nor) findITerm Y]         $new(command_allowed)
rewire [$spare(driver) findITerm A]      $new(command_allowed)
rewire [$spare(driver) findITerm X]      $new(cmd_valid_gated)
foreach iterm $moved_loads {
    rewire $iterm $new(cmd_valid_gated)
}

foreach kind $needed {
    $spare($kind) setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------
# The touched nets lose their wires and are routed again from new guides.
# Every other wire stays where it is.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
eco_note "group $best_group"
foreach kind $needed {
    set inst $spare($kind)
    lassign [inst_center $inst] x y
    eco_note [format "spare %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach net $touched {
    set pins [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    eco_note "net [$net getName] [join $pins { }]"
}
eco_note "state registers [join $state_registers { }]"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
