# ============================================================================
# global_place.tcl
# Scan chains and spare cells after global placement
# ============================================================================

set here [file dirname [info script]]

source $here/scan_stitch.tcl
source $here/../common/spare_cells.tcl
