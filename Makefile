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
CHANNEL_CTS_KEY       := $(call content_key,$(addprefix flow/$(CHANNEL)/,sram_clock_detach.tcl sram_clock_attach.tcl clock_tree_repair.tcl) flow/common/report_clock_tree.tcl,$(CHANNEL_PLACE_KEY))
CHANNEL_GRT_KEY       := $(call content_key,flow/$(CHANNEL)/global_route_report.tcl flow/common/report_timing.tcl,$(CHANNEL_CTS_KEY))
CHANNEL_ROUTE_KEY     := $(call content_key,,$(CHANNEL_GRT_KEY))
CHANNEL_FINISH_KEY    := $(call content_key,flow/$(CHANNEL)/final_report.tcl,$(CHANNEL_ROUTE_KEY))
CHANNEL_VIEWS_KEY     := $(call content_key,flow/$(CHANNEL)/views.tcl,$(CHANNEL_FINISH_KEY))

CHANNEL_SYNTH_DONE     := $(CHANNEL_STAMPS)/synth.$(CHANNEL_SYNTH_KEY)
CHANNEL_FLOORPLAN_DONE := $(CHANNEL_STAMPS)/floorplan.$(CHANNEL_FLOORPLAN_KEY)
CHANNEL_PLACE_DONE     := $(CHANNEL_STAMPS)/place.$(CHANNEL_PLACE_KEY)
CHANNEL_CTS_DONE       := $(CHANNEL_STAMPS)/cts.$(CHANNEL_CTS_KEY)
CHANNEL_GRT_DONE       := $(CHANNEL_STAMPS)/grt.$(CHANNEL_GRT_KEY)
CHANNEL_ROUTE_DONE     := $(CHANNEL_STAMPS)/route.$(CHANNEL_ROUTE_KEY)
CHANNEL_FINISH_DONE    := $(CHANNEL_STAMPS)/finish.$(CHANNEL_FINISH_KEY)
CHANNEL_VIEWS_DONE     := $(CHANNEL_STAMPS)/views.$(CHANNEL_VIEWS_KEY)

.PHONY: snare_channel snare_channel-synth snare_channel-floorplan snare_channel-place \
        snare_channel-cts snare_channel-grt snare_channel-route snare_channel-finish \
        snare_channel-views snare_channel-check snare_channel-check-bad snare_channel-early
snare_channel: snare_channel-route snare_channel-check

snare_channel-synth: $(CHANNEL_SYNTH_DONE)
snare_channel-floorplan: $(CHANNEL_FLOORPLAN_DONE)
snare_channel-place: $(CHANNEL_PLACE_DONE)
snare_channel-cts: $(CHANNEL_CTS_DONE)
snare_channel-grt: $(CHANNEL_GRT_DONE)
snare_channel-route: $(CHANNEL_ROUTE_DONE)
snare_channel-finish: $(CHANNEL_FINISH_DONE)
snare_channel-views: $(CHANNEL_VIEWS_DONE)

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

# Clock tree, SRAM clock taps and timing repair
$(CHANNEL_CTS_DONE): | $(CHANNEL_PLACE_DONE)
	$(call run_flow,$(CHANNEL),do-cts)
	rm -f $(CHANNEL_STAMPS)/cts.* && touch $@

# Global routing, repair and antenna diodes
$(CHANNEL_GRT_DONE): | $(CHANNEL_CTS_DONE)
	$(call run_flow,$(CHANNEL),do-5_1_grt)
	rm -f $(CHANNEL_STAMPS)/grt.* && touch $@

# Detailed routing and filler cells
$(CHANNEL_ROUTE_DONE): | $(CHANNEL_GRT_DONE)
	$(call run_flow,$(CHANNEL),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	rm -f $(CHANNEL_STAMPS)/route.* && touch $@

# Extraction, final timing at both corners, GDS and a picture
$(CHANNEL_FINISH_DONE): | $(CHANNEL_ROUTE_DONE)
	$(call run_flow,$(CHANNEL),do-finish do-gds)
	$(call run_picture,$(CHANNEL_RESULTS)/6_final.def,$(CHANNEL_REPORTS)/6_final.png)
	rm -f $(CHANNEL_STAMPS)/finish.* && touch $@

# Hand-off views
# Each corner's timing view is written in a session of its own, from the
# constraints without their driving cells.
CHANNEL_VIEWS_STAGE ?= 6_final
$(CHANNEL_VIEWS_DONE): | $(CHANNEL_FINISH_DONE)
	mkdir -p $(CHANNEL_VIEWS)
	grep -hv '^set_driving_cell' $(CHANNEL_SDC) > $(CHANNEL_RESULTS)/views.sdc
	for corner in fast typ slow; do \
		CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) VIEWS_STAGE=$(CHANNEL_VIEWS_STAGE) \
		$(call run_flow,$(CHANNEL),run RUN_SCRIPT=$(abspath flow/$(CHANNEL)/views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner) \
		|| exit 1; \
	done
	cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEWS)/snare_channel.gds
	rm -f $(CHANNEL_STAMPS)/views.* && touch $@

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

TOP_RTL      := $(call json_files,designs/$(TOP).json,files)
TOP_SDC      := constraints/$(TOP)_func.sdc constraints/$(TOP)_ports.sdc
TOP_FLOW_SDC := constraints/$(TOP)_flow.sdc constraints/$(TOP)_ports.sdc
TOP_FLOW     := flow/common/platform.mk flow/common/tracks.tcl \
                flow/$(TOP)/config.mk flow/$(TOP)/fastroute.tcl

# The top takes the partition's outline, pins, timing and layout from its
# hand-off views.
CHANNEL_VIEWS    := $(CHANNEL_BUILD)/views
CHANNEL_ABSTRACT := $(CHANNEL_VIEWS)/snare_channel.lef
CHANNEL_TIMING   := $(wildcard $(CHANNEL_VIEWS)/snare_channel_*.lib)
CHANNEL_GDS      := $(wildcard $(CHANNEL_VIEWS)/snare_channel.gds)

TOP_SYNTH_KEY     := $(call content_key,$(TOP_RTL) $(TOP_SDC) designs/$(TOP).json tools/synth.tcl tools/tools.mk)
TOP_FLOORPLAN_KEY := $(call content_key,$(TOP_FLOW) $(TOP_FLOW_SDC) $(wildcard $(CHANNEL_ABSTRACT)) $(CHANNEL_TIMING) $(addprefix flow/$(TOP)/,floorplan.tcl geometry.tcl pins.tcl scan_swap.tcl macros.tcl regions.tcl pdn.tcl taps.tcl),$(TOP_SYNTH_KEY))
TOP_PLACE_KEY     := $(call content_key,$(addprefix flow/$(TOP)/,global_place.tcl port_buffers.tcl partition_buffers.tcl scan_stitch.tcl) flow/common/report_placed.tcl flow/common/picture.tcl,$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY       := $(call content_key,$(addprefix flow/$(TOP)/,cts.tcl level_balance.tcl clock_latency.tcl clock_report.tcl report_stage.tcl),$(TOP_PLACE_KEY))
TOP_GRT_KEY       := $(call content_key,flow/$(TOP)/partition_antennas.tcl,$(TOP_CTS_KEY))
TOP_ROUTE_KEY     := $(call content_key,tools/route_repair.tcl,$(TOP_GRT_KEY))
TOP_FINAL_KEY     := $(call content_key,$(CHANNEL_GDS),$(TOP_ROUTE_KEY))

TOP_SYNTH_DONE     := $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
TOP_FLOORPLAN_DONE := $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
TOP_PLACE_DONE     := $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
TOP_CTS_DONE       := $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
TOP_GRT_DONE       := $(TOP_STAMPS)/grt.$(TOP_GRT_KEY)
TOP_ROUTE_DONE     := $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
TOP_FINAL_DONE     := $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)

# The flow finds the partition's views through the environment.
TOP_FLOW_ENV := CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS))

.PHONY: snare_top snare_top-synth snare_top-floorplan snare_top-place snare_top-cts \
        snare_top-grt snare_top-route snare_top-final snare_top-early snare_top-slack
snare_top: snare_top-final

snare_top-synth: $(TOP_SYNTH_DONE)
snare_top-floorplan: $(TOP_FLOORPLAN_DONE)
snare_top-place: $(TOP_PLACE_DONE)
snare_top-cts: $(TOP_CTS_DONE)
snare_top-grt: $(TOP_GRT_DONE)
snare_top-route: $(TOP_ROUTE_DONE)
snare_top-final: $(TOP_FINAL_DONE)

# Partition views
# The top is placed and routed against the partition's hand-off views,
# which its own flow writes.
$(CHANNEL_ABSTRACT): | $(CHANNEL_VIEWS_DONE)
	test -f $@

# Synthesis, with the partitions as black boxes
$(TOP_SYNTH_DONE):
	mkdir -p $(TOP_STAMPS) $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	$(call run_synth_top,$(TOP_RTL),$(TOP_SDC),$(TOP_RESULTS)/1_2_yosys.v,$(TOP_REPORTS)) \
		2>&1 | tee $(TOP_LOGS)/1_1_synth.log
	rm -f $(TOP_STAMPS)/synth.* && touch $@

# Floorplan, partitions, SRAMs, ports and supply mesh
# The netlist is read into the database here, because the database holds
# the partition's outline and pins from its LEF. The layout is repaired
# against the merged constraints of the functional and shift modes.
$(TOP_FLOORPLAN_DONE): | $(CHANNEL_ABSTRACT) $(TOP_SYNTH_DONE)
	cat $(TOP_FLOW_SDC) > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-1_synth do-floorplan)
	rm -f $(TOP_STAMPS)/floorplan.* && touch $@

# Placement, then the placed DEF, its timing and a picture
$(TOP_PLACE_DONE): | $(TOP_FLOORPLAN_DONE)
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-place)
	$(TOP_FLOW_ENV) $(call run_layout_script,$(TOP),flow/common/report_placed.tcl)
	$(call run_top_picture,$(TOP_RESULTS)/3_place.def,$(TOP_REPORTS)/3_place.png,$(CHANNEL_ABSTRACT))
	rm -f $(TOP_STAMPS)/place.* && touch $@

# Clock tree, level balance and repair
$(TOP_CTS_DONE): | $(TOP_PLACE_DONE)
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-cts)
	$(TOP_FLOW_ENV) STAGE=4_cts $(call run_layout_script,$(TOP),flow/$(TOP)/report_stage.tcl)
	rm -f $(TOP_STAMPS)/cts.* && touch $@

# Global route, with its overflow and timing
$(TOP_GRT_DONE): | $(TOP_CTS_DONE)
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-5_1_grt)
	$(TOP_FLOW_ENV) STAGE=5_1_grt $(call run_layout_script,$(TOP),flow/$(TOP)/report_stage.tcl)
	rm -f $(TOP_STAMPS)/grt.* && touch $@

# Detailed route and fill
$(TOP_ROUTE_DONE): | $(TOP_GRT_DONE)
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(TOP_FLOW_ENV) STAGE=5_route $(call run_layout_script,$(TOP),flow/$(TOP)/report_stage.tcl)
	rm -f $(TOP_STAMPS)/route.* && touch $@

# Final database and DEF, and the GDS merged with the partition's
$(TOP_FINAL_DONE): | $(TOP_ROUTE_DONE)
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-finish do-gds)
	rm -f $(TOP_STAMPS)/final.* && touch $@

# Constraints before routing
snare_top-early: $(TOP_PLACE_DONE)
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/3_place.def \
		--out $(TOP_BUILD)/signoff_early

# Slack and electrical rules of the routed top
snare_top-slack: $(TOP_FINAL_DONE)
	signoff run signoff/$(TOP).toml --only slack,electrical --out $(TOP_BUILD)/signoff_slack

# ===========================================================================
# Test-mode checks
# ===========================================================================
TEST_WORK ?= $(BUILD)/tests

KIT_MODELS     := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
CHANNEL_MODELS := $(foreach m,$(CHANNEL_MACROS),tb/models/$(m).sv)
TOP_MODELS     := $(CHANNEL_MODELS) $(foreach m,$(TOP_MACROS),tb/models/$(m).sv)
CELL_MODELS    := $(addprefix tb/models/,sg13g2_dllrq_1.sv sg13g2_mux2_2.sv sg13g2_or2_2.sv sg13g2_slgcp_1.sv)

CHANNEL_NETLIST   ?= $(CHANNEL_RESULTS)/1_2_yosys.v
CHANNEL_PLACED    ?= $(CHANNEL_RESULTS)/3_place.def
TOP_PLACED        ?= $(TOP_RESULTS)/3_place.def
CHANNEL_MACRO_LEF := $(foreach m,$(CHANNEL_MACROS),$(SRAM_DIR)/lef/$(m).lef)
TOP_MACRO_LEF     := $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(CHANNEL_ABSTRACT)

.PHONY: test-modes test-modes-bad test-ctrl test-ctrl-bad reset-check reset-check-bad \
        scan-shift scan-shift-bad scan-shift-top

test-modes: test-ctrl reset-check scan-shift
test-modes-bad: test-ctrl-bad reset-check-bad scan-shift-bad

# Test control unit
TEST_CTRL_FILES := $(addprefix rtl/,snare_pkg.sv snare_sync.sv snare_clock_gate.sv snare_clock_mux.sv \
                     snare_clock_or.sv snare_test_ctrl.sv) \
                   $(addprefix tb/models/,sg13g2_slgcp_1.sv sg13g2_mux2_2.sv sg13g2_or2_2.sv) \
                   tests/test_ctrl/test_ctrl_tb.sv

test-ctrl:
	mkdir -p $(TEST_WORK)
	$(call run_sim,test_ctrl_tb,$(TEST_CTRL_FILES)) 2>&1 | tee $(TEST_WORK)/test_ctrl.log

# The bad case samples scan_en on every falling scan_clk edge.
test-ctrl-bad:
	mkdir -p $(TEST_WORK)/test_ctrl_bad
	patch -s -o $(TEST_WORK)/test_ctrl_bad/snare_test_ctrl.sv rtl/snare_test_ctrl.sv \
		tests/cases/test_ctrl_every_edge.patch
	! $(call run_sim,test_ctrl_tb,$(subst rtl/snare_test_ctrl.sv,$(TEST_WORK)/test_ctrl_bad/snare_test_ctrl.sv,$(TEST_CTRL_FILES))) \
		2>&1 | tee $(TEST_WORK)/test_ctrl_bad.log

# Reset of the top and of the partition, RTL and netlist
RESET_TOP_FILES     := $(TOP_RTL) $(TOP_MODELS) $(CELL_MODELS) tests/reset/reset_top_tb.sv
RESET_CHANNEL_FILES := $(CHANNEL_RTL) $(CHANNEL_MODELS) tb/models/sg13g2_slgcp_1.sv tests/reset/reset_channel_tb.sv
RESET_NETLIST_FILES  = $(KIT_MODELS) $(CHANNEL_MODELS) $(1) tests/reset/reset_channel_tb.sv

reset-check:
	mkdir -p $(TEST_WORK)
	$(call run_sim,reset_top_tb,$(RESET_TOP_FILES)) 2>&1 | tee $(TEST_WORK)/reset_top.log
	$(call run_sim,reset_channel_tb,$(RESET_CHANNEL_FILES)) 2>&1 | tee $(TEST_WORK)/reset_channel.log
	$(if $(wildcard $(CHANNEL_NETLIST)), \
		$(call run_gate_sim,reset_channel_tb,$(call RESET_NETLIST_FILES,$(CHANNEL_NETLIST))) \
		2>&1 | tee $(TEST_WORK)/reset_channel_netlist.log)

# The bad cases drop the reset of out_valid in the stream registers, and of
# the flop that drives fetch_req_valid in the netlist.
reset-check-bad:
	mkdir -p $(TEST_WORK)/reset_bad
	patch -s -o $(TEST_WORK)/reset_bad/snare_stream_relay.sv rtl/snare_stream_relay.sv \
		tests/cases/reset_out_valid.patch
	! $(call run_sim,reset_top_tb,$(subst rtl/snare_stream_relay.sv,$(TEST_WORK)/reset_bad/snare_stream_relay.sv,$(RESET_TOP_FILES))) \
		2>&1 | tee $(TEST_WORK)/reset_top_bad.log
	python3 tests/cases/reset_tie_netlist.py $(CHANNEL_NETLIST) $(TEST_WORK)/reset_bad/snare_channel.v fetch_req_valid
	! $(call run_gate_sim,reset_channel_tb,$(call RESET_NETLIST_FILES,$(TEST_WORK)/reset_bad/snare_channel.v)) \
		2>&1 | tee $(TEST_WORK)/reset_channel_bad.log

# Scan shift
# The chains are traced in the netlist for their lengths and then shifted
# in the simulator. Both steps run even when the first fails, so that a
# broken chain shows in both. Chains 0 to 7 of the top are then shifted
# through four copies of the partition, with the top's RTL between them.
SCAN_WORK      = $(TEST_WORK)/$(1)
SCAN_TOP_FILES := $(filter-out rtl/snare_channel.sv,$(TOP_RTL)) $(KIT_MODELS) $(TOP_MODELS)

scan_chains = \
	status=0; \
	python3 scripts/scan_chains.py $(1) --module snare_channel --chains 8 --lengths $(2)/lengths.f \
		| tee $(2)/chains.log || status=1; \
	$(call run_gate_sim,scan_shift_tb,$(KIT_MODELS) $(CHANNEL_MODELS) $(1) tests/scan/scan_shift_tb.sv,-f $(2)/lengths.f) \
		2>&1 | tee $(2)/shift.log || status=1; \
	$(call run_gate_sim,scan_shift_top_tb,$(SCAN_TOP_FILES) $(1) tests/scan/scan_shift_top_tb.sv,-f $(2)/lengths.f +chains=8 +copies=4) \
		2>&1 | tee $(2)/shift_top.log || status=1; \
	exit $$status

scan-shift:
	mkdir -p $(call SCAN_WORK,scan)
	$(call run_def_netlist,$(CHANNEL_PLACED),$(call SCAN_WORK,scan)/snare_channel.v,$(CHANNEL_MACRO_LEF)) \
		> $(call SCAN_WORK,scan)/netlist.log
	$(call scan_chains,$(call SCAN_WORK,scan)/snare_channel.v,$(call SCAN_WORK,scan))

# The bad case leaves one scan input of the placed netlist open, and the
# trace and both shifts must each fail on it.
SCAN_BAD = $(call SCAN_WORK,scan_bad)

scan-shift-bad: scan-shift
	mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_cut_link.py $(call SCAN_WORK,scan)/snare_channel.v $(SCAN_BAD)/snare_channel.v
	! python3 scripts/scan_chains.py $(SCAN_BAD)/snare_channel.v --module snare_channel --chains 8 \
		--lengths $(SCAN_BAD)/lengths.f | tee $(SCAN_BAD)/chains.log
	! $(call run_gate_sim,scan_shift_tb,$(KIT_MODELS) $(CHANNEL_MODELS) $(SCAN_BAD)/snare_channel.v \
		tests/scan/scan_shift_tb.sv,-f $(call SCAN_WORK,scan)/lengths.f) 2>&1 | tee $(SCAN_BAD)/shift.log
	! $(call run_gate_sim,scan_shift_top_tb,$(SCAN_TOP_FILES) $(SCAN_BAD)/snare_channel.v tests/scan/scan_shift_top_tb.sv, \
		-f $(call SCAN_WORK,scan)/lengths.f +chains=8 +copies=4) 2>&1 | tee $(SCAN_BAD)/shift_top.log

# All twelve chains of the placed top, through the partition's netlist
scan-shift-top: scan-shift
	test -f $(TOP_PLACED) || { echo "no placed top at $(TOP_PLACED)"; exit 1; }
	mkdir -p $(call SCAN_WORK,scan_top)
	$(call run_def_netlist,$(TOP_PLACED),$(call SCAN_WORK,scan_top)/snare_top.v,$(TOP_MACRO_LEF)) \
		> $(call SCAN_WORK,scan_top)/netlist.log
	python3 scripts/scan_chains.py $(call SCAN_WORK,scan_top)/snare_top.v --module snare_top --chains 12 \
		--partition snare_channel=$(call SCAN_WORK,scan)/lengths.f --lengths $(call SCAN_WORK,scan_top)/lengths.f \
		| tee $(call SCAN_WORK,scan_top)/chains.log
	$(call run_gate_sim,scan_shift_top_tb,$(KIT_MODELS) $(TOP_MODELS) $(call SCAN_WORK,scan)/snare_channel.v \
		$(call SCAN_WORK,scan_top)/snare_top.v tests/scan/scan_shift_top_tb.sv,-f $(call SCAN_WORK,scan_top)/lengths.f) \
		2>&1 | tee $(call SCAN_WORK,scan_top)/shift.log

# ===========================================================================
# Continuous integration
# ===========================================================================
CI_DIR  := $(BUILD)/ci
CI_JOBS ?= 4

CI_PARTS := bench \
            channel-flow channel-gate channel-equivalence channel-early channel-floorplan test-modes \
            top-flow top-gate top-equivalence top-early

.PHONY: ci $(addprefix ci-,$(CI_PARTS)) $(addprefix ci-run-,$(CI_PARTS))

# Every part runs in a make of its own, with its log and its exit status
# and seconds under $(CI_DIR). The parts of a level wait for its flow, and
# the top's flow waits for the partition's views. A part whose flow failed
# leaves no status and counts as failed.
ci:
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	date +%s > $(CI_DIR)/start
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(addprefix ci-,$(CI_PARTS)) || true
	@total=$$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )); passed=0; failed=0; \
	echo; echo "Continuous integration, $$total s"; \
	for part in $(CI_PARTS); do \
		if [ -f $(CI_DIR)/$$part.status ]; then read status seconds < $(CI_DIR)/$$part.status; \
		else status=none; seconds=0; fi; \
		if [ "$$status" = 0 ]; then verdict=PASS; passed=$$((passed + 1)); \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		[ "$$status" = none ] && note="not run" || note="$(CI_DIR)/$$part.log"; \
		printf "%-4s  %-20s %5d s  %s\n" $$verdict $$part $$seconds "$$note"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A part runs its own steps one at a time, because several stages of the
# flow go to one make call, which would otherwise run them side by side.
$(addprefix ci-,$(CI_PARTS)): ci-%:
	@start=$$(date +%s); \
	$(MAKE) -j1 --no-print-directory ci-run-$* > $(CI_DIR)/$*.log 2>&1; status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(CI_DIR)/$*.status; \
	echo "ci: $* exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-channel-gate ci-channel-equivalence ci-channel-early ci-channel-floorplan ci-test-modes ci-top-flow: ci-channel-flow
ci-top-gate ci-top-equivalence ci-top-early: ci-top-flow

# Testbench, mutants and coverage
# The verdict line must be there; SIGNOFF FAIL and ERROR exit non-zero.
ci-run-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/bench \
		| tee $(CI_DIR)/bench.verdict
	grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' $(CI_DIR)/bench.verdict

# Flows at full size
ci-run-channel-flow: snare_channel-views
ci-run-top-flow: snare_top

ci-run-channel-gate: snare_channel-gate
ci-run-top-gate: snare_top-gate
ci-run-channel-equivalence: snare_channel-equivalence
ci-run-top-equivalence: snare_top-equivalence
ci-run-channel-early: snare_channel-early
ci-run-top-early: snare_top-early
ci-run-channel-floorplan: snare_channel-check
ci-run-test-modes: test-modes

# ---------------------------------------------------------------------------
# Flow gate
# ---------------------------------------------------------------------------
# The routed stage of a level is loaded once with the flow's constraints
# and extraction, and each constraint set of the level is read alone. The
# gate then judges those facts, the router's DRC report and the pending
# rows. Every session runs, so that a missing report fails in the gate.
GATE_STAGE := 6_final

# Session $(3) of level $(1) in its build folder $(2), with more settings $(4)
gate_session = \
	$(4) CHECK_STAGE=$(GATE_STAGE) CHECK_REPORT=$(abspath $(2))/reports/ihp-sg13g2/$(1)/base/$(3).rpt \
	$(call run_flow,$(1),run RUN_SCRIPT=$(abspath scripts/flow_checks.tcl) RUN_LOG_NAME_STEM=$(3))

GATE_REPORTS = $(2)/reports/ihp-sg13g2/$(1)/base

# Sessions of level $(1) in build folder $(2) with constraint sets $(3),
# environment $(4), report stem $(5) and more settings $(6)
define gate_sessions
	rm -f $(GATE_REPORTS)/$(5)* $(2)/logs/ihp-sg13g2/$(1)/base/$(5)*
	-$(call gate_session,$(1),$(2),$(5),$(4) CHECK_SPEF=$(GATE_STAGE).spef CHECK_WIRING=$(LAYOUT_WIRING_CHECK) $(6))
	-$(foreach set,$(3),$(call gate_session,$(1),$(2),$(5)_$(set),$(4) CHECK_SDC="$(abspath constraints/$(1)_$(set).sdc constraints/$(1)_ports.sdc)");)
endef

# Verdict on those sessions, with the router's DRC report $(6)
gate_verdict = \
	python3 scripts/flow_gate.py --level $(1) --facts $(GATE_REPORTS)/$(5).rpt \
		--constraints $(foreach set,$(3),$(GATE_REPORTS)/$(5)_$(set).rpt) \
		--logs $(2)/logs/ihp-sg13g2/$(1)/base --drc $(6) --unmatched '$(LAYOUT_UNMATCHED)' \
		| tee $(GATE_REPORTS)/$(5).gate

.PHONY: snare_channel-gate snare_top-gate flow-gate-bad
snare_channel-gate: $(CHANNEL_FINISH_DONE)
	$(call gate_sessions,$(CHANNEL),$(CHANNEL_BUILD),func shift capture,,flow_checks)
	$(call gate_verdict,$(CHANNEL),$(CHANNEL_BUILD),func shift capture,,flow_checks,$(CHANNEL_REPORTS)/5_route_drc.rpt)

# The top's flow times the merged functional and shift constraints.
snare_top-gate: $(TOP_FINAL_DONE)
	$(call gate_sessions,$(TOP),$(TOP_BUILD),func shift capture flow,$(TOP_FLOW_ENV),flow_checks)
	$(call gate_verdict,$(TOP),$(TOP_BUILD),func shift capture flow,,flow_checks,$(TOP_REPORTS)/5_route_drc.rpt)

# The bad case damages the routed partition once for every check, so the
# gate must fail each of them.
GATE_CHECKS := unconstrained unmatched macros supply unrouted drc setup hold
GATE_BAD    := $(CHANNEL_REPORTS)/flow_checks_bad

flow-gate-bad: $(CHANNEL_FINISH_DONE)
	$(call gate_sessions,$(CHANNEL),$(CHANNEL_BUILD),func,,flow_checks_bad,CHECK_CASE=$(abspath tests/cases/flow_gate_bad.tcl))
	! $(call gate_verdict,$(CHANNEL),$(CHANNEL_BUILD),func,,flow_checks_bad,$(GATE_BAD).rpt.drc)
	for check in $(GATE_CHECKS); do \
		grep "^FAIL  *$$check " $(GATE_BAD).gate | grep -qv "cannot judge" \
			|| { echo "the bad case passed $$check"; exit 1; }; \
	done
	@echo "the flow gate failed every check on the bad case"

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The last netlist of each flow is compared with its RTL, with SRAMs and
# partitions compared at their pins. The scan outputs leave the reference
# and a copy of the netlist, and scan_en is held at 0, so that the chains
# stitched in layout drop out. At the top, the scan enable reaches the
# flops through the test controller, so test_mode is held at 0 as well, and
# the test modes are left to the test-mode checks.
EQ_DIR  = $(CI_DIR)/equivalence/$(1)
EQ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
json_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))

# Equivalence of level $(1) with RTL $(2), netlist $(3), macros $(4), black
# boxes $(5) and inputs held at 0 $(6)
define equivalence
	rm -rf $(call EQ_DIR,$(1)) && mkdir -p $(call EQ_DIR,$(1))/in
	$(call run_eq_reference,$(1),$(2),$(call EQ_LIBS,$(4)),$(5),scan_out,$(call EQ_DIR,$(1))/in/reference.v)
	python3 scripts/drop_ports.py $(3) $(call EQ_DIR,$(1))/in/netlist.v --module $(1) --port scan_out
	$(call write_eq_job,$(call EQ_DIR,$(1))/job.yaml,$(1),$(call EQ_LIBS,$(4)),$(call json_clocks,designs/$(1).json),$(6))
	$(call run_eq,"$$(realpath $(call EQ_DIR,$(1)))")
endef

.PHONY: snare_channel-equivalence snare_top-equivalence
snare_channel-equivalence: $(CHANNEL_FINISH_DONE)
	$(call equivalence,$(CHANNEL),$(CHANNEL_RTL),$(CHANNEL_RESULTS)/6_final.v,$(CHANNEL_MACROS),,scan_en)

snare_top-equivalence: $(TOP_FINAL_DONE)
	$(call equivalence,$(TOP),$(TOP_RTL),$(TOP_RESULTS)/6_final.v,$(TOP_MACROS),$(TOP_BLACKBOXES),scan_en test_mode)
