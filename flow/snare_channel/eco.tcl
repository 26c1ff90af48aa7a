# ============================================================================
# eco.tcl
# Command guard on spare cells, connections
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $::env(ECO_RECORD) w]

proc eco_fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

# Kept objects of the start
# The changed database is rebuilt from DEF, which carries no keep flag, so
# every kept cell and net of the start is listed for the finish to keep.
set stream [open $::env(ECO_KEPT) w]
set kept 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $stream "inst [$inst getName]"
        incr kept
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $stream "net [$net getName]"
        incr kept
    }
}
close $stream
if {$kept == 0} { eco_fail "the start keeps no cell or net" }

proc eco_note {text} {
    puts $::report $text
    puts $text
}

# ---------------------------------------------------------------------------
# Nets of the change
# ---------------------------------------------------------------------------
# Input port's buffer
proc port_buffer {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm == "NULL"} { eco_fail "no port $port" }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} continue
        lappend buffers [$iterm getInst]
    }
    if {[llength $buffers] != 1 || ![string match "sg13g2_buf_*" [[[lindex $buffers 0] getMaster] getName]]} {
        eco_fail "port $port does not drive exactly one input buffer"
    }
    return [lindex $buffers 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            return [$iterm getNet]
        }
    }
    eco_fail "[$inst getName] drives no net"
}

set cmd_valid_buffer [port_buffer $block cmd_valid]
set cmd_valid_net    [output_net $cmd_valid_buffer]
set cmd_op_0_net     [output_net [port_buffer $block {cmd_op[0]}]]
set cmd_op_1_net     [output_net [port_buffer $block {cmd_op[1]}]]

# stat_done's register feeds one OR2, whose other input is the decode of
# any state but SEARCHING. The decode must reach the three state registers.
set done_register [$block findInst {u_ctrl.stat_done$_DFF_PP0_}]
if {$done_register == "NULL"} { eco_fail "no stat_done register" }
set done_net [output_net $done_register]

set or_gates {}
foreach iterm [$done_net getITerms] {
    if {[string match "sg13g2_or2_*" [[[$iterm getInst] getMaster] getName]]} {
        lappend or_gates $iterm
    }
}
if {[llength $or_gates] != 1} { eco_fail "stat_done feeds [llength $or_gates] OR2 gates, not one" }
set or_gate [[lindex $or_gates 0] getInst]

set idle_net ""
foreach iterm [$or_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $done_net} {
        set idle_net [$iterm getNet]
    }
}
if {$idle_net eq ""} { eco_fail "the OR2 [$or_gate getName] has no input besides stat_done" }

proc state_fanin {net depth} {
    set found {}
    foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {[regexp {^u_ctrl\.state\\?\[} [$driver getName]]} {
            lappend found [$driver getName]
        } elseif {$depth > 0 && ![string match "*DFF*" [$driver getName]]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
                    lappend found {*}[state_fanin [$iterm getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}
set state_registers [state_fanin $idle_net 5]
if {[llength $state_registers] != 3} { eco_fail "the idle decode reaches [llength $state_registers] state registers, not 3" }

# ---------------------------------------------------------------------------
# Spare group
# ---------------------------------------------------------------------------
# A spare is free while every input stands on a tie net. The group with
# the six kinds free and the shortest sum of distances to the pins that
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

set needed {inverter_1 nor nand oai aoi driver}
set anchors {}
foreach net [list $cmd_valid_net $cmd_op_0_net $cmd_op_1_net $done_net $idle_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend anchors [inst_center [$iterm getInst]] }
    }
}
foreach iterm [$cmd_valid_net getITerms] {
    if {[$iterm isInputSignal]} { lappend anchors [inst_center [$iterm getInst]] }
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
if {$best_group eq ""} { eco_fail "no spare group has the six kinds free" }

foreach kind $needed {
    set spare($kind) [$block findInst spare_${best_group}_$kind]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
# Every pin that leaves or joins a net is kept for the wiring step, which
# cuts the branches of leaving pins and routes new branches to joining ones.
set touched {}
set new_nets {}
set changes {}

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
        foreach iterm [$net getITerms] {
            dict set ::changes [$net getName] [pin_name $iterm] stay
        }
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old != "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
        dict set ::changes [$old getName] [pin_name $iterm] leave
    }
    touch $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set ::changes [$net getName] [pin_name $iterm] join
}

foreach kind $needed {
    $spare($kind) setDoNotTouch 0
}

foreach name {cmd_valid cmd_op_1_n abort abort_command_n idle_command_n command_allowed} {
    if {[$block findNet eco_$name] != "NULL"} { eco_fail "net eco_$name exists already" }
    set new($name) [odb::dbNet_create $block eco_$name]
    $new($name) setSigType SIGNAL
    lappend new_nets eco_$name
}

# The decode keeps its wire on the buffered cmd_valid, which the spare
# driver takes over. The input buffer feeds the gate through a new net.
rewire [$cmd_valid_buffer findITerm X]  $new(cmd_valid)
rewire [$spare(oai) findITerm A1]       $done_net
rewire [$spare(oai) findITerm A2]       $idle_net
rewire [$spare(oai) findITerm B1]       $new(cmd_valid)
rewire [$spare(oai) findITerm Y]        $new(idle_command_n)
rewire [$spare(inverter_1) findITerm A] $cmd_op_1_net
rewire [$spare(inverter_1) findITerm Y] $new(cmd_op_1_n)
rewire [$spare(nor) findITerm A]        $cmd_op_0_net
rewire [$spare(nor) findITerm B]        $new(cmd_op_1_n)
rewire [$spare(nor) findITerm Y]        $new(abort)
rewire [$spare(nand) findITerm A]       $new(abort)
rewire [$spare(nand) findITerm B]       $new(cmd_valid)
rewire [$spare(nand) findITerm Y]       $new(abort_command_n)
rewire [$spare(aoi) findITerm A1]       $new(idle_command_n)
rewire [$spare(aoi) findITerm A2]       $new(abort_command_n)
rewire [$spare(aoi) findITerm Y]        $new(command_allowed)
rewire [$spare(driver) findITerm A]     $new(command_allowed)
rewire [$spare(driver) findITerm X]     $cmd_valid_net

# The aoi's B1 stays low. Its tie runs on Metal2 over the oai's inputs on
# to the mux, so the mux's data inputs move to the tie of its select and
# the trunk is cut back to the aoi.
set mux [$block findInst spare_${best_group}_mux]
if {$mux == "NULL" || ![spare_free $mux]} { eco_fail "the mux of group $best_group is not free" }
$mux setDoNotTouch 0
set select_tie [[$mux findITerm S] getNet]
rewire [$mux findITerm A0] $select_tie
rewire [$mux findITerm A1] $select_tie
$mux setDoNotTouch 1

foreach kind $needed {
    $spare($kind) setDoNotTouch 1
}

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
eco_note "held [$spare(aoi) getName]/B1"
eco_note "retied [$mux getName]"
eco_note "state registers [join $state_registers { }]"
close $report

# Pin shapes of every touched net, for the wiring step
set stream [open $::env(ECO_CHANGES) w]
foreach net $touched {
    set name [$net getName]
    puts $stream "net $name [expr {[lsearch -exact $new_nets $name] >= 0 ? "new" : "existing"}]"
    dict for {pin state} [dict get $changes $name] {
        lassign $pin inst_name mterm_name
        set iterm [[$block findInst $inst_name] findITerm $mterm_name]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            puts $stream "pin $name $inst_name $mterm_name $state [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $stream

write_def $::env(ECO_CONNECTED_DEF)
