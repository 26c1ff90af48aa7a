# ============================================================================
# spare_cells.tcl
# Spare groups along the strip and at the east ports
# ============================================================================

set here [file dirname [info script]]
source $here/geometry.tcl

# The grid's row runs along the strip's middle. One more group stands at
# the east ports, beyond the hit-buffer SRAMs, where the hit stream, the
# memory port and the output registers meet, and one at the north ports,
# among their repeaters at the top of the gap between the columns, 1.6 mm
# from the strip.
set ::env(SPARE_BOX)    [list $core_x_low $strip_low $core_x_high $strip_high]
set ::env(SPARE_POINTS) [list \
    [expr {$core_x_high - 20}] [expr {($strip_low + $strip_high) / 2.0}] \
    [expr {($gap_x_low + $gap_x_high) / 2.0}] [expr {$core_y_high - 8}]]
source $here/../common/spare_cells.tcl
