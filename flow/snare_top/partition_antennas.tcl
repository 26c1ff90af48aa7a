# ============================================================================
# partition_antennas.tcl
# Antenna diodes beside the partitions' pins
# ============================================================================

# The partition's abstract has no antenna areas, so the router's antenna
# check never sees the gates behind its inputs, nor the partition's own
# drivers. A diode is placed outside the partition next to each input
# pin, and next to each top-level gate that a partition output drives.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set offset [expr {int(($::env(PARTITION_HALO) + 2.0) * $dbu)}]

proc ::add_diode {net x y} {
    upvar #0 partition_diodes count
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set cell [odb::dbInst_create [ord::get_db_block] $diode "partition_diode_$count"]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
}

set ::partition_diodes 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "snare_channel"} continue
    set box [$partition getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue

        # Input pins
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set y [expr {$y < $middle ? [$box yMin] - $offset : [$box yMax] + $offset}]
            ::add_diode $net $x $y
            continue
        }

        # Gates driven by outputs
        foreach load [$net getITerms] {
            if {[$load getInst] eq $partition || ![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            ::add_diode $net $x $y
        }
    }
}

global_connect
detailed_placement
utl::info FLW 1021 "$::partition_diodes antenna diodes placed beside the partitions"
