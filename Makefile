# ============================================================================
# Makefile
# Snare-PDS build by level and stage
# ============================================================================

BUILD ?= build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# A stage is named by the content of its inputs and the key of the stage
# before it, so that it is redone when either changes, whatever the dates.
content_key = $(shell { cat $(1) /dev/null; echo "$(2)"; } | sha1sum | cut -c1-16)
json_files  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

.PHONY: all
all: snare_channel

# ===========================================================================
# Channel partition
# ===========================================================================
CHANNEL         := snare_channel
CHANNEL_BUILD   := $(BUILD)/$(CHANNEL)
CHANNEL_RESULTS := $(CHANNEL_BUILD)/results/ihp-sg13g2/$(CHANNEL)/base
CHANNEL_REPORTS := $(CHANNEL_BUILD)/reports/ihp-sg13g2/$(CHANNEL)/base
CHANNEL_LOGS    := $(CHANNEL_BUILD)/logs/ihp-sg13g2/$(CHANNEL)/base
CHANNEL_STAMPS  := $(CHANNEL_BUILD)/stamps

CHANNEL_RTL  := $(call json_files,designs/$(CHANNEL).json,files)
CHANNEL_SDC  := constraints/$(CHANNEL)_func.sdc constraints/$(CHANNEL)_ports.sdc
CHANNEL_FLOW := flow/common/platform.mk flow/common/tracks.tcl flow/common/fastroute.tcl \
                flow/$(CHANNEL)/config.mk

CHANNEL_SYNTH_KEY     := $(call content_key,$(CHANNEL_RTL) $(CHANNEL_SDC) designs/$(CHANNEL).json tools/synth.tcl tools/tools.mk)
CHANNEL_FLOORPLAN_KEY := $(call content_key,$(CHANNEL_FLOW) $(addprefix flow/$(CHANNEL)/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl),$(CHANNEL_SYNTH_KEY))
CHANNEL_PLACE_KEY     := $(call content_key,flow/$(CHANNEL)/scan_stitch.tcl flow/common/report_placed.tcl flow/common/picture.tcl,$(CHANNEL_FLOORPLAN_KEY))

CHANNEL_SYNTH_DONE     := $(CHANNEL_STAMPS)/synth.$(CHANNEL_SYNTH_KEY)
CHANNEL_FLOORPLAN_DONE := $(CHANNEL_STAMPS)/floorplan.$(CHANNEL_FLOORPLAN_KEY)
CHANNEL_PLACE_DONE     := $(CHANNEL_STAMPS)/place.$(CHANNEL_PLACE_KEY)

.PHONY: snare_channel snare_channel-synth snare_channel-floorplan snare_channel-place \
        snare_channel-check snare_channel-check-bad snare_channel-early
snare_channel: snare_channel-place snare_channel-check

snare_channel-synth: $(CHANNEL_SYNTH_DONE)
snare_channel-floorplan: $(CHANNEL_FLOORPLAN_DONE)
snare_channel-place: $(CHANNEL_PLACE_DONE)

# Synthesis
# The flow reads the netlist and one constraint file, the functional mode.
$(CHANNEL_SYNTH_DONE):
	mkdir -p $(CHANNEL_STAMPS) $(CHANNEL_RESULTS) $(CHANNEL_REPORTS) $(CHANNEL_LOGS)
	$(call run_synth,$(CHANNEL),$(CHANNEL_RTL),$(CHANNEL_SDC),$(CHANNEL_MACROS),$(CHANNEL_RESULTS)/1_2_yosys.v,$(CHANNEL_REPORTS)) \
		2>&1 | tee $(CHANNEL_LOGS)/1_1_synth.log
	cat $(CHANNEL_SDC) > $(CHANNEL_RESULTS)/1_2_yosys.sdc
	$(call run_flow,$(CHANNEL),do-1_synth)
	rm -f $(CHANNEL_STAMPS)/synth.* && touch $@

# Floorplan, macros, scan flops and power grid
$(CHANNEL_FLOORPLAN_DONE): | $(CHANNEL_SYNTH_DONE)
	$(call run_flow,$(CHANNEL),do-floorplan)
	rm -f $(CHANNEL_STAMPS)/floorplan.* && touch $@

# Placement, then the placed DEF, its timing and a picture
$(CHANNEL_PLACE_DONE): | $(CHANNEL_FLOORPLAN_DONE)
	$(call run_flow,$(CHANNEL),do-place)
	$(call run_layout_script,$(CHANNEL),flow/common/report_placed.tcl)
	$(call run_picture,$(CHANNEL_RESULTS)/3_place.def,$(CHANNEL_REPORTS)/3_place.png)
	rm -f $(CHANNEL_STAMPS)/place.* && touch $@

# Floorplan check on the placed design, and on a known bad one
snare_channel-check: $(CHANNEL_PLACE_DONE)
	CHECK_ODB=$(abspath $(CHANNEL_RESULTS)/3_place.odb) \
		$(call run_layout_script,$(CHANNEL),scripts/check_floorplan.tcl)

snare_channel-check-bad: $(CHANNEL_PLACE_DONE)
	! CHECK_ODB=$(abspath $(CHANNEL_RESULTS)/3_place.odb) CHECK_CASE=$(abspath tests/cases/check_floorplan_bad.tcl) \
		$(call run_layout_script,$(CHANNEL),scripts/check_floorplan.tcl)

# Constraints and taps before routing
snare_channel-early: $(CHANNEL_PLACE_DONE)
	signoff run signoff/$(CHANNEL).toml --early $(CHANNEL_RESULTS)/3_place.def \
		--out $(CHANNEL_BUILD)/signoff_early

# ===========================================================================
# Top level
# ===========================================================================
TOP         := snare_top
TOP_BUILD   := $(BUILD)/$(TOP)
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/$(TOP)/base
TOP_REPORTS := $(TOP_BUILD)/reports/ihp-sg13g2/$(TOP)/base
TOP_LOGS    := $(TOP_BUILD)/logs/ihp-sg13g2/$(TOP)/base
TOP_STAMPS  := $(TOP_BUILD)/stamps

TOP_RTL  := $(call json_files,designs/$(TOP).json,files)
TOP_SDC  := constraints/$(TOP)_func.sdc constraints/$(TOP)_ports.sdc
TOP_FLOW := flow/common/platform.mk flow/common/tracks.tcl flow/common/fastroute.tcl \
            flow/$(TOP)/config.mk

# The top is placed against the partition's abstract, written from the
# partition's placed database.
CHANNEL_VIEWS    := $(CHANNEL_BUILD)/views
CHANNEL_ABSTRACT := $(CHANNEL_VIEWS)/snare_channel.lef

TOP_SYNTH_KEY     := $(call content_key,$(TOP_RTL) $(TOP_SDC) designs/$(TOP).json tools/synth.tcl tools/tools.mk)
TOP_FLOORPLAN_KEY := $(call content_key,$(TOP_FLOW) $(wildcard $(CHANNEL_ABSTRACT)) $(addprefix flow/$(TOP)/,floorplan.tcl geometry.tcl pins.tcl macros.tcl pdn.tcl taps.tcl),$(TOP_SYNTH_KEY))
TOP_PLACE_KEY     := $(call content_key,flow/common/report_placed.tcl flow/common/picture.tcl,$(TOP_FLOORPLAN_KEY))

TOP_SYNTH_DONE     := $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
TOP_FLOORPLAN_DONE := $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
TOP_PLACE_DONE     := $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)

# The flow finds the partition's views through the environment.
TOP_FLOW_ENV := CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS))

.PHONY: snare_top snare_top-synth snare_top-floorplan snare_top-place snare_top-early \
        snare_channel-abstract
snare_top: snare_top-place

snare_top-synth: $(TOP_SYNTH_DONE)
snare_top-floorplan: $(TOP_FLOORPLAN_DONE)
snare_top-place: $(TOP_PLACE_DONE)
snare_channel-abstract: $(CHANNEL_ABSTRACT)

# Partition abstract
$(CHANNEL_ABSTRACT): $(CHANNEL_PLACE_DONE)
	CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) \
		$(call run_layout_script,$(CHANNEL),flow/$(TOP)/partition_abstract.tcl)

# Synthesis, with the partitions as black boxes
$(TOP_SYNTH_DONE):
	mkdir -p $(TOP_STAMPS) $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	$(call run_synth_top,$(TOP_RTL),$(TOP_SDC),$(TOP_RESULTS)/1_2_yosys.v,$(TOP_REPORTS)) \
		2>&1 | tee $(TOP_LOGS)/1_1_synth.log
	cat $(TOP_SDC) > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-1_synth)
	rm -f $(TOP_STAMPS)/synth.* && touch $@

# Floorplan, partitions, SRAMs, ports and supply mesh
$(TOP_FLOORPLAN_DONE): $(CHANNEL_ABSTRACT) | $(TOP_SYNTH_DONE)
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-floorplan)
	rm -f $(TOP_STAMPS)/floorplan.* && touch $@

# Placement, then the placed DEF, its timing and a picture
$(TOP_PLACE_DONE): | $(TOP_FLOORPLAN_DONE)
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-place)
	$(TOP_FLOW_ENV) $(call run_layout_script,$(TOP),flow/common/report_placed.tcl)
	$(call run_top_picture,$(TOP_RESULTS)/3_place.def,$(TOP_REPORTS)/3_place.png,$(CHANNEL_ABSTRACT))
	rm -f $(TOP_STAMPS)/place.* && touch $@

# Constraints before routing
snare_top-early: $(TOP_PLACE_DONE)
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/3_place.def \
		--out $(TOP_BUILD)/signoff_early
