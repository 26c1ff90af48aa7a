# ============================================================================
# floorplan.tcl
# Pins and scan flops after the outline
# ============================================================================

set here [file dirname [info script]]

# Pins on the south edge
source $here/pins.tcl

# Scan flops
# The flops become scan flops here, before the grid and placement, so that
# the outline, the placement density and the timing all include them.
source $here/scan_swap.tcl
