# ============================================================================
# eco_picture.tcl
# Picture of the change's spares and nets
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Nets of the change
# The changed nets are read from the stage's record and highlighted over
# the placed cells, with no other wire drawn.
set stream [open $::env(PICTURE_RECORD)]
set nets {}
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "net"} {
        lappend nets [lindex $line 1]
    }
}
close $stream

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
foreach net $nets {
    select -type Net -name $net -highlight 0
}
save_image -area $::env(PICTURE_AREA) -resolution 0.15 $::env(PICTURE_PNG)
