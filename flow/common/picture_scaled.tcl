# ============================================================================
# picture_scaled.tcl
# Picture of a DEF at a given scale
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Microns per pixel. The supply nets are left out, because the straps
# would hide the cells under them.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
