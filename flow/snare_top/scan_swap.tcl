# ============================================================================
# scan_swap.tcl
# Scan twins for the top's flops behind the clock roots
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Clock source of a pin
# The clock is followed back through buffers and inverters to the first
# cell that is neither, or to a port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            return $driver
        }
        set net NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
                break
            }
        }
    }
    return none
}

# Flops to swap
# Only flops behind a clock root are scanned. The divider, the scan-enable
# retiming flops and the capture controller take scan_clk or core_clk
# straight from their ports, because they make the shift and capture
# clocks themselves. The reset synchronizers' stages stay off the chains
# too, because the reset ports clear them directly, also while shifting.
set flops {}
set kept  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set skip 0
    foreach pattern $::env(SCAN_SKIP_INSTANCES) {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$skip || $source eq "port" || $source eq "none"} {
        lappend kept [$inst getName]
    } else {
        lappend flops $inst
    }
}

# Scan enable
# The flops take the retimed scan enable of the test controller, which
# drives the partitions' scan_en pins too.
set enable_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "snare_channel"} continue
    set enable_net [[$inst findITerm scan_en] getNet]
    break
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
    utl::error FLW 961 "no scan enable net reaches the partitions"
}

# Swap
# The scan flop has two more pins than the flop, so each instance is built
# anew under its own name and takes over the nets of the old one. Its scan
# input reads its own output until the chains are stitched after placement.
foreach flop $flops {
    set name   [$flop getName]
    set master [$db findMaster [dict get $scan_twin [[$flop getMaster] getName]]]
    set nets {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
}

utl::info FLW 962 "[llength $flops] flops replaced by scan flops, [llength $kept] test-control and synchronizer flops kept"
