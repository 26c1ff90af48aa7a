# ============================================================================
# global_place.tcl
# Scan chains after global placement
# ============================================================================

set here [file dirname [info script]]

source $here/scan_stitch.tcl
