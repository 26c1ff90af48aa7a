# ============================================================================
# platform.mk
# Platform settings shared by both levels
# ============================================================================

export PLATFORM = ihp-sg13g2

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The platform's tracks miss the cells' grid on Metal1 to Metal5.
export MAKE_TRACKS   = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl

# Repairs on extracted routes set the LEF's cut resistances first.
export CUT_RESISTANCE_TCL = $(FLOW_COMMON)/cut_resistance.tcl

# ---------------------------------------------------------------------------
# Synthesis netlist
# ---------------------------------------------------------------------------
# The netlist comes from the project's own synthesis step, so the flow
# starts at 1_synth and never runs its own synthesis.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
export SDC_FILE            = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.sdc

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS  = 1
export REMOVE_ABC_BUFFERS   = 1

