# ============================================================================
# config.mk
# Flow settings of the top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
FLOW_TOP     := $(PROJECT_ROOT)/flow/snare_top

export DESIGN_NAME     = snare_top
export DESIGN_NICKNAME = snare_top

include $(FLOW_COMMON)/design.mk
SRAM_MACROS = $(TOP_MACROS)

include $(FLOW_COMMON)/platform.mk

# ---------------------------------------------------------------------------
# Channel partition
# ---------------------------------------------------------------------------
# The partition is placed four times as a hardened block, from the LEF,
# Liberty and GDS views that its own flow writes.
export CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/snare_channel/views
export CHANNEL_LEF      = $(CHANNEL_VIEWS)/snare_channel.lef
export CHANNEL_SLOW_LIB = $(CHANNEL_VIEWS)/snare_channel_slow.lib
export CHANNEL_FAST_LIB = $(CHANNEL_VIEWS)/snare_channel_fast.lib

# The top is never laid out without them.
ifneq ($(shell test -s $(CHANNEL_LEF) && test -s $(CHANNEL_SLOW_LIB) && test -s $(CHANNEL_FAST_LIB) && echo found),found)
$(error the partition's views are missing in $(CHANNEL_VIEWS): run its flow first)
endif
export ADDITIONAL_LEFS += $(CHANNEL_LEF)
export SLOW_LIB_FILES  += $(CHANNEL_SLOW_LIB)
export FAST_LIB_FILES  += $(CHANNEL_FAST_LIB)
export TYP_LIB_FILES   += $(CHANNEL_VIEWS)/snare_channel_typ.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Two partitions above and two below a horizontal strip, in um. The die is
# the four outlines, the strip, the three gaps between them and a margin
# for the supply taps on the north and south edges. The strip's logic sits
# at the die's middle, where the four partitions' control pins meet, so
# only the crossing streams, the memory port and the hit stream run the
# strip's whole length.
STRIP_HEIGHT  = 300
PARTITION_GAP = 44
DIE_MARGIN    = 30.24

CHANNEL_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(CHANNEL_LEF))
ifneq ($(words $(CHANNEL_SIZE)),2)
$(error no SIZE in $(CHANNEL_LEF))
endif
CHANNEL_WIDTH  = $(word 1,$(CHANNEL_SIZE))
CHANNEL_HEIGHT = $(word 2,$(CHANNEL_SIZE))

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

# Pitch of the mesh's TopMetal1 strap pairs, 6 um wide with centres 19 and
# 29 um into each pitch from the core's west edge, and the place of the
# east SRAM's east side within that pitch: the ends of the SRAMs' own
# straps then lie from 4.4 um west to 3.6 um east of it, midway in the
# 14.2 um gap between two pairs. At a pitch of 37.8 um the shift load's
# drop in the strip's east end reached 1.40% at 1.25 times the load,
# against 1.25%.
export TOP_STRAP_PITCH = 30.24
export TOP_SRAM_PHASE  = 9.3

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
# The strip's logic gathers at the die's middle, where the four
# partitions' control pins meet. At a density of 0.45 that cluster left
# global routing one track short beside the middle, at 0.35 none.
export PLACE_DENSITY = 0.35

# The top's four chains run from scan_in[8] to scan_in[11]. The reset
# synchronizers stay off them, as in the partition. Each chain ends on a
# fixed core-domain register that launches no crossing.
export SCAN_SKIP_INSTANCES   = u_core_reset.* u_ring_reset.*
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/global_place.tcl

# Spare cells for metal-only changes: 8 groups of nine gates and a
# flip-flop, placed ahead of the logic, 6 on a row along the strip's
# middle, one at the east ports and one at the north ports. The 80 spares
# are 1.3% of the top's synthesized cells.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TOP)/spare_cells.tcl
export SPARE_COLUMNS = 6
export SPARE_ROWS    = 1
export SCAN_CHAINS           = 4
export SCAN_FIRST_PORT       = 8
export SCAN_CHAIN_ENDS       = u_command.u_control.search_number[0] u_command.u_control.search_number[1] \
                               u_command.u_control.search_number[2] u_command.u_control.search_number[3]

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# The liberty fanout limit of 8 binds the tree's leaves too. Port budgets
# follow the tree, so timing is repaired in the hook, after the
# constraints are read again.
# The tree builder would balance the partitions' insertion delay with
# chains ahead of the clock muxes' functional inputs, which capture and
# shift bypass (0.7 ns apart in capture). The tree is built without it,
# and the hook balances the levels behind the muxes, for every mode. The
# skew is held to 0.08 ns, because the registers behind the west ports,
# at the tree's far end, otherwise came 0.17 ns after the mean arrival that
# their budgets count from, and took a hold cell each.
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.08 -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_TOP)/cts.tcl
export FLOW_SDC_FILE          = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.sdc
export SETUP_SLACK_MARGIN     = 0.3


# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# TopMetal2 carries only the supply mesh.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Global routes read the tree up to 0.9 ns later than the extracted wires,
# so hold repaired there mostly pads paths that the routed design meets.
# Setup and hold are repaired on the extracted routes instead, after
# detailed routing.
export SKIP_INCREMENTAL_REPAIR = 1
export FASTROUTE_TCL           = $(FLOW_TOP)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_TOP)/partition_antennas.tcl
export POST_DETAIL_ROUTE_TCL   = $(PROJECT_ROOT)/tools/route_repair.tcl

# RC corners of the repairs on the extracted routes. Sign-off times the
# slow corner with every capacitance 12% above the nominal extraction and
# the fast corner 12% below, and the repairs extract with rules scaled the
# same way (rc_corner.py). With the nominal rules the hit loop's data half
# into the merger read 0.32 ns better than at sign-off, because its weakly
# driven nets pass slow edges on.
export RC_MAX_RULES = $(WORK_HOME)/rc/max.rules
export RC_MIN_RULES = $(WORK_HOME)/rc/min.rules

# Setup margin of the repairs on the extracted routes, in ns. Flat timing
# has read the hit paths into the merger up to 0.3 ns worse than the top
# alone, where the partition's hit registers take their clock late in its
# tree.
export ROUTE_SETUP_MARGIN = 0.30

# One repair buffer drove 302 fF at sign-off's max RC corner against
# Liberty's 300 while the repairs read the nominal extraction, so every
# repair keeps 15% of the capacitance limit in hand.
export CAP_MARGIN = 15

# Hold is repaired last, in sessions of one corner each, as sign-off and
# flat timing read it. With both corners loaded, the driving cell of every
# input and the reference pin of the port budgets came from the slow
# corner, and with the platform's cut resistances the routed tree ran up
# to 0.05 ns faster, so hold at the registers behind the chip's inputs
# read up to 0.09 ns better than at sign-off. The margin covers the credit
# for common clock paths that flat timing takes differently at the hit
# buffer's SRAM inputs, 0.02 ns, and 0.02 ns more for the nets that the
# extraction prices quickly.
export HOLD_REPAIR_MARGIN = 0.04

# Decap cells break Metal1 spacing beside the rails, so only fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The partition's GDS is merged into the top's.
ifneq ($(shell test -s $(CHANNEL_VIEWS)/snare_channel.gds && echo found),found)
$(error the partition's GDS is missing or empty in $(CHANNEL_VIEWS))
endif
export ADDITIONAL_GDS += $(CHANNEL_VIEWS)/snare_channel.gds
