# ============================================================================
# Makefile
# Snare-PDS build by level and stage
# ============================================================================

BUILD ?= build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/common/design.mk
include flow/common/rc_corners.mk
include tools/tools.mk
include tools/mutant_proofs.mk

# A stage is named by the content of its inputs and the key of the stage
# before it, so that it is redone when either changes, whatever the dates.
content_key = $(shell { cat $(1) /dev/null; echo "$(2)"; } | sha1sum | cut -c1-16)
json_files  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

.PHONY: all
all: snare_channel snare_channel-views snare_top snare_top-check handoff-views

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

CHANNEL_SYNTH_KEY     := $(call content_key,$(CHANNEL_RTL) $(CHANNEL_SDC) designs/$(CHANNEL).json flow/common/design.mk tools/synth.tcl tools/tools.mk)
CHANNEL_FLOORPLAN_KEY := $(call content_key,$(CHANNEL_FLOW) $(addprefix flow/$(CHANNEL)/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl),$(CHANNEL_SYNTH_KEY))
CHANNEL_PLACE_KEY     := $(call content_key,flow/$(CHANNEL)/global_place.tcl flow/$(CHANNEL)/scan_stitch.tcl flow/common/spare_cells.tcl flow/common/report_placed.tcl flow/common/picture.tcl,$(CHANNEL_FLOORPLAN_KEY))
CHANNEL_CTS_KEY       := $(call content_key,$(addprefix flow/$(CHANNEL)/,sram_clock_detach.tcl sram_clock_attach.tcl clock_tree_repair.tcl) flow/common/spare_flops.tcl flow/common/report_clock_tree.tcl,$(CHANNEL_PLACE_KEY))
CHANNEL_GRT_KEY       := $(call content_key,flow/$(CHANNEL)/global_route_report.tcl flow/common/report_timing.tcl,$(CHANNEL_CTS_KEY))
CHANNEL_ROUTE_KEY     := $(call content_key,,$(CHANNEL_GRT_KEY))
CHANNEL_FINISH_KEY    := $(call content_key,flow/$(CHANNEL)/final_report.tcl,$(CHANNEL_ROUTE_KEY))
CHANNEL_VIEWS_KEY     := $(call content_key,flow/$(CHANNEL)/views.tcl scripts/extract_rc.tcl flow/common/rc_corners.mk,$(CHANNEL_FINISH_KEY))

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
# constraints without their driving cells and without the test modes'
# case analysis, so that the views carry the scan and test arcs too. Each
# corner reads its own extraction: min RC for fast, max RC for slow.
CHANNEL_VIEWS_STAGE ?= 6_final
CHANNEL_VIEWS_RC    := $(CHANNEL_BUILD)/views_rc
$(CHANNEL_VIEWS_DONE): | $(CHANNEL_FINISH_DONE)
	mkdir -p $(CHANNEL_VIEWS) $(CHANNEL_VIEWS_RC)
	grep -hv '^set_driving_cell\|^set_case_analysis' $(CHANNEL_SDC) > $(CHANNEL_RESULTS)/views.sdc
	$(call check_extract,$(CHANNEL_VIEWS_RC)/max.spef,$(CHANNEL_RESULTS)/6_final.def,$(CHECK_CHANNEL_LEF))
	for corner in fast typ slow; do \
		case $$corner in fast) rc=min;; slow) rc=max;; *) rc=typ;; esac; \
		CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) VIEWS_STAGE=$(CHANNEL_VIEWS_STAGE) \
		VIEWS_SPEF=$(abspath $(CHANNEL_VIEWS_RC))/$$rc.spef \
		$(call run_flow,$(CHANNEL),run RUN_SCRIPT=$(abspath flow/$(CHANNEL)/views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner) \
		|| exit 1; \
	done
	test -s $(CHANNEL_RESULTS)/6_final.gds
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
TOP_CAPTURE_SDC  := constraints/$(TOP)_capture.sdc constraints/$(TOP)_ports.sdc
TOP_FLOW     := flow/common/platform.mk flow/common/tracks.tcl \
                flow/$(TOP)/config.mk flow/$(TOP)/fastroute.tcl

# The top takes the partition's outline, pins, timing and layout from its
# hand-off views. Its stages are keyed by the key of the partition's views
# stage, which follows the partition's inputs, because the views' own
# content is not known when make starts.
CHANNEL_VIEWS    := $(CHANNEL_BUILD)/views
CHANNEL_ABSTRACT := $(CHANNEL_VIEWS)/snare_channel.lef

TOP_SYNTH_KEY     := $(call content_key,$(TOP_RTL) $(TOP_SDC) designs/$(TOP).json flow/common/design.mk tools/synth.tcl tools/tools.mk)
TOP_FLOORPLAN_KEY := $(call content_key,$(TOP_FLOW) $(TOP_FLOW_SDC) $(addprefix flow/$(TOP)/,floorplan.tcl geometry.tcl pins.tcl scan_swap.tcl macros.tcl regions.tcl pdn.tcl taps.tcl),$(TOP_SYNTH_KEY) $(CHANNEL_VIEWS_KEY))
TOP_PLACE_KEY     := $(call content_key,$(addprefix flow/$(TOP)/,global_place.tcl spare_cells.tcl port_buffers.tcl partition_buffers.tcl scan_stitch.tcl cut_report.tcl) flow/common/spare_cells.tcl flow/common/report_placed.tcl flow/common/picture.tcl,$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY       := $(call content_key,$(addprefix flow/$(TOP)/,cts.tcl level_balance.tcl clock_latency.tcl clock_report.tcl report_stage.tcl) flow/common/spare_flops.tcl,$(TOP_PLACE_KEY))
TOP_GRT_KEY       := $(call content_key,flow/$(TOP)/partition_antennas.tcl,$(TOP_CTS_KEY))
TOP_ROUTE_KEY     := $(call content_key,tools/route_repair.tcl flow/common/cut_resistance.tcl flow/common/rc_corner.py flow/common/rc_corners.mk,$(TOP_GRT_KEY))
TOP_REPAIR_KEY    := $(call content_key,$(TOP_CAPTURE_SDC) tools/capture_repair.tcl tools/hold_repair.tcl,$(TOP_ROUTE_KEY))
TOP_FINAL_KEY     := $(call content_key,,$(TOP_REPAIR_KEY))

TOP_SYNTH_DONE     := $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
TOP_FLOORPLAN_DONE := $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
TOP_PLACE_DONE     := $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
TOP_CTS_DONE       := $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
TOP_GRT_DONE       := $(TOP_STAMPS)/grt.$(TOP_GRT_KEY)
TOP_ROUTE_DONE     := $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
TOP_REPAIR_DONE    := $(TOP_STAMPS)/repair.$(TOP_REPAIR_KEY)
TOP_FINAL_DONE     := $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)

# The flow finds the partition's views through the environment.
TOP_FLOW_ENV := CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS))

.PHONY: snare_top snare_top-synth snare_top-floorplan snare_top-place snare_top-cts \
        snare_top-grt snare_top-route snare_top-repair snare_top-final snare_top-early snare_top-slack
snare_top: snare_top-final

snare_top-synth: $(TOP_SYNTH_DONE)
snare_top-floorplan: $(TOP_FLOORPLAN_DONE)
snare_top-place: $(TOP_PLACE_DONE)
snare_top-cts: $(TOP_CTS_DONE)
snare_top-grt: $(TOP_GRT_DONE)
snare_top-route: $(TOP_ROUTE_DONE)
snare_top-repair: $(TOP_REPAIR_DONE)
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
$(TOP_FLOORPLAN_DONE): | $(CHANNEL_VIEWS_DONE) $(TOP_SYNTH_DONE)
	cat $(TOP_FLOW_SDC) > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-1_synth do-floorplan)
	rm -f $(TOP_STAMPS)/floorplan.* && touch $@

# Placement, then the placed DEF, its timing and a picture
$(TOP_PLACE_DONE): | $(TOP_FLOORPLAN_DONE)
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-place)
	$(TOP_FLOW_ENV) $(call run_layout_script,$(TOP),flow/common/report_placed.tcl)
	$(TOP_FLOW_ENV) $(call run_layout_script,$(TOP),flow/$(TOP)/cut_report.tcl)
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
# The repairs on the routes extract at sign-off's RC corners.
$(TOP_ROUTE_DONE): | $(TOP_GRT_DONE)
	mkdir -p $(TOP_BUILD)/rc
	python3 flow/common/rc_corner.py $(PLATFORM_DIR)/rcx_patterns.rules $(RC_MAX_FACTOR) $(TOP_BUILD)/rc/max.rules
	python3 flow/common/rc_corner.py $(PLATFORM_DIR)/rcx_patterns.rules $(RC_MIN_FACTOR) $(TOP_BUILD)/rc/min.rules
	$(TOP_FLOW_ENV) $(call run_flow,$(TOP),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(TOP_FLOW_ENV) STAGE=5_route $(call run_layout_script,$(TOP),flow/$(TOP)/report_stage.tcl)
	rm -f $(TOP_STAMPS)/route.* && touch $@

# Capture repair on the routed top
# The flow's own constraints hold the capture gate low, so setup of capture
# is repaired here on the extracted routes. Hold of every mode is then
# repaired one corner a session: at the fast corner against the capture
# constraints and the flow's merged functional and shift constraints, and
# at the slow corner against the merged ones, where the scan enable's tree
# meets the shift phases. Each step starts from the database of the step
# before and the last one writes 5_route.odb.
$(TOP_REPAIR_DONE): | $(TOP_ROUTE_DONE)
	cat $(TOP_CAPTURE_SDC) > $(TOP_RESULTS)/5_capture.sdc
	cat $(TOP_FLOW_SDC) > $(TOP_RESULTS)/5_hold.sdc
	$(TOP_FLOW_ENV) $(call run_layout_script,$(TOP),tools/capture_repair.tcl)
	$(TOP_FLOW_ENV) HOLD_INPUT=5_4_capture HOLD_SDC=5_capture.sdc HOLD_OUTPUT=5_5_hold_capture HOLD_RC=min \
		$(call run_flow,$(TOP),run RUN_SCRIPT=$(abspath tools/hold_repair.tcl) RUN_LOG_NAME_STEM=hold_capture CORNERS=fast)
	$(TOP_FLOW_ENV) HOLD_INPUT=5_5_hold_capture HOLD_SDC=5_hold.sdc HOLD_OUTPUT=5_6_hold_fast HOLD_RC=min \
		$(call run_flow,$(TOP),run RUN_SCRIPT=$(abspath tools/hold_repair.tcl) RUN_LOG_NAME_STEM=hold_flow_fast CORNERS=fast)
	$(TOP_FLOW_ENV) HOLD_INPUT=5_6_hold_fast HOLD_SDC=5_hold.sdc HOLD_OUTPUT=5_route HOLD_RC=max \
		$(call run_flow,$(TOP),run RUN_SCRIPT=$(abspath tools/hold_repair.tcl) RUN_LOG_NAME_STEM=hold_flow_slow CORNERS=slow)
	$(TOP_FLOW_ENV) STAGE=5_route $(call run_layout_script,$(TOP),flow/$(TOP)/report_stage.tcl)
	rm -f $(TOP_STAMPS)/repair.* && touch $@

# Final database and DEF, and the GDS merged with the partition's
$(TOP_FINAL_DONE): | $(TOP_REPAIR_DONE)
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
CHANNEL_ROUTED    ?= $(CHANNEL_RESULTS)/6_final.v
TOP_ROUTED        ?= $(TOP_RESULTS)/6_final.v
CHANNEL_MACRO_LEF := $(foreach m,$(CHANNEL_MACROS),$(SRAM_DIR)/lef/$(m).lef)
TOP_MACRO_LEF     := $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(CHANNEL_ABSTRACT)

.PHONY: test-modes test-modes-bad test-ctrl test-ctrl-bad walkers walkers-bad reset-check reset-check-bad \
        scan-shift scan-shift-bad scan-shift-top scan-shift-top-bad shift-capture shift-capture-bad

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
	patch -s -o - rtl/snare_test_ctrl.sv tests/cases/test_ctrl_every_edge.patch \
		> $(TEST_WORK)/test_ctrl_bad/snare_test_ctrl.sv
	! $(call run_sim,test_ctrl_tb,$(subst rtl/snare_test_ctrl.sv,$(TEST_WORK)/test_ctrl_bad/snare_test_ctrl.sv,$(TEST_CTRL_FILES))) \
		2>&1 | tee $(TEST_WORK)/test_ctrl_bad.log

# Walkers with a fifth walker
# The walkers take their number from the package, so they are compiled
# with a copy of it that sets WALKERS = 5.
WALKERS_WORK    := $(TEST_WORK)/walkers
WALKERS_RTL     := $(addprefix rtl/,snare_walker_flags.sv snare_qualify.sv snare_claim.sv snare_walker.sv)
walkers_package  = sed 's/WALKERS = 4;/WALKERS = 5;/' rtl/snare_pkg.sv > $(1)/snare_pkg.sv && grep -q 'WALKERS = 5;' $(1)/snare_pkg.sv
walkers_files    = $(1)/snare_pkg.sv $(WALKERS_RTL) $(2) tests/walkers/walkers_tb.sv

walkers:
	mkdir -p $(WALKERS_WORK)
	$(call walkers_package,$(WALKERS_WORK))
	$(call run_sim,walkers_tb,$(call walkers_files,$(WALKERS_WORK),rtl/snare_walkers.sv)) 2>&1 | tee $(WALKERS_WORK)/walkers.log

# The bad case grants slot 0 to walker 4 whenever it asks, so walkers 0 and
# 4 read and claim in one cycle when both ask.
walkers-bad:
	mkdir -p $(WALKERS_WORK)/bad
	$(call walkers_package,$(WALKERS_WORK)/bad)
	patch -s -o - rtl/snare_walkers.sv tests/cases/walkers_two_claims.patch > $(WALKERS_WORK)/bad/snare_walkers.sv
	! $(call run_sim,walkers_tb,$(call walkers_files,$(WALKERS_WORK)/bad,$(WALKERS_WORK)/bad/snare_walkers.sv)) \
		2>&1 | tee $(WALKERS_WORK)/walkers_bad.log
	grep -q 'read in one slot' $(WALKERS_WORK)/walkers_bad.log
	grep -q 'claim at once' $(WALKERS_WORK)/walkers_bad.log

# Testbench
# Every run of the design's bench in the simulator, at the core period that
# sign-off adds. A run passes on exit 0 with BENCH PASS as its last line.
BENCH_WORK    := $(TEST_WORK)/bench
BENCH_TB      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["bench"]["files"]))')
BENCH_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("designs/$(TOP).json"))["clocks"][0]["period_ns"])')
bench_files    = $(1) $(TOP_MODELS) $(CELL_MODELS) $(BENCH_TB)

# Runs $(3) of the bench on RTL files $(1), with logs in folder $(2)
bench_runs = \
	( mkdir -p $(2); failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		$(call run_sim,snare_tb,$(call bench_files,$(1)),$$run +period_ns=$(BENCH_PERIOD)) > $(2)/$$name.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -1 $(2)/$$name.log)" = "BENCH PASS" ]; then verdict=PASS; \
		else verdict=FAIL; failed=1; fi; \
		printf "%-4s  %-28s exit %s\n" $$verdict "$$name" $$status; \
	done < <($(3)); \
	exit $$failed )

bench_plusargs = python3 -c 'import json; print("\n".join(json.load(open("designs/$(TOP).json"))["bench"]["plusargs"]))'

.PHONY: bench command-order-bad

bench:
	@$(call bench_runs,$(TOP_RTL),$(BENCH_WORK),$(bench_plusargs))

# The bad case sends an arm in place of the abort to a searching channel,
# which the top's command-order assertion must report.
COMMAND_ORDER_BAD := $(BENCH_WORK)/command_order_bad

command-order-bad:
	mkdir -p $(COMMAND_ORDER_BAD)
	patch -s -o - rtl/snare_control.sv tests/cases/control_arm_in_search.patch > $(COMMAND_ORDER_BAD)/snare_control.sv
	! $(call bench_runs,$(subst rtl/snare_control.sv,$(COMMAND_ORDER_BAD)/snare_control.sv,$(TOP_RTL)),$(COMMAND_ORDER_BAD),echo '+test=abort_segment +seed=5')
	grep -m 4 -H 'g_command_check\[[0-3]\]\.command_order' $(COMMAND_ORDER_BAD)/test=abort_segment,seed=5.log

# Command guard of the partition
# The partition's own bench drives arms and releases into a running
# search, which the top's command order never sends, and compares the
# channel with a clean run. It must pass on the RTL and on the routed
# netlist, and fail on a copy of the control without the arm's guard (top
# survivor 17). A run passes on exit 0 with BENCH PASS as its last line. A
# run expected to fail must also report a difference at one of the guard's
# points, since a crash or a time-out exits non-zero too.
GUARD_WORK     := $(TEST_WORK)/command_guard
GUARD_TB       := tests/eco/command_guard_tb.sv
GUARD_MISMATCH := guard (.* differs from the clean run
GUARD_UNGUARDED := $(GUARD_WORK)/survivor_17/snare_channel_ctrl.sv

guard_rtl_files     = $(1) $(CHANNEL_MODELS) tb/models/sg13g2_slgcp_1.sv $(GUARD_TB)
guard_netlist_files = $(KIT_MODELS) $(CHANNEL_MODELS) $(1) $(GUARD_TB)
guard_unguarded_rtl = $(subst rtl/snare_channel_ctrl.sv,$(GUARD_UNGUARDED),$(CHANNEL_RTL))

guard_pass = \
	log=$(GUARD_WORK)/$(1).log; \
	$(2) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $$log; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
		echo "PASS  $(1): exit 0, BENCH PASS"; \
	else \
		echo "FAIL  $(1): exit $$status, see $$log"; exit 1; \
	fi

guard_fail = \
	log=$(GUARD_WORK)/$(1).log; \
	$(2) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $$log; \
	if [ $$status -ne 0 ] && grep -q '$(GUARD_MISMATCH)' $$log && ! grep -qx 'BENCH PASS' $$log; then \
		echo "PASS  $(1): fails as expected, exit $$status, $$(grep -c '$(GUARD_MISMATCH)' $$log) differences reported"; \
	else \
		echo "FAIL  $(1): exit $$status without a reported difference from the clean run, see $$log"; exit 1; \
	fi

.PHONY: command-guard command-guard-survivor-17 command-guard-bad

command-guard: $(CHANNEL_FINISH_DONE)
	mkdir -p $(GUARD_WORK)
	$(call guard_pass,rtl,$(call run_sim,command_guard_tb,$(call guard_rtl_files,$(CHANNEL_RTL))))
	test -f $(CHANNEL_ROUTED) || { echo "FAIL  routed: netlist $(CHANNEL_ROUTED) is missing"; exit 1; }
	$(call guard_pass,routed,$(call run_gate_sim,command_guard_tb,$(call guard_netlist_files,$(CHANNEL_ROUTED))))

$(GUARD_UNGUARDED): rtl/snare_channel_ctrl.sv tests/cases/arm_unguarded.patch
	mkdir -p $(dir $@)
	patch -s -o - rtl/snare_channel_ctrl.sv tests/cases/arm_unguarded.patch > $@

command-guard-survivor-17: $(GUARD_UNGUARDED)
	$(call guard_fail,survivor_17,$(call run_sim,command_guard_tb,$(call guard_rtl_files,$(guard_unguarded_rtl))))

# The bad cases give the pass verdict the unguarded copy and the failure
# verdict the RTL, and each verdict must reject its case.
command-guard-bad: $(GUARD_UNGUARDED)
	! ( $(call guard_pass,bad_unguarded,$(call run_sim,command_guard_tb,$(call guard_rtl_files,$(guard_unguarded_rtl)))) )
	! ( $(call guard_fail,bad_rtl,$(call run_sim,command_guard_tb,$(call guard_rtl_files,$(CHANNEL_RTL)))) )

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
	patch -s -o - rtl/snare_stream_relay.sv tests/cases/reset_out_valid.patch \
		> $(TEST_WORK)/reset_bad/snare_stream_relay.sv
	! $(call run_sim,reset_top_tb,$(subst rtl/snare_stream_relay.sv,$(TEST_WORK)/reset_bad/snare_stream_relay.sv,$(RESET_TOP_FILES))) \
		2>&1 | tee $(TEST_WORK)/reset_top_bad.log
	python3 tests/cases/reset_tie_netlist.py $(CHANNEL_NETLIST) $(TEST_WORK)/reset_bad/snare_channel.v fetch_req_valid
	! $(call run_gate_sim,reset_channel_tb,$(call RESET_NETLIST_FILES,$(TEST_WORK)/reset_bad/snare_channel.v)) \
		2>&1 | tee $(TEST_WORK)/reset_channel_bad.log

# Scan shift
# The chains are traced in the routed netlist for their lengths and then
# shifted in the simulator. Both steps run even when the first fails, so that a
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
	$(call scan_chains,$(CHANNEL_ROUTED),$(call SCAN_WORK,scan))

# The bad case leaves one scan input of the routed netlist open, and the
# trace and both shifts must each fail on it.
SCAN_BAD = $(call SCAN_WORK,scan_bad)

scan-shift-bad: scan-shift
	mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_cut_link.py $(CHANNEL_ROUTED) $(SCAN_BAD)/snare_channel.v
	! python3 scripts/scan_chains.py $(SCAN_BAD)/snare_channel.v --module snare_channel --chains 8 \
		--lengths $(SCAN_BAD)/lengths.f | tee $(SCAN_BAD)/chains.log
	! $(call run_gate_sim,scan_shift_tb,$(KIT_MODELS) $(CHANNEL_MODELS) $(SCAN_BAD)/snare_channel.v \
		tests/scan/scan_shift_tb.sv,-f $(call SCAN_WORK,scan)/lengths.f) 2>&1 | tee $(SCAN_BAD)/shift.log
	! $(call run_gate_sim,scan_shift_top_tb,$(SCAN_TOP_FILES) $(SCAN_BAD)/snare_channel.v tests/scan/scan_shift_top_tb.sv, \
		-f $(call SCAN_WORK,scan)/lengths.f +chains=8 +copies=4) 2>&1 | tee $(SCAN_BAD)/shift_top.log

# All twelve chains of the routed top, with four copies of the routed
# partition. The trace takes the partition's lengths from scan-shift.
SCAN_TOP     = $(call SCAN_WORK,scan_top)
SCAN_TOP_BAD = $(call SCAN_WORK,scan_top_bad)

scan_top_files = $(KIT_MODELS) $(TOP_MODELS) $(CHANNEL_ROUTED) $(1) tests/scan/scan_shift_top_tb.sv
scan_top_trace = \
	python3 scripts/scan_chains.py $(1) --module snare_top --chains 12 \
		--partition snare_channel=$(call SCAN_WORK,scan)/lengths.f --lengths $(2)/lengths.f

scan-shift-top: scan-shift
	test -f $(TOP_ROUTED) || { echo "no routed top at $(TOP_ROUTED)"; exit 1; }
	mkdir -p $(SCAN_TOP)
	status=0; \
	$(call scan_top_trace,$(TOP_ROUTED),$(SCAN_TOP)) | tee $(SCAN_TOP)/chains.log || status=1; \
	$(call run_gate_sim,scan_shift_top_tb,$(call scan_top_files,$(TOP_ROUTED)),-f $(SCAN_TOP)/lengths.f) \
		2>&1 | tee $(SCAN_TOP)/shift.log || status=1; \
	exit $$status

# The bad case leaves one scan input of the routed top open, on one of
# chains 8 to 11, and the trace and the shift must each fail on it.
scan-shift-top-bad: scan-shift-top
	mkdir -p $(SCAN_TOP_BAD)
	python3 tests/cases/scan_cut_link.py $(TOP_ROUTED) $(SCAN_TOP_BAD)/snare_top.v
	! $(call scan_top_trace,$(SCAN_TOP_BAD)/snare_top.v,$(SCAN_TOP_BAD)) | tee $(SCAN_TOP_BAD)/chains.log
	grep -q 'chain cut' $(SCAN_TOP_BAD)/chains.log
	! $(call run_gate_sim,scan_shift_top_tb,$(call scan_top_files,$(SCAN_TOP_BAD)/snare_top.v),-f $(SCAN_TOP)/lengths.f) \
		2>&1 | tee $(SCAN_TOP_BAD)/shift.log

# Shift to capture
# The clock roots and the scan-enable nets are found in the routed top by
# name and by driver, and the top then runs through 25 shift and capture
# windows with the routed partitions in place.
CAPTURE     = $(TEST_WORK)/capture
CAPTURE_BAD = $(TEST_WORK)/capture_bad

capture_probes = python3 scripts/clock_probes.py $(1) --output $(2)/shift_capture_probes.svh | tee $(2)/probes.log
capture_files  = $(KIT_MODELS) $(TOP_MODELS) $(CHANNEL_ROUTED) $(1) tests/test_ctrl/shift_capture_tb.sv

shift-capture:
	test -f $(TOP_ROUTED) || { echo "no routed top at $(TOP_ROUTED)"; exit 1; }
	mkdir -p $(CAPTURE)
	$(call capture_probes,$(TOP_ROUTED),$(CAPTURE))
	$(call run_gate_sim,shift_capture_tb,$(call capture_files,$(TOP_ROUTED)),+incdir+$(CAPTURE)) \
		2>&1 | tee $(CAPTURE)/shift_capture.log

# The bad cases hold the capture gate open, and then the gate of phase 2,
# each in a copy of the routed top.
shift-capture-bad:
	mkdir -p $(CAPTURE_BAD)
	$(call capture_probes,$(TOP_ROUTED),$(CAPTURE_BAD))
	python3 tests/cases/clock_gate_tie.py $(TOP_ROUTED) $(CAPTURE_BAD)/snare_top.v u_capture_gate
	! $(call run_gate_sim,shift_capture_tb,$(call capture_files,$(CAPTURE_BAD)/snare_top.v),+incdir+$(CAPTURE_BAD)) \
		2>&1 | tee $(CAPTURE_BAD)/capture_gate.log
	grep -q 'core edges in capture' $(CAPTURE_BAD)/capture_gate.log
	python3 tests/cases/clock_gate_tie.py $(TOP_ROUTED) $(CAPTURE_BAD)/snare_top.v 'g_phase_gate[2]'
	! $(call run_gate_sim,shift_capture_tb,$(call capture_files,$(CAPTURE_BAD)/snare_top.v),+incdir+$(CAPTURE_BAD)) \
		2>&1 | tee $(CAPTURE_BAD)/phase_gate.log
	grep -q 'root g_root\[2\]: phase edge .* with the scan enable low' $(CAPTURE_BAD)/phase_gate.log

# ===========================================================================
# Continuous integration
# ===========================================================================
CI_DIR  := $(BUILD)/ci
CI_JOBS ?= 4

CI_PARTS := bench \
            channel-flow channel-gate channel-equivalence channel-early channel-floorplan test-modes \
            top-flow top-gate top-equivalence top-early top-floorplan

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
ci-top-gate ci-top-equivalence ci-top-early ci-top-floorplan: ci-top-flow

# Testbench, mutants and coverage
# The verdict line must be there; SIGNOFF FAIL and ERROR exit non-zero.
ci-run-bench: walkers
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
ci-run-top-floorplan: snare_top-check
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

# ===========================================================================
# Checks of the routed levels
# ===========================================================================
# Flat timing and core clock skew across the levels, utilization and hold
# cells, and the static drop under the shift load. Each check prints PASS or
# FAIL lines against its limits and fails when an input is missing.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_JOBS ?= 4

CHECK_TECH_LEF    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CHECK_CHANNEL_LEF := $(CHECK_TECH_LEF) $(CHANNEL_MACRO_LEF)
CHECK_TOP_LEF     := $(CHECK_TECH_LEF) $(TOP_MACRO_LEF)
CHECK_MACROS      := $(CHANNEL_MACROS) $(TOP_MACROS)

.PHONY: checks checks-bad flat-timing flat-timing-bad area-shares area-shares-bad \
        shift-ir shift-ir-bad spare-cells spare-cells-bad

checks: flat-timing area-shares shift-ir spare-cells sram-outputs
checks-bad: flat-timing-bad area-shares-bad shift-ir-bad spare-cells-bad sram-outputs-bad

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Both levels are extracted from their final DEF at the max, min and
# nominal RC corners, by OpenROAD.
check_extract = \
	mkdir -p $(dir $(1)) && \
	RC_LEFS="$(3)" RC_DEF=$(2) RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	RC_MAX_FACTOR=$(RC_MAX_FACTOR) RC_MIN_FACTOR=$(RC_MIN_FACTOR) \
	RC_SPEF_MAX=$(dir $(1))max.spef RC_SPEF_MIN=$(dir $(1))min.spef RC_SPEF_TYP=$(dir $(1))typ.spef \
	openroad -no_init -no_splash -threads 1 -exit scripts/extract_rc.tcl > $(dir $(1))extract.log 2>&1

$(CHECKS_DIR)/$(CHANNEL)/max.spef $(CHECKS_DIR)/$(CHANNEL)/min.spef &: $(CHANNEL_RESULTS)/6_final.def scripts/extract_rc.tcl flow/common/rc_corners.mk
	$(call check_extract,$@,$<,$(CHECK_CHANNEL_LEF))

$(CHECKS_DIR)/$(TOP)/max.spef $(CHECKS_DIR)/$(TOP)/min.spef &: $(TOP_RESULTS)/6_final.def scripts/extract_rc.tcl flow/common/rc_corners.mk
	$(call check_extract,$@,$<,$(CHECK_TOP_LEF))

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# Each mode and corner is a session of its own in OpenSTA, on the top's
# final netlist with the partition's linked under every copy.
FLAT_DIR      := $(CHECKS_DIR)/flat
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast capture_slow capture_fast
FLAT_SPEFS    := $(foreach level,$(CHANNEL) $(TOP),$(foreach rc,max min,$(CHECKS_DIR)/$(level)/$(rc).spef))

flat_rc        = $(if $(filter slow,$(1)),max,min)
flat_cell_libs = $(if $(filter slow,$(1)),$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib,$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib)
flat_sram_libs = $(foreach m,$(CHECK_MACROS),$(SRAM_DIR)/lib/$(m)_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C).lib)

# Session of mode $(1) at corner $(2), with more settings $(3)
flat_session = \
	$(3) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_LIBS="$(call flat_cell_libs,$(2)) $(call flat_sram_libs,$(2))" \
	FLAT_SDC="constraints/$(TOP)_$(1).sdc constraints/$(TOP)_ports.sdc" \
	FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_CHANNEL_NETLIST=$(CHANNEL_RESULTS)/6_final.v \
	FLAT_TOP_SPEF=$(CHECKS_DIR)/$(TOP)/$(call flat_rc,$(2)).spef \
	FLAT_CHANNEL_SPEF=$(CHECKS_DIR)/$(CHANNEL)/$(call flat_rc,$(2)).spef \
	sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

# Every session runs, and the verdict needs each one's closing line.
flat-timing: $(FLAT_SPEFS)
	mkdir -p $(FLAT_DIR)
	-$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	@failed=0; for session in $(FLAT_SESSIONS); do \
		grep -h '^\(PASS\|FAIL\|INFO\)' $(FLAT_DIR)/$$session.log 2>/dev/null | grep -v ' sink '; \
		grep -q '^flat/.*: 0 failed$$' $(FLAT_DIR)/$$session.log 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	echo "flat timing: $$failed of $(words $(FLAT_SESSIONS)) sessions failed"; \
	[ $$failed -eq 0 ]

flat-session-%:
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) > $(FLAT_DIR)/$*.log 2>&1

# The bad case delays channel 0's clock root by about 2 ns, which the hold,
# skew, level balance and west-input checks must each fail.
flat-timing-bad: $(FLAT_SPEFS)
	mkdir -p $(FLAT_DIR)
	! $(call flat_session,func,fast,FLAT_CASE=$(abspath tests/cases/flat_timing_bad.tcl)) > $(FLAT_DIR)/func_fast_bad.log 2>&1
	for check in 'hold ' 'core_clk skew' 'core_clk level means' 'west inputs'; do \
		grep "^FAIL  flat/func/fast $$check" $(FLAT_DIR)/func_fast_bad.log \
			|| { echo "the bad case passed $$check"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Utilization and hold cells
# ---------------------------------------------------------------------------
# The routed partition is held within one point of the target either way.
CHANNEL_UTILIZATION := 62
AREA_BAND           := --utilization $(CHANNEL_UTILIZATION) --below 1 --above 1

area-shares:
	python3 scripts/area_shares.py --level $(CHANNEL) --def $(CHANNEL_RESULTS)/6_final.def \
		--lef $(CHECK_CHANNEL_LEF) $(AREA_BAND) --hold-limit 2; channel=$$?; \
	python3 scripts/area_shares.py --level $(TOP) --def $(TOP_RESULTS)/6_final.def \
		--lef $(CHECK_TOP_LEF) --hold-limit 2; top=$$?; \
	[ $$channel -eq 0 ] && [ $$top -eq 0 ]

area-shares-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/area_shares.py --level $(CHANNEL) --def tests/cases/area_shares_bad.def \
		--lef $(CHECK_CHANNEL_LEF) $(AREA_BAND) --hold-limit 2 | tee $(CHECKS_DIR)/area_shares_bad.log
	grep -q '^FAIL  .* utilization' $(CHECKS_DIR)/area_shares_bad.log
	grep -q '^FAIL  .* hold cells' $(CHECKS_DIR)/area_shares_bad.log

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The reach of each spare kind is the wire length at which its worst arc
# leaves 0.6 ns of slew at the heaviest input pin that the routed netlists
# of both levels use, at the slow corner. spare-reach derives it from the
# library and fails when an aim below lies beyond it.
SPARE_LIBERTY    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_LAYERS     := Metal2 Metal3
SPARE_NETLISTS   := $(CHANNEL_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v
SPARE_INPUT_SLEW := 0.17
SPARE_SLEW       := 0.60
SPARE_KINDS      := inverter=sg13g2_inv_1/Y buffer=sg13g2_buf_1/X driver=sg13g2_buf_4/X \
                    nand=sg13g2_nand2_1/Y nor=sg13g2_nor2_1/Y aoi=sg13g2_a21oi_1/Y \
                    oai=sg13g2_o21ai_1/Y mux=sg13g2_mux2_1/X flop=sg13g2_dfrbp_1/Q

# Aims in um. A kind set to another kind serves a far cell through that
# kind's spare in its own group and is held to its aim.
SPARE_AIMS_CHANNEL := inverter=250 buffer=250 driver=850 nand=driver nor=driver aoi=driver \
                      oai=driver mux=240 flop=250
SPARE_AIMS_TOP     := inverter=driver buffer=driver driver=850 nand=driver nor=driver aoi=driver \
                      oai=driver mux=driver flop=driver

# Library, kinds, the partition's aims and netlists other than the routed ones
spare_reach = \
	python3 scripts/spare_reach.py --liberty $(1) --rc $(PLATFORM_DIR)/setRC.tcl --layers $(SPARE_LAYERS) \
		--cap-factor $(RC_MAX_FACTOR) --netlists $(or $(4),$(SPARE_NETLISTS)) --input-slew $(SPARE_INPUT_SLEW) \
		--slew $(SPARE_SLEW) --spares $(2) --aims $(CHANNEL) $(3) --aims $(TOP) $(SPARE_AIMS_TOP)

.PHONY: spare-reach spare-reach-bad
spare-reach:
	mkdir -p $(CHECKS_DIR)
	$(call spare_reach,$(SPARE_LIBERTY),$(SPARE_KINDS),$(SPARE_AIMS_CHANNEL)) | tee $(CHECKS_DIR)/spare_reach.log

spare-reach-bad:
	mkdir -p $(CHECKS_DIR)/spare_reach_bad
	! $(call spare_reach,$(CHECKS_DIR)/spare_reach_bad/missing.lib,$(SPARE_KINDS),$(SPARE_AIMS_CHANNEL)) \
		| tee $(CHECKS_DIR)/spare_reach_bad/library.log
	grep -q '^FAIL  spare-reach: cannot read .*missing.lib' $(CHECKS_DIR)/spare_reach_bad/library.log
	! $(call spare_reach,$(SPARE_LIBERTY),$(SPARE_KINDS) nor=sg13g2_nor2_7/Y,$(SPARE_AIMS_CHANNEL)) \
		| tee $(CHECKS_DIR)/spare_reach_bad/cell.log
	grep -q '^FAIL  spare-reach: cell sg13g2_nor2_7 not found' $(CHECKS_DIR)/spare_reach_bad/cell.log
	! $(call spare_reach,$(SPARE_LIBERTY),$(SPARE_KINDS),$(SPARE_AIMS_CHANNEL) nor=300) \
		| tee $(CHECKS_DIR)/spare_reach_bad/aim.log
	grep -q '^FAIL  spare-reach: $(CHANNEL): aim for nor of 300 um beyond its reach' $(CHECKS_DIR)/spare_reach_bad/aim.log
	! $(call spare_reach,$(SPARE_LIBERTY),$(SPARE_KINDS),$(SPARE_AIMS_CHANNEL),$(CHECKS_DIR)/spare_reach_bad/missing.v) \
		| tee $(CHECKS_DIR)/spare_reach_bad/netlist.log
	grep -q '^FAIL  spare-reach: cannot read .*missing.v' $(CHECKS_DIR)/spare_reach_bad/netlist.log

# Every spare cell must stand in the routed DEF with the master, place and
# tie pins that the placement script recorded. The check reports, for each
# kind, the worst distance from a logic cell to the nearest usable spare
# against the kind's aim, and the distance of each spare flip-flop to the
# clock tree's leaf buffers. Spares that a change uses (the fifth argument)
# must have every recorded tie pin moved to a net that is no tie net, and
# are left out of the distances.
spare_check = \
	mkdir -p $(CHECKS_DIR)/$(1) && \
	python3 scripts/spare_cells.py --label $(1) --def $(2) --record $(3) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --aims $(4) $(if $(strip $(5)),--used $(5)) \
		$(if $(strip $(6)),--held-low $(6)) $(if $(strip $(7)),--retied $(7)) \
		--report $(CHECKS_DIR)/$(1)/spare_cells.rpt

# A change of the partition: label, DEF, record, the spares it uses, the
# inputs of those that it keeps low and the free spares that it retied
spare_check_used = $(call spare_check,$(1),$(2),$(3),$(SPARE_AIMS_CHANNEL),$(4),$(5),$(6))

spare-cells: spare-reach
	$(call spare_check,$(CHANNEL),$(CHANNEL_RESULTS)/6_final.def,$(CHANNEL_RESULTS)/spare_cells.txt,$(SPARE_AIMS_CHANNEL)); channel=$$?; \
	$(call spare_check,$(TOP),$(TOP_RESULTS)/6_final.def,$(TOP_RESULTS)/spare_cells.txt,$(SPARE_AIMS_TOP)); top=$$?; \
	[ $$channel -eq 0 ] && [ $$top -eq 0 ]

# The second case names the drivers and NAND gates of every group but the
# first as used while they are still tied.
SPARE_BAD_USED := $(foreach group,$(shell seq 1 29),spare_$(group)_driver spare_$(group)_nand)

# The third case takes the MUX2 of group 3 off its ties and holds the MUX2
# and the flip-flop to 200 um. The MUX2 may then serve through the drive-4
# buffers, but the flip-flop, of which the change took no spare, may not.
SPARE_TAKEN_AIMS := $(filter-out mux=% flop=%,$(SPARE_AIMS_CHANNEL)) mux=200 flop=200

spare-cells-bad: spare-reach-bad
	mkdir -p $(CHECKS_DIR)/spare_cells_bad
	python3 tests/cases/spare_cells_bad.py $(CHANNEL_RESULTS)/6_final.def $(CHECKS_DIR)/spare_cells_bad/6_final.def
	! ( $(call spare_check,spare_cells_bad,$(CHECKS_DIR)/spare_cells_bad/6_final.def,$(CHANNEL_RESULTS)/spare_cells.txt,$(SPARE_AIMS_CHANNEL)) ) \
		| tee $(CHECKS_DIR)/spare_cells_bad/check.log
	grep -q '^FAIL  .*spare_0_nand at FIXED' $(CHECKS_DIR)/spare_cells_bad/check.log
	grep -q '^FAIL  .*spare_1_inverter_0 is sg13g2_inv_2' $(CHECKS_DIR)/spare_cells_bad/check.log
	grep -q '^FAIL  .*spare_2_nor/A on None' $(CHECKS_DIR)/spare_cells_bad/check.log
	! ( $(call spare_check_used,spare_cells_used_bad,$(CHANNEL_RESULTS)/6_final.def,$(CHANNEL_RESULTS)/spare_cells.txt,$(SPARE_BAD_USED)) ) \
		| tee $(CHECKS_DIR)/spare_cells_bad/used.log
	grep -q '^FAIL  .*spare_[0-9]*_nand/A used but still on spare_[0-9]*_low_0' $(CHECKS_DIR)/spare_cells_bad/used.log
	grep -q '^FAIL  .*: nand through the driver: .* cells beyond the aim of 850 um' $(CHECKS_DIR)/spare_cells_bad/used.log
	grep -q '^FAIL  .*: nor through the driver: .* cells beyond the aim of 850 um' $(CHECKS_DIR)/spare_cells_bad/used.log
	python3 tests/cases/spare_cells_taken.py $(CHANNEL_RESULTS)/6_final.def $(CHECKS_DIR)/spare_cells_bad/taken.def
	! ( $(call spare_check,spare_cells_taken_bad,$(CHECKS_DIR)/spare_cells_bad/taken.def,$(CHANNEL_RESULTS)/spare_cells.txt,$(SPARE_TAKEN_AIMS),spare_3_mux) ) \
		| tee $(CHECKS_DIR)/spare_cells_bad/taken.log
	grep -q '^INFO  .*: mux: .* beyond its own aim of 200 um after the change' $(CHECKS_DIR)/spare_cells_bad/taken.log
	grep -q '^FAIL  .*: flop: .* cells beyond the aim of 200 um' $(CHECKS_DIR)/spare_cells_bad/taken.log
	! grep -q '^FAIL  .*: mux' $(CHECKS_DIR)/spare_cells_bad/taken.log

# ---------------------------------------------------------------------------
# SRAM data outputs
# ---------------------------------------------------------------------------
# Each data output of the partition's 512x64 macros must drive its bit of
# the read-data register alone, with no buffer or gate between, because its
# late read data leaves about 0.3 ns at the slow corner. The other SRAMs of
# both levels are listed with what their outputs drive, and are not held.
SRAM_OUTPUTS       := $(CHECKS_DIR)/sram_outputs
SRAM_OUTPUTS_BAD   := $(CHECKS_DIR)/sram_outputs_bad
CHANNEL_SRAM_RULES := --register 'u_tree.g_l0[0].u_sram.u_macro=u_tree.l0_data:0' \
                      --register 'u_tree.g_l0[1].u_sram.u_macro=u_tree.l0_data:64'

# The held outputs escape every repair, so placement alone keeps them
# within the flow's 50 fF. Their load is read from the max-RC extraction
# and their slew at the register pin from a timer session at the slow
# corner. The slew is held to the 0.6 ns that the repairs keep on every
# signal net, since Liberty gives A_DOUT no limit of its own and its
# library default is 1.0 ns.
SRAM_OUTPUT_LOAD_FF := 50
SRAM_OUTPUT_SLEW_NS := 0.6
CHANNEL_SPEF_MAX    := $(CHECKS_DIR)/$(CHANNEL)/max.spef
CHANNEL_SLOW_LIBS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(foreach m,$(CHANNEL_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Load and slew of the held outputs with SPEF $(1)
channel_sram_loads = \
	--spef $(1) --netlist $(CHANNEL_RESULTS)/6_final.v --sdc $(CHANNEL_SDC) \
	--timing-liberty $(CHANNEL_SLOW_LIBS) --load-limit $(SRAM_OUTPUT_LOAD_FF) --slew-limit $(SRAM_OUTPUT_SLEW_NS)

# Check of level $(1) in DEF $(2) with LEF $(3), into report $(4), with rules $(5)
sram_outputs = \
	python3 scripts/sram_outputs.py --level $(1) --def $(2) --lef $(3) \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --report $(4) $(5)

.PHONY: sram-outputs sram-outputs-bad
sram-outputs: $(CHANNEL_SPEF_MAX)
	mkdir -p $(SRAM_OUTPUTS)
	$(call sram_outputs,$(CHANNEL),$(CHANNEL_RESULTS)/6_final.def,$(CHECK_CHANNEL_LEF),$(SRAM_OUTPUTS)/$(CHANNEL).rpt,$(CHANNEL_SRAM_RULES) $(call channel_sram_loads,$(CHANNEL_SPEF_MAX))); \
		channel=$$?; \
	$(call sram_outputs,$(TOP),$(TOP_RESULTS)/6_final.def,$(CHECK_TOP_LEF),$(SRAM_OUTPUTS)/$(TOP).rpt); top=$$?; \
	[ $$channel -eq 0 ] && [ $$top -eq 0 ]

# The cases are small DEFs cut from the routed partition, with every L0
# output net wired straight to its register. That one must pass. The others
# swap two registers, add a gate to one net, drop one macro's outputs and
# put a stray line among the nets, and a last one names no file. The
# parasitics cases check the routed partition with copies of its SPEF in
# which one held net has 80 fF, 100 kOhm segments or no parasitics at all.
SRAM_CASES      := register_swap logic_load no_outputs unparsed missing
SRAM_SPEF_CASES := load slew unannotated

sram-outputs-bad: $(CHANNEL_SPEF_MAX)
	rm -rf $(SRAM_OUTPUTS_BAD) && mkdir -p $(SRAM_OUTPUTS_BAD)
	python3 tests/cases/sram_outputs_cases.py $(CHANNEL_RESULTS)/6_final.def $(SRAM_OUTPUTS_BAD) $(CHANNEL_SPEF_MAX)
	$(call sram_outputs,$(CHANNEL),$(SRAM_OUTPUTS_BAD)/mended.def,$(CHECK_CHANNEL_LEF),$(SRAM_OUTPUTS_BAD)/mended.rpt,$(CHANNEL_SRAM_RULES)) \
		| tee $(SRAM_OUTPUTS_BAD)/mended.log
	for case in $(SRAM_CASES); do \
		! $(call sram_outputs,$(CHANNEL),$(SRAM_OUTPUTS_BAD)/$$case.def,$(CHECK_CHANNEL_LEF),$(SRAM_OUTPUTS_BAD)/$$case.rpt,$(CHANNEL_SRAM_RULES)) \
			> $(SRAM_OUTPUTS_BAD)/$$case.log || { echo "the $$case case passed"; exit 1; }; \
	done
	for case in $(SRAM_SPEF_CASES); do \
		! $(call sram_outputs,$(CHANNEL),$(CHANNEL_RESULTS)/6_final.def,$(CHECK_CHANNEL_LEF),$(SRAM_OUTPUTS_BAD)/$$case.rpt,$(CHANNEL_SRAM_RULES) $(call channel_sram_loads,$(SRAM_OUTPUTS_BAD)/$$case.spef)) \
			> $(SRAM_OUTPUTS_BAD)/$$case.log || { echo "the $$case case passed"; exit 1; }; \
	done
	grep '^FAIL .*g_l0\[1\].* 2 of 64 bits drive other than .*A_DOUT\[6\] \[7\]$$' $(SRAM_OUTPUTS_BAD)/register_swap.log
	grep '^FAIL .*g_l0\[0\].* 1 into logic: A_DOUT\[5\]$$' $(SRAM_OUTPUTS_BAD)/logic_load.log
	grep '^FAIL .*g_l0\[1\].*: no A_DOUT pin found on any net' $(SRAM_OUTPUTS_BAD)/no_outputs.log
	grep '^FAIL .* cannot run: .*unparsed line in NETS' $(SRAM_OUTPUTS_BAD)/unparsed.log
	grep '^FAIL .* cannot run: .*missing.def is missing' $(SRAM_OUTPUTS_BAD)/missing.log
	grep '^FAIL .*g_l0\[0\].*: 1 of 64 held outputs over $(SRAM_OUTPUT_LOAD_FF) fF .*: A_DOUT\[5\] ' $(SRAM_OUTPUTS_BAD)/load.log
	grep '^FAIL .*g_l0\[1\].*: 1 of 64 held outputs over $(SRAM_OUTPUT_SLEW_NS) ns .*: A_DOUT\[6\] ' $(SRAM_OUTPUTS_BAD)/slew.log
	grep '^FAIL .*g_l0\[0\].*: A_DOUT\[9\] net .* cannot be judged: no parasitics' $(SRAM_OUTPUTS_BAD)/unannotated.log

# ---------------------------------------------------------------------------
# Static drop under the shift load
# ---------------------------------------------------------------------------
# Each level is analysed by OpenROAD at the typical corner with its own
# shift-mode constraints. The top draws each partition's power from the
# partition's own run.
IR_DIR := $(CHECKS_DIR)/ir

CHANNEL_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(foreach m,$(CHANNEL_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
TOP_TYP_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                    $(CHANNEL_VIEWS)/snare_channel_typ.lib

# Final DEF of each level
FINAL_DEF_$(CHANNEL) = $(CHANNEL_RESULTS)/6_final.def
FINAL_DEF_$(TOP)     = $(TOP_RESULTS)/6_final.def

# Session of level $(1) with its limit in percent $(2), shift clock $(3),
# layout files $(4), libraries $(5) and more settings $(6)
shift_ir_session = \
	IR_OUT=$(IR_DIR)/$(1) IR_LEVEL=$(1) IR_LIMIT_PCT=$(2) IR_SHIFT_CLOCK=$(3) \
	IR_LEFS="$(4)" IR_DEF=$(FINAL_DEF_$(1)) IR_LIBS="$(5)" \
	IR_SDC="constraints/$(1)_shift.sdc constraints/$(1)_ports.sdc" IR_SPEF=$(CHECKS_DIR)/$(1)/max.spef \
	$(6) openroad -no_init -no_splash -threads 1 -exit scripts/shift_ir.tcl

shift-ir: $(FLAT_SPEFS)
	mkdir -p $(IR_DIR)/$(CHANNEL) $(IR_DIR)/$(TOP)
	-$(call shift_ir_session,$(CHANNEL),0.6,shift_clk,$(CHECK_CHANNEL_LEF),$(CHANNEL_TYP_LIBS),IR_POWER_OUT=$(IR_DIR)/$(CHANNEL)/power.txt) \
		> $(IR_DIR)/$(CHANNEL).log 2>&1
	-$(call shift_ir_session,$(TOP),1.0,shift_ph0,$(CHECK_TOP_LEF),$(TOP_TYP_LIBS),IR_PARTITION_POWER=$(IR_DIR)/$(CHANNEL)/power.txt) \
		> $(IR_DIR)/$(TOP).log 2>&1
	@failed=0; for level in $(CHANNEL) $(TOP); do \
		grep -h '^\(PASS\|FAIL\|INFO\)' $(IR_DIR)/$$level.log; \
		grep -q '^ir/.*: 0 failed$$' $(IR_DIR)/$$level.log || failed=$$((failed + 1)); \
	done; \
	echo "shift drop: $$failed of 2 levels failed"; \
	[ $$failed -eq 0 ]

# The bad case feeds the partition from one supply strap per rail and
# clocks every flop on each scan_clk edge, which both rails must fail.
shift-ir-bad: $(CHECKS_DIR)/$(CHANNEL)/max.spef
	mkdir -p $(IR_DIR)/$(CHANNEL)_bad
	! $(call shift_ir_session,$(CHANNEL),0.6,shift_clk,$(CHECK_CHANNEL_LEF),$(CHANNEL_TYP_LIBS),IR_CASE=$(abspath tests/cases/shift_ir_bad.tcl) IR_OUT=$(IR_DIR)/$(CHANNEL)_bad) \
		> $(IR_DIR)/$(CHANNEL)_bad.log 2>&1
	grep '^FAIL  ir/$(CHANNEL) VDD' $(IR_DIR)/$(CHANNEL)_bad.log
	grep '^FAIL  ir/$(CHANNEL) VSS' $(IR_DIR)/$(CHANNEL)_bad.log

# ===========================================================================
# Top checks, hand-off and sign-off
# ===========================================================================

# ---------------------------------------------------------------------------
# Top floorplan and scan
# ---------------------------------------------------------------------------
TOP_CHECK_ENV = $(TOP_FLOW_ENV) CHECK_ODB=$(abspath $(TOP_RESULTS)/3_place.odb) \
                CHECK_LIMITS=$(abspath signoff/$(TOP).limits.toml)

.PHONY: snare_top-check snare_top-check-bad
snare_top-check: $(TOP_PLACE_DONE)
	$(TOP_CHECK_ENV) $(call run_layout_script,$(TOP),scripts/check_floorplan_top.tcl)

# The bad case turns channel 2 to R0, moves in0_valid above the strip and
# takes out the lockup latch of chain 8, and each must fail on its own line.
snare_top-check-bad: $(TOP_PLACE_DONE)
	! $(TOP_CHECK_ENV) CHECK_CASE=$(abspath tests/cases/check_floorplan_top_bad.tcl) \
		$(call run_flow,$(TOP),run RUN_SCRIPT=$(abspath scripts/check_floorplan_top.tcl) RUN_LOG_NAME_STEM=check_floorplan_top_bad)
	grep '^FAIL  u_channel2 .* expected south-west MX' $(TOP_LOGS)/check_floorplan_top_bad.log
	grep '^FAIL  .* west ports .*(in0_valid)' $(TOP_LOGS)/check_floorplan_top_bad.log
	grep '^FAIL  chain 8: .* launching clock 0$$' $(TOP_LOGS)/check_floorplan_top_bad.log

# ---------------------------------------------------------------------------
# Top views
# ---------------------------------------------------------------------------
TOP_VIEWS      := $(TOP_BUILD)/views
TOP_VIEWS_KEY  := $(call content_key,flow/$(TOP)/views.tcl scripts/extract_rc.tcl flow/common/rc_corners.mk,$(TOP_FINAL_KEY))
TOP_VIEWS_DONE := $(TOP_STAMPS)/views.$(TOP_VIEWS_KEY)

.PHONY: snare_top-views
snare_top-views: $(TOP_VIEWS_DONE)

# Each corner is written in a session of its own, from the functional
# constraints without their driving cells, as at the partition.
TOP_VIEWS_RC := $(TOP_BUILD)/views_rc
$(TOP_VIEWS_DONE): | $(TOP_FINAL_DONE)
	mkdir -p $(TOP_VIEWS) $(TOP_VIEWS_RC)
	grep -hv '^set_driving_cell' $(TOP_SDC) > $(TOP_RESULTS)/views.sdc
	$(call check_extract,$(TOP_VIEWS_RC)/max.spef,$(TOP_RESULTS)/6_final.def,$(CHECK_TOP_LEF))
	for corner in fast typ slow; do \
		case $$corner in fast) rc=min;; slow) rc=max;; *) rc=typ;; esac; \
		TOP_VIEWS=$(abspath $(TOP_VIEWS)) VIEWS_STAGE=6_final $(TOP_FLOW_ENV) \
		VIEWS_SPEF=$(abspath $(TOP_VIEWS_RC))/$$rc.spef \
		$(call run_flow,$(TOP),run RUN_SCRIPT=$(abspath flow/$(TOP)/views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner) \
		|| exit 1; \
	done
	rm -f $(TOP_STAMPS)/views.* && touch $@

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
include scripts/handoff.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both levels are rebuilt from nothing to GDS, the partition with its views,
# each in a make of its own, so that the top's stage keys see the new views.
# The command then runs whole on the partition and on the top, in that
# order, because the top's level check reads the partition's run. The
# project's own checks follow. Every part runs even when one before it has
# failed, and the run closes with a line for each. The command reads the
# build folder that its configuration names, so BUILD keeps its default
# here.
SIGNOFF_LOGS := $(BUILD)/signoff_parts
SIGNOFF_ARGS ?=

# The project's own checks, each a target of this Makefile
SIGNOFF_CHECKS := test-modes scan-shift-top shift-capture snare_channel-check snare_top-check \
                  flat-timing flat-exceptions area-shares shift-ir spare-cells sram-outputs \
                  command-guard command-guard-survivor-17 command-guard-bad

SIGNOFF_PARTS := snare_channel-views snare_top-final snare_channel-signoff snare_top-signoff $(SIGNOFF_CHECKS)

.PHONY: signoff snare_channel-signoff snare_top-signoff
signoff:
	rm -rf $(CHANNEL_BUILD) $(TOP_BUILD) $(SIGNOFF_LOGS)
	-$(MAKE) --no-print-directory -k -j1 $(addprefix signoff-part-,$(SIGNOFF_PARTS))
	@passed=0; failed=0; \
	echo; echo "Sign-off of $$(git describe --always --dirty 2>/dev/null)"; \
	for part in $(SIGNOFF_PARTS); do \
		if [ -f $(SIGNOFF_LOGS)/$$part.status ]; then read status seconds < $(SIGNOFF_LOGS)/$$part.status; \
		else status=none; seconds=0; fi; \
		if [ "$$status" = 0 ]; then verdict=PASS; passed=$$((passed + 1)); \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		note=$(SIGNOFF_LOGS)/$$part.log; \
		[ -f $(SIGNOFF_LOGS)/$$part.verdict ] && note="$$(tail -n 1 $(SIGNOFF_LOGS)/$$part.verdict)"; \
		[ "$$status" = none ] && note="not run"; \
		printf "%-4s  %-22s %6d s  %s\n" $$verdict $$part $$seconds "$$note"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-part-%:
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $* 2>&1 | tee $(SIGNOFF_LOGS)/$*.log; status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(SIGNOFF_LOGS)/$*.status; \
	echo "signoff: $* exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A whole run of the command on one level. Only SIGNOFF PASS passes here;
# OPEN still leaves rows of the pending list to close.
snare_channel-signoff snare_top-signoff: %-signoff:
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) | tee $(SIGNOFF_LOGS)/$*-signoff.verdict
	tail -n 1 $(SIGNOFF_LOGS)/$*-signoff.verdict | grep -q '^SIGNOFF PASS'

# ===========================================================================
# Pictures
# ===========================================================================
# The small picture of the placed top that the README shows, at 3 um a
# pixel, drawn by OpenROAD from the DEF without the supply nets.
run_scaled_picture = \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_MACROS).lef $(3)" \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture_scaled.tcl

.PHONY: pictures
pictures: runs/snare_top_place_small.png

runs/snare_top_place_small.png: $(TOP_PLACE_DONE) flow/common/picture_scaled.tcl
	PICTURE_RESOLUTION=3.0 $(call run_scaled_picture,$(TOP_RESULTS)/3_place.def,$@,$(CHANNEL_ABSTRACT))
include scripts/reports.mk
