# ============================================================================
# config.mk
# Flow settings of the channel partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
FLOW_CHANNEL := $(PROJECT_ROOT)/flow/snare_channel

export DESIGN_NAME     = snare_channel
export DESIGN_NICKNAME = snare_channel

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

include $(FLOW_COMMON)/platform.mk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline and margin in um. The first synthesis with scan flops gave
# 588,200 um2 of cells and 401,200 um2 of SRAM. With 3% more cells from
# placement repair, 62% utilization needs 1.624 mm2, and the first outline
# of 1,320 x 1,290 um shrinks by 2.3% a side. The height is a whole number
# of rows inside the margins.
export PARTITION_WIDTH  = 1289.28
export PARTITION_HEIGHT = 1258.74
export CORE_MARGIN      = 7.56
export DIE_AREA  = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
                   $(shell echo "$(PARTITION_WIDTH) - $(CORE_MARGIN)" | bc) \
                   $(shell echo "$(PARTITION_HEIGHT) - $(CORE_MARGIN)" | bc)
export TARGET_UTILIZATION = 62

export POST_FLOORPLAN_TCL  = $(FLOW_CHANNEL)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_CHANNEL)/macros.tcl
export PDN_TCL             = $(FLOW_CHANNEL)/pdn.tcl

# Keep-out around each SRAM, in um
export MACRO_PLACE_HALO = 8 8
# Height of the register channel between the two SRAMs of a level, in um
export SRAM_CHANNEL_L0 = 64
export SRAM_CHANNEL_L1 = 48

# Pins lie on the south edge, on the first vertical layer above the cells'
# own pin layer, so that the strip's wires reach them straight.
export PIN_LAYER = Metal4

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY          = 0.68
export POST_GLOBAL_PLACE_TCL  = $(FLOW_CHANNEL)/scan_stitch.tcl
export SCAN_CHAINS            = 8

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
