# ============================================================================
# design.mk
# Macros, black boxes and barred cells of both levels
# ============================================================================

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
CHANNEL_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_MACROS     := RM_IHPSG13_1P_256x32_c2_bm_bist

# The top is synthesized with the partition as a black box.
TOP_BLACKBOXES := snare_channel

# ---------------------------------------------------------------------------
# Cells barred from synthesis
# ---------------------------------------------------------------------------
# The platform's own list, less the test-enabled clock gate that the RTL
# instantiates, and every scan flop, because the flow swaps them in after
# the floorplan.
SYNTHESIS_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
