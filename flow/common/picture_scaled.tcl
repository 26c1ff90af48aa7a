# ============================================================================
# picture_scaled.tcl
# Picture of a DEF at a given scale
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Microns per pixel
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
