# ============================================================================
# extract_rc.tcl
# Routed DEF to SPEF at the max and min RC corners
# ============================================================================

foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

# Extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RC_RULES)

# Corners
# The nominal extraction is written first where it is asked for.
if {[info exists ::env(RC_SPEF_TYP)]} {
    write_spef $::env(RC_SPEF_TYP)
}

# Capacitance is scaled by the corners' factors and the wire resistance is
# left at the kit's value. The second scaling applies to the first.
set max_factor $::env(RC_MAX_FACTOR)
set min_factor [expr {$::env(RC_MIN_FACTOR) / $max_factor}]
adjust_rc -res_factor 1.0 -cc_factor $max_factor -gndc_factor $max_factor
write_spef $::env(RC_SPEF_MAX)
adjust_rc -res_factor 1.0 -cc_factor $min_factor -gndc_factor $min_factor
write_spef $::env(RC_SPEF_MIN)
