# ============================================================================
# config.mk
# Flow settings of the top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
FLOW_TOP     := $(PROJECT_ROOT)/flow/snare_top

export DESIGN_NAME     = snare_top
export DESIGN_NICKNAME = snare_top

SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist

include $(FLOW_COMMON)/platform.mk

# ---------------------------------------------------------------------------
# Channel partition
# ---------------------------------------------------------------------------
# The partition is placed four times as a hardened block. Until it has a
# placed layout, its abstract comes from its floorplan and gives the outline
# and pins alone.
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/snare_channel/views
export CHANNEL_LEF = $(CHANNEL_VIEWS)/snare_channel.lef

export ADDITIONAL_LEFS += $(CHANNEL_LEF)
ifneq ($(wildcard $(CHANNEL_VIEWS)/snare_channel_slow.lib),)
export SLOW_LIB_FILES += $(CHANNEL_VIEWS)/snare_channel_slow.lib
export FAST_LIB_FILES += $(CHANNEL_VIEWS)/snare_channel_fast.lib
export TYP_LIB_FILES  += $(CHANNEL_VIEWS)/snare_channel_typ.lib
endif

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Two partitions above and two below a horizontal strip, in um. The die is
# the four outlines, the strip, the three gaps between them and a margin
# for the supply taps on the north and south edges.
STRIP_HEIGHT  = 300
PARTITION_GAP = 40
DIE_MARGIN    = 30.24

CHANNEL_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(CHANNEL_LEF) 2>/dev/null)
CHANNEL_WIDTH  = $(or $(word 1,$(CHANNEL_SIZE)),1320)
CHANNEL_HEIGHT = $(or $(word 2,$(CHANNEL_SIZE)),1290)

DIE_WIDTH  := $(shell echo "2 * $(DIE_MARGIN) + 2 * $(CHANNEL_WIDTH) + $(PARTITION_GAP)" | bc)
DIE_HEIGHT := $(shell echo "2 * $(DIE_MARGIN) + 2 * $(CHANNEL_HEIGHT) + 2 * $(PARTITION_GAP) + $(STRIP_HEIGHT)" | bc)

export STRIP_HEIGHT PARTITION_GAP
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(DIE_MARGIN) $(DIE_MARGIN) \
                   $(shell echo "$(DIE_WIDTH) - $(DIE_MARGIN)" | bc) \
                   $(shell echo "$(DIE_HEIGHT) - $(DIE_MARGIN)" | bc)

export POST_FLOORPLAN_TCL  = $(FLOW_TOP)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macros.tcl
export PDN_TCL             = $(FLOW_TOP)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_TOP)/taps.tcl

# Keep-out around each SRAM, and the border kept free of cells around each
# partition so that the router reaches its pins, in um
export MACRO_PLACE_HALO = 8 8
export PARTITION_HALO   = 2

# West and east ports lie on the two horizontal signal layers, and the north
# ports on the two vertical ones below TopMetal1.
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export PIN_LAYERS_VERTICAL   = Metal2 Metal4

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# TopMetal2 carries only the supply mesh.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
