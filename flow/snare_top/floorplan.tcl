# ============================================================================
# floorplan.tcl
# Ports of the top after the outline
# ============================================================================

set here [file dirname [info script]]

source $here/geometry.tcl
source $here/pins.tcl
