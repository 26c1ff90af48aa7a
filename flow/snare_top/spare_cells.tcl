# ============================================================================
# spare_cells.tcl
# Spare groups along the strip and at the east ports
# ============================================================================

set here [file dirname [info script]]
source $here/geometry.tcl

# The grid's row runs along the strip's middle. One more group stands at
# the east ports, beyond the hit-buffer SRAMs, where the hit stream, the
# memory port and the output registers meet.
set ::env(SPARE_BOX)    [list $core_x_low $strip_low $core_x_high $strip_high]
set ::env(SPARE_POINTS) [list [expr {$core_x_high - 20}] [expr {($strip_low + $strip_high) / 2.0}]]
source $here/../common/spare_cells.tcl
