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

# Capacitance is scaled by 12% either way, as at the sign-off corners, and
# the wire resistance is left at the kit's value.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RC_SPEF_MAX)
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RC_SPEF_MIN)
