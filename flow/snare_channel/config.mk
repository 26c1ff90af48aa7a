# ============================================================================
# config.mk
# Flow settings of the channel partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
FLOW_CHANNEL := $(PROJECT_ROOT)/flow/snare_channel

export DESIGN_NAME     = snare_channel
export DESIGN_NICKNAME = snare_channel

include $(FLOW_COMMON)/design.mk
SRAM_MACROS = $(CHANNEL_MACROS)

include $(FLOW_COMMON)/platform.mk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline and margin in um. The routed partition holds 637,085 um2 of
# cells and 401,183 um2 of SRAM, so 62% utilization needs 1.675 mm2. The
# height is a whole number of rows inside the margins, and the width a
# whole number of sites.
export PARTITION_WIDTH  = 1312.08
export PARTITION_HEIGHT = 1277.64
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
# Height of the channel between the two SRAMs of a level, in um
export SRAM_CHANNEL_L0 = 64
export SRAM_CHANNEL_L1 = 56
# Shift of the SRAM column west of the partition's middle, in um
export SRAM_COLUMN_WEST = 120

# Pins lie on the south edge, on the first vertical layer above the cells'
# own pin layer, so that the strip's wires reach them straight.
export PIN_LAYER = Metal4

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Flops that stay plain and off the chains: the stages of the reset
# synchronizer, the partition's only synchronizer.
export SCAN_CHAINS         = 8
export SCAN_SKIP_INSTANCES = u_reset_sync.*

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The logic is spread at 0.62, just under the utilization, because at 0.68
# the fetch and hit logic at the east end left global routing a few
# tracks short beside the SRAM column.
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_CHANNEL)/global_place.tcl

# Spare cells for metal-only changes: 30 groups of 10 gates and
# flip-flops on a 6 by 5 grid over the core, placed ahead of the logic,
# 1.0% of the partition's synthesized cells.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/spare_cells.tcl
export SPARE_COLUMNS = 6
export SPARE_ROWS    = 5

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree's leaves too. Skew and sink
# slew are bounded, because the tree builder otherwise spends skew on data
# paths. The slew aim at the slow corner leaves the typical corner under
# 0.15 ns at the register pins.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.20 -max_slew 0.18 \
                  -repair_clock_nets

# The SRAM clock pins come off the tree before it is built, and are hung
# afterwards on a tap that reaches them ahead of the flops, for the 512x64
# read path and the SRAM input hold. Aim and limit of the advance in ns.
export PRE_CTS_TCL            = $(FLOW_CHANNEL)/sram_clock_detach.tcl
export SRAM_CLOCK_ADVANCE     = 0.35
export SRAM_CLOCK_ADVANCE_MAX = 0.45

# Repair follows in the hook, once the port budgets have been read again
# against the built tree. The hold margin covers the SRAM inputs. The setup
# margin holds for repair at the tree and at global routing, because the
# extracted layout read 0.24 ns worse than the global routes.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_CHANNEL)/clock_tree_repair.tcl
export CHANNEL_SDC_FILE       = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.30
export REPAIR_MAX_SLEW        = 0.60

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Tracks and layer adjustments are those of both levels (tracks.tcl and
# fastroute.tcl). The flow adds antenna diodes after global routing.
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_CHANNEL)/global_route_report.tcl

# Decap cells break Metal1 spacing, so the rows get plain fillers alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------
# Static drop is judged at sign-off, from the real supply taps.
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
export POST_FINAL_REPORT_TCL = $(FLOW_CHANNEL)/final_report.tcl
