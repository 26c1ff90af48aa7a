# ============================================================================
# floorplan.tcl
# Ports and scan flops after the outline
# ============================================================================

set here [file dirname [info script]]

source $here/geometry.tcl
source $here/pins.tcl

# Scan flops
# The flops become scan flops before the grid and placement, so that the
# placement density and the timing include them.
source $here/scan_swap.tcl
