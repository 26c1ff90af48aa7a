# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages keep their plain flops and stay off the chains, so
# that no chain starts or ends on a synchronizer's first stage.
set flops {}
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $scan_twin [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $::env(SCAN_SKIP_INSTANCES) {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }
    lappend flops $inst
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
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
}

utl::info FLW 902 "[llength $flops] flops replaced by scan flops, $kept synchronizer flops kept"
