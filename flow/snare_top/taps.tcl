# ============================================================================
# taps.tcl
# Supply taps on the outer TopMetal2 straps
# ============================================================================

# Each rail is fed at six taps: three on its northmost TopMetal2 strap and
# three on its southmost, at a sixth, a half and five sixths of the die's
# width. They are the level's only supply pins, so the drop is analysed
# from the feeds the package will give.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set die        [$block getDieArea]
set tap_layer  [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {int(20.0 * $dbu)}]

# The pins' edges must lie on the manufacturing grid, as the die's width
# divides into sixths off it.
set grid       [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set tap_length [expr {$tap_length / (2 * $grid) * 2 * $grid}]

foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]

    # Outer straps
    set north {}
    set south {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tap_layer} continue
            if {$north eq "" || [$box yMax] > [$north yMax]} { set north $box }
            if {$south eq "" || [$box yMin] < [$south yMin]} { set south $box }
        }
    }
    if {$north eq "" || $south eq ""} {
        utl::error FLW 954 "$net_name has no TopMetal2 strap to tap"
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setIoType INOUT
    $bterm setSigType $type
    $bterm setSpecial

    foreach strap [list $north $south] {
        foreach share {1 3 5} {
            set x [expr {([$die xMin] + [$die xMax]) * $share / 6 / $grid * $grid}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tap_layer \
                [expr {$x - $tap_length / 2}] [$strap yMin] [expr {$x + $tap_length / 2}] [$strap yMax]
            $pin setPlacementStatus FIRM
        }
    }
}
