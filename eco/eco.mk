# ============================================================================
# eco.mk
# Metal-only change of the channel partition
# ============================================================================

# ---------------------------------------------------------------------------
# Patched RTL
# ---------------------------------------------------------------------------
# Release 1.2's RTL stays as it is. The change is a patch that is applied
# to a copy, which is written again only when its content changes.
ECO_DIR     := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PATCHED := snare_channel_ctrl.sv

ECO_CHANNEL_RTL := $(foreach file,$(CHANNEL_RTL),$(if $(filter $(addprefix rtl/,$(ECO_PATCHED)),$(file)),$(ECO_RTL_DIR)/$(notdir $(file)),$(file)))
ECO_TOP_RTL     := $(foreach file,$(TOP_RTL),$(if $(filter $(addprefix rtl/,$(ECO_PATCHED)),$(file)),$(ECO_RTL_DIR)/$(notdir $(file)),$(file)))

.PHONY: eco-rtl
eco-rtl:
	mkdir -p $(ECO_RTL_DIR)
	for file in $(ECO_PATCHED); do \
		patch -s -o - rtl/$$file eco/$${file%.sv}.patch > $(ECO_RTL_DIR)/$$file.new || exit 1; \
		cmp -s $(ECO_RTL_DIR)/$$file.new $(ECO_RTL_DIR)/$$file && rm $(ECO_RTL_DIR)/$$file.new \
			|| mv $(ECO_RTL_DIR)/$$file.new $(ECO_RTL_DIR)/$$file; \
	done

# ---------------------------------------------------------------------------
# Layout of the change
# ---------------------------------------------------------------------------
# The change is a flow variant of the partition, in its build folder.
CHANNEL_ECO_RESULTS := $(CHANNEL_BUILD)/results/ihp-sg13g2/$(CHANNEL)/eco
CHANNEL_ECO_REPORTS := $(CHANNEL_BUILD)/reports/ihp-sg13g2/$(CHANNEL)/eco
CHANNEL_ECO_LOGS    := $(CHANNEL_BUILD)/logs/ihp-sg13g2/$(CHANNEL)/eco
CHANNEL_ECO_ROUTED  := $(CHANNEL_ECO_RESULTS)/6_final.v
CHANNEL_ECO_VIEWS   := $(CHANNEL_BUILD)/views_eco

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# Equivalence proves the changed layout equal to this netlist. It is not
# placed: the layout keeps release 1.2's cells.
ECO_SYNTH         := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/snare_channel.v
ECO_SYNTH_KEY     := $(call content_key,$(CHANNEL_RTL) $(addprefix eco/,$(ECO_PATCHED:.sv=.patch)) $(CHANNEL_SDC) designs/$(CHANNEL).json flow/common/design.mk tools/synth.tcl tools/tools.mk)
ECO_SYNTH_DONE    := $(ECO_SYNTH)/done.$(ECO_SYNTH_KEY)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DONE)

$(ECO_SYNTH_DONE): | eco-rtl
	mkdir -p $(ECO_SYNTH)
	$(call run_synth,$(CHANNEL),$(ECO_CHANNEL_RTL),$(CHANNEL_SDC),$(CHANNEL_MACROS),$(ECO_SYNTH_NETLIST),$(ECO_SYNTH)) \
		2>&1 | tee $(ECO_SYNTH)/synth.log
	rm -f $(ECO_SYNTH)/done.* && touch $@

# ---------------------------------------------------------------------------
# Metal-only change on the routed partition
# ---------------------------------------------------------------------------
# The stage starts from release 1.2's routed database, which must equal
# the one rebuilt from 9451f4b (eco/release_1_2.sha256, and the GDS digest
# without dates in eco/release_1_2_gds.digest). The connections are made in
# the database, the wiring in DEF: leaving pins lose their branches, and
# the new nets and branches are routed on Metal2 and Metal3 among wires
# that stand fixed. The database is then read back from the spliced DEF,
# with the start's kept cells and nets kept again, and the router checks
# the whole layout. The flow's final report and GDS merge then run on the
# flow variant eco as they do on the base.
CHANNEL_ECO_STAMPS := $(CHANNEL_STAMPS)
CHANNEL_ECO_KEY    := $(call content_key,flow/$(CHANNEL)/eco.tcl flow/$(CHANNEL)/eco_route.tcl flow/$(CHANNEL)/eco_finish.tcl \
                      scripts/eco_wires.py scripts/gds_digest.py eco/release_1_2.sha256 eco/release_1_2_gds.digest \
                      tools/route_check.tcl tools/route_check_gate.py,$(CHANNEL_FINISH_KEY))
CHANNEL_ECO_DONE   := $(CHANNEL_STAMPS)/eco.$(CHANNEL_ECO_KEY)
CHANNEL_ECO_RECORD := $(CHANNEL_ECO_REPORTS)/eco_record.txt
CHANNEL_ECO_WORK   := $(CHANNEL_ECO_RESULTS)/wiring

# Layers of the change
# Metal1 shapes may only be via enclosures inside existing pin metal, so
# that Metal1's mask stays.
ECO_LAYERS      := Metal1 Via1 Metal2 Via2 Metal3
ECO_PIN_LAYER   := Metal1
ECO_BRANCH_LOW  := Metal2
ECO_BRANCH_HIGH := Metal3
ECO_KEPT        := $(CHANNEL_ECO_WORK)/kept.txt

eco_wires = python3 scripts/eco_wires.py $(1) --def $(CHANNEL_ECO_WORK)/connected.def \
	--changes $(CHANNEL_ECO_WORK)/changes.txt --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	--held $(CHANNEL_ECO_WORK)/held.json --layers $(ECO_LAYERS) --pin-layer $(ECO_PIN_LAYER)

# The router's rule check of the DEF $(1), with log stem $(2), report $(3)
# and flow variant $(4), and its verdict from the log's count line
eco_route_check = \
	ECO_FINAL_DEF=$(abspath $(1)) ECO_KEPT=$(abspath $(ECO_KEPT)) ECO_ROUTE_CHECK=$(LAYOUT_ROUTE_CHECK) \
	ROUTE_CHECK_REPORT=$(abspath $(3)) \
		$(call run_flow,$(CHANNEL),run RUN_SCRIPT=$(abspath flow/$(CHANNEL)/eco_finish.tcl) RUN_LOG_NAME_STEM=$(2) FLOW_VARIANT=$(4)) \
	&& python3 tools/route_check_gate.py $(CHANNEL_BUILD)/logs/ihp-sg13g2/$(CHANNEL)/$(4)/$(2).log $(3)

.PHONY: snare_channel-eco
snare_channel-eco: $(CHANNEL_ECO_DONE)

$(CHANNEL_ECO_DONE): | $(CHANNEL_FINISH_DONE)
	rm -rf $(CHANNEL_ECO_RESULTS) $(CHANNEL_ECO_REPORTS) $(CHANNEL_ECO_LOGS)
	mkdir -p $(CHANNEL_ECO_RESULTS) $(CHANNEL_ECO_REPORTS) $(CHANNEL_ECO_LOGS) $(CHANNEL_ECO_WORK)
	cd $(CHANNEL_RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release_1_2.sha256 \
		&& python3 $(CURDIR)/scripts/gds_digest.py --check $(CURDIR)/eco/release_1_2_gds.digest \
		|| { echo "ECO FAIL: the start is not release 1.2's layout as rebuilt from 9451f4b"; exit 1; }
	ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc ECO_RECORD=$(abspath $(CHANNEL_ECO_RECORD)) \
	ECO_KEPT=$(abspath $(ECO_KEPT)) \
	ECO_CHANGES=$(abspath $(CHANNEL_ECO_WORK))/changes.txt ECO_CONNECTED_DEF=$(abspath $(CHANNEL_ECO_WORK))/connected.def \
		$(call run_flow,$(CHANNEL),run RUN_SCRIPT=$(abspath flow/$(CHANNEL)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco FLOW_VARIANT=eco)
	$(call eco_wires,scratch) --tap-layers $(ECO_BRANCH_LOW) $(ECO_BRANCH_HIGH) --scratch-def $(CHANNEL_ECO_WORK)/scratch.def \
		| tee $(CHANNEL_ECO_REPORTS)/eco_cuts.txt; test $${PIPESTATUS[0]} -eq 0
	ECO_SCRATCH_DEF=$(abspath $(CHANNEL_ECO_WORK))/scratch.def ECO_SCRATCH_GUIDES=$(abspath $(CHANNEL_ECO_WORK))/scratch.guide \
	ECO_SCRATCH_DRC=$(abspath $(CHANNEL_ECO_WORK))/scratch_drc.rpt ECO_SCRATCH_ROUTED=$(abspath $(CHANNEL_ECO_WORK))/scratch_routed.def \
	ECO_BOTTOM_LAYER=$(ECO_BRANCH_LOW) ECO_TOP_LAYER=$(ECO_BRANCH_HIGH) \
		$(call run_flow,$(CHANNEL),run RUN_SCRIPT=$(abspath flow/$(CHANNEL)/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route FLOW_VARIANT=eco)
	$(call eco_wires,merge) --routed $(CHANNEL_ECO_WORK)/scratch_routed.def --out $(CHANNEL_ECO_WORK)/final.def \
		| tee -a $(CHANNEL_ECO_REPORTS)/eco_cuts.txt; test $${PIPESTATUS[0]} -eq 0
	$(call eco_route_check,$(CHANNEL_ECO_WORK)/final.def,6_0_eco_finish,$(CHANNEL_ECO_REPORTS)/6_0_eco_drc.rpt,eco) \
		| tee $(CHANNEL_ECO_REPORTS)/6_0_eco_route_check.txt; test $${PIPESTATUS[0]} -eq 0 \
		|| { echo "ECO FAIL: the changed layout breaks the router's rules ($(CHANNEL_ECO_REPORTS)/6_0_eco_drc.rpt)"; exit 1; }
	test -s $(CHANNEL_ECO_RESULTS)/6_1_fill.odb
	cp $(CHANNEL_RESULTS)/6_final.sdc $(CHANNEL_ECO_RESULTS)/6_1_fill.sdc
	$(call run_flow,$(CHANNEL),do-6_report do-gds FLOW_VARIANT=eco)
	$(call run_picture,$(CHANNEL_ECO_RESULTS)/6_final.def,$(CHANNEL_ECO_REPORTS)/6_final.png)
	rm -f $(CHANNEL_STAMPS)/eco.* && touch $@

# The start check, the splice and the rule check seen to fail: a start
# with one byte changed, a GDS with one coordinate moved, a branch routed
# on Metal4, a Metal1 wire, a via whose Metal1 lies off the pins, a branch
# that was not routed, a branch cut off from its net, and a spliced DEF
# with a Metal2 wire of a touched net laid over a net far outside the
# scratch design, which the rule check must find. A log without its count
# line fails too.
ECO_WIRES_BAD := $(ECO_DIR)/wires_bad

.PHONY: eco-wires-bad
eco-wires-bad: $(CHANNEL_ECO_DONE)
	rm -rf $(ECO_WIRES_BAD) && mkdir -p $(ECO_WIRES_BAD)/start
	cp $(addprefix $(CHANNEL_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v) $(ECO_WIRES_BAD)/start/
	sed -i '0,/^DESIGN /s//DESIGN  /' $(ECO_WIRES_BAD)/start/6_final.def
	! ( cd $(ECO_WIRES_BAD)/start && sha256sum --check --strict --quiet $(CURDIR)/eco/release_1_2.sha256 ) \
		> $(ECO_WIRES_BAD)/start.log 2>&1
	grep -q '6_final.def: FAILED' $(ECO_WIRES_BAD)/start.log
	python3 tests/cases/gds_moved.py $(CHANNEL_RESULTS)/6_final.gds $(ECO_WIRES_BAD)/start/6_final.gds
	! ( cd $(ECO_WIRES_BAD)/start && python3 $(CURDIR)/scripts/gds_digest.py --check $(CURDIR)/eco/release_1_2_gds.digest ) \
		> $(ECO_WIRES_BAD)/gds.log 2>&1
	grep -q '^6_final.gds: FAILED' $(ECO_WIRES_BAD)/gds.log
	python3 tests/cases/eco_wires_cases.py $(CHANNEL_ECO_WORK)/scratch_routed.def $(ECO_WIRES_BAD)
	for case in metal4 metal1 metal1_via unrouted cut; do \
		! $(call eco_wires,merge) --routed $(ECO_WIRES_BAD)/$$case.def --out $(ECO_WIRES_BAD)/$$case.out.def \
			> $(ECO_WIRES_BAD)/$$case.log 2>&1 || { echo "the $$case case passed"; exit 1; }; \
	done
	grep -q "^ECO FAIL: net .* uses Metal4" $(ECO_WIRES_BAD)/metal4.log
	grep -q "^ECO FAIL: net .* draws Metal1 outside a via" $(ECO_WIRES_BAD)/metal1.log
	grep -q "^ECO FAIL: net .* draws Metal1 outside the pin metal" $(ECO_WIRES_BAD)/metal1_via.log
	grep -q "^ECO FAIL: net .* was not routed" $(ECO_WIRES_BAD)/unrouted.log
	grep -q "^ECO FAIL: net .* wiring and pins fall into [0-9]* pieces" $(ECO_WIRES_BAD)/cut.log
	python3 tests/cases/eco_short_case.py $(CHANNEL_ECO_WORK)/final.def $(CHANNEL_ECO_WORK)/held.json $(ECO_WIRES_BAD)/short.def \
		| tee $(ECO_WIRES_BAD)/short_case.txt
	! ( $(call eco_route_check,$(ECO_WIRES_BAD)/short.def,6_0_eco_short,$(ECO_WIRES_BAD)/short_drc.rpt,eco_bad) ) \
		> $(ECO_WIRES_BAD)/short.log 2>&1
	grep -q '^FAIL  route-check: [1-9][0-9]* violations counted' $(ECO_WIRES_BAD)/short.log
	grep -q 'Short' $(ECO_WIRES_BAD)/short_drc.rpt
	grep -v 'DRT-0199' $(CHANNEL_ECO_LOGS)/6_0_eco_finish.log > $(ECO_WIRES_BAD)/no_count.log
	! python3 tools/route_check_gate.py $(ECO_WIRES_BAD)/no_count.log $(CHANNEL_ECO_REPORTS)/6_0_eco_drc.rpt \
		> $(ECO_WIRES_BAD)/no_count.txt
	grep -q '^FAIL  route-check: .* holds 0 count lines' $(ECO_WIRES_BAD)/no_count.txt
	@echo "PASS  eco-wires-bad: the start check, the splice and the rule check fail on each bad case"

# Hand-off views of the changed partition
# They are written as the base's are: one session a corner, each reading
# its own extraction of the changed DEF.
CHANNEL_ECO_VIEWS_KEY  := $(call content_key,flow/$(CHANNEL)/views.tcl scripts/extract_rc.tcl flow/common/rc_corners.mk,$(CHANNEL_ECO_KEY))
CHANNEL_ECO_VIEWS_DONE := $(CHANNEL_STAMPS)/eco_views.$(CHANNEL_ECO_VIEWS_KEY)
CHANNEL_ECO_VIEWS_RC   := $(CHANNEL_BUILD)/views_eco_rc

.PHONY: snare_channel-eco-views
snare_channel-eco-views: $(CHANNEL_ECO_VIEWS_DONE)

$(CHANNEL_ECO_VIEWS_DONE): | $(CHANNEL_ECO_DONE)
	rm -rf $(CHANNEL_ECO_VIEWS) && mkdir -p $(CHANNEL_ECO_VIEWS) $(CHANNEL_ECO_VIEWS_RC)
	grep -hv '^set_driving_cell\|^set_case_analysis' $(CHANNEL_SDC) > $(CHANNEL_ECO_RESULTS)/views.sdc
	$(call check_extract,$(CHANNEL_ECO_VIEWS_RC)/max.spef,$(CHANNEL_ECO_RESULTS)/6_final.def,$(CHECK_CHANNEL_LEF))
	for corner in fast typ slow; do \
		case $$corner in fast) rc=min;; slow) rc=max;; *) rc=typ;; esac; \
		CHANNEL_VIEWS=$(abspath $(CHANNEL_ECO_VIEWS)) VIEWS_STAGE=6_final \
		VIEWS_SPEF=$(abspath $(CHANNEL_ECO_VIEWS_RC))/$$rc.spef \
		$(call run_flow,$(CHANNEL),run RUN_SCRIPT=$(abspath flow/$(CHANNEL)/views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner FLOW_VARIANT=eco) \
		|| exit 1; \
	done
	test -s $(CHANNEL_ECO_RESULTS)/6_final.gds
	cp $(CHANNEL_ECO_RESULTS)/6_final.gds $(CHANNEL_ECO_VIEWS)/snare_channel.gds
	rm -f $(CHANNEL_STAMPS)/eco_views.* && touch $@

# ---------------------------------------------------------------------------
# Top with the changed partition
# ---------------------------------------------------------------------------
# The top's own layout is not rebuilt. Release 1.2's filled top, checked
# against the build of 9451f4b, is copied into the flow variant eco, and
# only the flow's final report and GDS merge run again, with the changed
# partition's views.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/$(TOP)/eco
TOP_ECO_LOGS    := $(TOP_BUILD)/logs/ihp-sg13g2/$(TOP)/eco
TOP_ECO_KEY     := $(call content_key,eco/release_1_2_top.sha256 eco/release_1_2_top_gds.digest,$(TOP_FINAL_KEY) $(CHANNEL_ECO_VIEWS_KEY))
TOP_ECO_DONE    := $(TOP_STAMPS)/eco.$(TOP_ECO_KEY)
TOP_ECO_FILES   := 6_1_fill.odb 6_1_fill.sdc

.PHONY: snare_top-eco
snare_top-eco: $(TOP_ECO_DONE)

$(TOP_ECO_DONE): | $(TOP_FINAL_DONE) $(CHANNEL_ECO_VIEWS_DONE)
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) && mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	cd $(TOP_RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release_1_2_top.sha256 \
		&& python3 $(CURDIR)/scripts/gds_digest.py --check $(CURDIR)/eco/release_1_2_top_gds.digest \
		|| { echo "ECO FAIL: the top is not release 1.2's layout as rebuilt from 9451f4b"; exit 1; }
	cp $(addprefix $(TOP_RESULTS)/,$(TOP_ECO_FILES)) $(TOP_ECO_RESULTS)/
	CHANNEL_VIEWS=$(abspath $(CHANNEL_ECO_VIEWS)) $(call run_flow,$(TOP),do-6_report do-gds FLOW_VARIANT=eco)
	test -s $(TOP_ECO_RESULTS)/6_final.gds
	rm -f $(TOP_STAMPS)/eco.* && touch $@

# Hand-off views of the top with the changed partition
# Each corner reads the changed partition's view of that corner.
TOP_ECO_VIEWS      := $(TOP_BUILD)/views_eco
TOP_ECO_VIEWS_RC   := $(TOP_BUILD)/views_eco_rc
TOP_ECO_VIEWS_KEY  := $(call content_key,flow/$(TOP)/views.tcl scripts/extract_rc.tcl flow/common/rc_corners.mk,$(TOP_ECO_KEY))
TOP_ECO_VIEWS_DONE := $(TOP_STAMPS)/eco_views.$(TOP_ECO_VIEWS_KEY)

.PHONY: snare_top-eco-views
snare_top-eco-views: $(TOP_ECO_VIEWS_DONE)

$(TOP_ECO_VIEWS_DONE): | $(TOP_ECO_DONE)
	rm -rf $(TOP_ECO_VIEWS) && mkdir -p $(TOP_ECO_VIEWS) $(TOP_ECO_VIEWS_RC)
	grep -hv '^set_driving_cell' $(TOP_SDC) > $(TOP_ECO_RESULTS)/views.sdc
	$(call check_extract,$(TOP_ECO_VIEWS_RC)/max.spef,$(TOP_ECO_RESULTS)/6_final.def,$(CHECK_TOP_LEF))
	for corner in fast typ slow; do \
		case $$corner in fast) rc=min;; slow) rc=max;; *) rc=typ;; esac; \
		TOP_VIEWS=$(abspath $(TOP_ECO_VIEWS)) VIEWS_STAGE=6_final CHANNEL_VIEWS=$(abspath $(CHANNEL_ECO_VIEWS)) \
		VIEWS_SPEF=$(abspath $(TOP_ECO_VIEWS_RC))/$$rc.spef \
		$(call run_flow,$(TOP),run RUN_SCRIPT=$(abspath flow/$(TOP)/views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner FLOW_VARIANT=eco) \
		|| exit 1; \
	done
	rm -f $(TOP_STAMPS)/eco_views.* && touch $@

# ---------------------------------------------------------------------------
# Checks and hand-off of the changed design
# ---------------------------------------------------------------------------
# The project's own checks and the hand-off run in a make of their own on
# the changed partition, its views and the top merged with it, with their
# outputs in folders of their own beside release 1.2's.
ECO_SETTINGS = CHANNEL_RESULTS=$(CHANNEL_ECO_RESULTS) CHANNEL_VIEWS=$(CHANNEL_ECO_VIEWS) \
               TOP_RESULTS=$(TOP_ECO_RESULTS) TOP_VIEWS=$(TOP_ECO_VIEWS) \
               CHANNEL_RTL="$(ECO_CHANNEL_RTL)" TOP_RTL="$(ECO_TOP_RTL)" CHANNEL_NETLIST=$(ECO_SYNTH_NETLIST) \
               CHECKS_DIR=$(BUILD)/checks_eco TEST_WORK=$(BUILD)/tests_eco \
               HANDOFF=$(BUILD)/handoff_eco HANDOFF_STAGES= REPORTS_OUT=$(BUILD)/handoff_eco/reports \
               SIGNOFF_RUN_$(CHANNEL)=$(CHANNEL)_eco SIGNOFF_RUN_$(TOP)=$(TOP)_eco ECO_VARIANT=yes

eco_make = $(MAKE) --no-print-directory $(ECO_SETTINGS)

.PHONY: eco-stages eco-test-modes eco-scan-shift-top eco-shift-capture eco-flat-timing eco-shift-ir \
        eco-area-shares eco-sram-outputs handoff-eco
eco-stages: $(CHANNEL_ECO_VIEWS_DONE) $(TOP_ECO_VIEWS_DONE) $(ECO_SYNTH_DONE)

eco-test-modes eco-scan-shift-top eco-shift-capture eco-flat-timing eco-shift-ir eco-area-shares eco-sram-outputs: eco-%: eco-stages eco-rtl
	$(eco_make) $*

handoff-eco: eco-stages eco-rtl
	$(eco_make) handoff

# Every view of the changed design loaded in a clean session, and its pin
# order held to the top's copies
.PHONY: handoff-check-eco
handoff-check-eco:
	$(eco_make) handoff-check pin-order-check

# make handoff gives the changed design's views beside release 1.2's.
ifndef ECO_VARIANT
handoff: handoff-eco
endif

# Cells, nets, lengths and shapes by layer of the changed partition against
# release 1.2's, for the record, then its GDS against release 1.2's on every
# layer and datatype. A layer that differs must be named in the change's
# mask list, and Metal1 may differ only in shapes at an XOR area of 0. The
# top's merged GDS is compared with release 1.2's as well: the partition's
# four placements and every shape outside them must be the same, and the
# partition's cell inside it is held to the mask list. Both base GDS files
# are first checked against their digests.
ECO_MASKS        := eco/masks.txt
ECO_SAME_MASK    := $(ECO_PIN_LAYER)
KIT_LAYER_PROPS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_COMPARE_BAD  := $(ECO_DIR)/compare_bad

gds_compare = python3 scripts/gds_compare.py --layer-properties $(KIT_LAYER_PROPS) --start $(1) --changed $(2) --masks $(3) \
	--same-mask $(ECO_SAME_MASK)

.PHONY: eco-compare eco-compare-bad
eco-compare: eco-stages
	python3 scripts/eco_compare.py --start $(CHANNEL_RESULTS)/6_final.def --changed $(CHANNEL_ECO_RESULTS)/6_final.def \
		| tee $(CHANNEL_ECO_REPORTS)/eco_compare.txt
	cd $(CHANNEL_RESULTS) && python3 $(CURDIR)/scripts/gds_digest.py --check $(CURDIR)/eco/release_1_2_gds.digest
	cd $(TOP_RESULTS) && python3 $(CURDIR)/scripts/gds_digest.py --check $(CURDIR)/eco/release_1_2_top_gds.digest
	$(call gds_compare,$(CHANNEL_RESULTS)/6_final.gds,$(CHANNEL_ECO_RESULTS)/6_final.gds,$(ECO_MASKS)) \
		| tee $(CHANNEL_ECO_REPORTS)/gds_compare.txt; test $${PIPESTATUS[0]} -eq 0
	$(call gds_compare,$(TOP_RESULTS)/6_final.gds,$(TOP_ECO_RESULTS)/6_final.gds,$(ECO_MASKS)) --partition $(CHANNEL) \
		| tee $(TOP_ECO_RESULTS)/gds_compare.txt; test $${PIPESTATUS[0]} -eq 0

# Bad cases
# The Metal4 box is compared against the changed GDS it was added to, so it
# is the only difference whatever layers the change itself touched.
eco-compare-bad: eco-stages
	rm -rf $(ECO_COMPARE_BAD) && mkdir -p $(ECO_COMPARE_BAD)

	printf 'Metal1\nMetal9\n' > $(ECO_COMPARE_BAD)/masks_unknown.txt
	! $(call gds_compare,$(CHANNEL_ECO_RESULTS)/6_final.gds,$(CHANNEL_ECO_RESULTS)/6_final.gds,$(ECO_COMPARE_BAD)/masks_unknown.txt) \
		| tee $(ECO_COMPARE_BAD)/masks_unknown.log
	grep "^ERROR  gds-compare: .*'Metal9'" $(ECO_COMPARE_BAD)/masks_unknown.log

	! $(call gds_compare,$(CHANNEL_ECO_RESULTS)/6_final.gds,$(CHANNEL_ECO_RESULTS)/6_final.gds,$(ECO_COMPARE_BAD)/masks_missing.txt) \
		| tee $(ECO_COMPARE_BAD)/masks_missing.log
	grep "^ERROR  gds-compare: can't read the mask list" $(ECO_COMPARE_BAD)/masks_missing.log

	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); \
		[layout.create_cell(name).shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100, 100)) for name in ("one", "two")]; \
		layout.write(sys.argv[1])' $(ECO_COMPARE_BAD)/two_tops.gds
	! $(call gds_compare,$(CHANNEL_RESULTS)/6_final.gds,$(ECO_COMPARE_BAD)/two_tops.gds,$(ECO_MASKS)) \
		| tee $(ECO_COMPARE_BAD)/two_tops.log
	grep '^ERROR  gds-compare: .* has 2 top cells' $(ECO_COMPARE_BAD)/two_tops.log

	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.top_cells()[0].shapes(layout.layer(50, 0)).insert(db.Box(0, 0, 2000, 2000)); \
		layout.write(sys.argv[2])' $(CHANNEL_ECO_RESULTS)/6_final.gds $(ECO_COMPARE_BAD)/metal4.gds
	! $(call gds_compare,$(CHANNEL_ECO_RESULTS)/6_final.gds,$(ECO_COMPARE_BAD)/metal4.gds,$(ECO_MASKS)) \
		| tee $(ECO_COMPARE_BAD)/metal4.log
	grep '^FAIL  gds-compare: Metal4.drawing (50/0) differs' $(ECO_COMPARE_BAD)/metal4.log
	[ $$(grep -c '^FAIL  gds-compare: .* differs and' $(ECO_COMPARE_BAD)/metal4.log) -eq 1 ]

	python3 tests/cases/gds_compare_cases.py $(CHANNEL_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.gds $(CHANNEL) $(ECO_COMPARE_BAD)
	! $(call gds_compare,$(CHANNEL_ECO_RESULTS)/6_final.gds,$(ECO_COMPARE_BAD)/metal1.gds,$(ECO_MASKS)) \
		| tee $(ECO_COMPARE_BAD)/metal1.log
	grep '^FAIL  gds-compare: Metal1.drawing (8/0) differs and' $(ECO_COMPARE_BAD)/metal1.log
	! $(call gds_compare,$(CHANNEL_ECO_RESULTS)/6_final.gds,$(ECO_COMPARE_BAD)/metal4_twice.gds,$(ECO_MASKS)) \
		| tee $(ECO_COMPARE_BAD)/metal4_twice.log
	grep '^FAIL  gds-compare: Metal4.drawing (50/0) differs in shape count at XOR area 0' $(ECO_COMPARE_BAD)/metal4_twice.log
	! $(call gds_compare,$(TOP_ECO_RESULTS)/6_final.gds,$(ECO_COMPARE_BAD)/top.gds,$(ECO_MASKS)) --partition $(CHANNEL) \
		| tee $(ECO_COMPARE_BAD)/top.log
	grep '^FAIL  gds-compare: the placements of $(CHANNEL) differ' $(ECO_COMPARE_BAD)/top.log
	grep '^FAIL  gds-compare: TopMetal1.drawing (126/0) differs outside the placements of $(CHANNEL)' $(ECO_COMPARE_BAD)/top.log
	grep '^FAIL  gds-compare: Metal5.drawing (67/0) differs and eco/masks.txt does not name it' $(ECO_COMPARE_BAD)/top.log

# The top's layout with the changed partition must be release 1.2's: its
# final report, run again against the changed partition's views, must write
# the same DEF and netlist. This stands in for sign-off's [frozen] check,
# which refuses a start equal to the final layout. The bad case moves one
# cell in a copy of the DEF.
TOP_ECO_SAME := 6_final.def 6_final.v

top_unchanged = \
	failed=0; for file in $(TOP_ECO_SAME); do \
		if cmp -s $(TOP_RESULTS)/$$file $(1)/$$file; then echo "PASS  top-unchanged: $$file equals release 1.2's"; \
		else echo "FAIL  top-unchanged: $$file differs from release 1.2's in $(1)"; failed=1; fi; \
	done; [ $$failed -eq 0 ]

.PHONY: eco-top-unchanged eco-top-unchanged-bad
eco-top-unchanged: eco-stages
	$(call top_unchanged,$(TOP_ECO_RESULTS))

eco-top-unchanged-bad: eco-stages
	rm -rf $(ECO_DIR)/top_unchanged_bad && mkdir -p $(ECO_DIR)/top_unchanged_bad
	cp $(TOP_ECO_RESULTS)/6_final.v $(ECO_DIR)/top_unchanged_bad/
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ {sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( 480"); done = 1} {print}' \
		$(TOP_ECO_RESULTS)/6_final.def > $(ECO_DIR)/top_unchanged_bad/6_final.def
	! ( $(call top_unchanged,$(ECO_DIR)/top_unchanged_bad) ) | tee $(ECO_DIR)/top_unchanged_bad/check.log
	grep -q '^FAIL  top-unchanged: 6_final.def differs' $(ECO_DIR)/top_unchanged_bad/check.log

# Kept cells and nets
# The changed database must keep every cell and net that release 1.2's
# routed database keeps, the spares and their tie nets among them, so that
# a later change finds them kept. The bad case reads the changed DEF, which
# carries no keep flag.
ECO_KEPT_DIR := $(BUILD)/checks_eco_kept

kept_objects = CHECK_OUT=$(abspath $(2)) $(1) $(call run_layout_script,$(CHANNEL),scripts/kept_objects.tcl)

kept_verdict = \
	start=$$(grep -c . $(1)); missing=$$(LC_ALL=C comm -23 $(1) $(2) | tee $(2).missing | grep -c .); \
	if [ $$start -eq 0 ]; then echo "FAIL  eco-kept: $(1) lists no kept cell or net"; exit 1; fi; \
	if [ $$missing -ne 0 ]; then echo "FAIL  eco-kept: $$missing of $$start kept cells and nets of release 1.2 are not kept in $(2)"; exit 1; fi; \
	echo "PASS  eco-kept: all $$start kept cells and nets of release 1.2 are kept, $$(grep -c . $(2)) in the change"

.PHONY: eco-kept eco-kept-bad
eco-kept: eco-stages
	rm -rf $(ECO_KEPT_DIR) && mkdir -p $(ECO_KEPT_DIR)
	$(call kept_objects,CHECK_ODB=$(abspath $(CHANNEL_RESULTS)/6_final.odb),$(ECO_KEPT_DIR)/start.txt)
	$(call kept_objects,CHECK_ODB=$(abspath $(CHANNEL_ECO_RESULTS)/6_final.odb),$(ECO_KEPT_DIR)/changed.txt)
	$(call kept_verdict,$(ECO_KEPT_DIR)/start.txt,$(ECO_KEPT_DIR)/changed.txt)

eco-kept-bad: eco-kept
	$(call kept_objects,CHECK_DEF=$(abspath $(CHANNEL_ECO_RESULTS)/6_final.def),$(ECO_KEPT_DIR)/from_def.txt)
	! ( $(call kept_verdict,$(ECO_KEPT_DIR)/start.txt,$(ECO_KEPT_DIR)/from_def.txt) ) | tee $(ECO_KEPT_DIR)/bad.log
	grep -q '^FAIL  eco-kept: [0-9]* of [0-9]* kept cells and nets of release 1.2 are not kept' $(ECO_KEPT_DIR)/bad.log

# The spares that the change took are read from its record. They must be
# off their tie nets, and the rest must still reach every cell.
.PHONY: eco-spare-cells
eco-spare-cells: eco-stages
	used=$$(awk '$$1 == "spare" {print $$2}' $(CHANNEL_ECO_RECORD)); \
	held=$$(awk '$$1 == "held" {print $$2}' $(CHANNEL_ECO_RECORD)); \
	retied=$$(awk '$$1 == "retied" {print $$2}' $(CHANNEL_ECO_RECORD)); \
	[ -n "$$used" ] || { echo "FAIL  no spare named in $(CHANNEL_ECO_RECORD)"; exit 1; }; \
	$(call spare_check_used,$(CHANNEL)_eco,$(CHANNEL_ECO_RESULTS)/6_final.def,$(CHANNEL_RESULTS)/spare_cells.txt,$$used,$$held,$$retied)

# ---------------------------------------------------------------------------
# Nets of the change
# ---------------------------------------------------------------------------
# Every net in the change's record is timed at the slow corner on a max-RC
# extraction of the changed DEF, with the partition's functional
# constraints, and held to the slew of the spare nets. A tie net is listed with its figures but
# has no aim. A drive-1 driver whose farthest load lies beyond 12 um, the
# reach of the AND-OR-invert spare at the heaviest input pin, is named for
# information.
ECO_NETS_DIR   := $(BUILD)/checks_eco_nets
ECO_NETS_SPEF  := $(ECO_NETS_DIR)/rc/max.spef
ECO_NETS_BAD   := $(ECO_NETS_DIR)/bad
ECO_NETS_REACH := 12

# The extraction follows the stage's stamp rather than the DEF, which has
# no rule of its own.
$(ECO_NETS_SPEF): $(CHANNEL_ECO_DONE) scripts/extract_rc.tcl flow/common/rc_corners.mk
	$(call check_extract,$@,$(CHANNEL_ECO_RESULTS)/6_final.def,$(CHECK_CHANNEL_LEF))

# Check of record $(1) with SPEF $(2), into report $(3)
eco_nets = \
	python3 -B scripts/eco_nets.py --level $(CHANNEL) --record $(1) --def $(CHANNEL_ECO_RESULTS)/6_final.def \
		--lef $(CHECK_CHANNEL_LEF) --spef $(2) --netlist $(CHANNEL_ECO_RESULTS)/6_final.v --sdc $(CHANNEL_SDC) \
		--timing-liberty $(CHANNEL_SLOW_LIBS) --slew-limit $(SPARE_SLEW) --reach $(ECO_NETS_REACH) --report $(3)

.PHONY: eco-nets eco-nets-bad
eco-nets: $(ECO_NETS_SPEF)
	$(call eco_nets,$(CHANNEL_ECO_RECORD),$(ECO_NETS_SPEF),$(ECO_NETS_DIR)/eco_nets.rpt)

# The cases copy the record and the extraction. The first net that a spare
# gate drives gets 2 pF of wire, a net that the layout lacks is added to
# the record, the first other net loses its parasitics, and a last record
# keeps no net line. The case script writes the names of the nets it took.
ECO_NETS_ABSENT_NET := eco_no_such_net

eco-nets-bad: $(ECO_NETS_SPEF)
	rm -rf $(ECO_NETS_BAD) && mkdir -p $(ECO_NETS_BAD)
	python3 tests/cases/eco_nets_cases.py $(CHANNEL_ECO_RECORD) $(ECO_NETS_SPEF) $(ECO_NETS_BAD) $(ECO_NETS_ABSENT_NET)
	! $(call eco_nets,$(CHANNEL_ECO_RECORD),$(ECO_NETS_BAD)/slew.spef,$(ECO_NETS_BAD)/slew.rpt) > $(ECO_NETS_BAD)/slew.log
	! $(call eco_nets,$(ECO_NETS_BAD)/absent.txt,$(ECO_NETS_SPEF),$(ECO_NETS_BAD)/absent.rpt) > $(ECO_NETS_BAD)/absent.log
	! $(call eco_nets,$(CHANNEL_ECO_RECORD),$(ECO_NETS_BAD)/unannotated.spef,$(ECO_NETS_BAD)/unannotated.rpt) \
		> $(ECO_NETS_BAD)/unannotated.log
	! $(call eco_nets,$(ECO_NETS_BAD)/no_nets.txt,$(ECO_NETS_SPEF),$(ECO_NETS_BAD)/no_nets.rpt) > $(ECO_NETS_BAD)/no_nets.log
	grep "^FAIL  eco-nets/$(CHANNEL): net $$(cat $(ECO_NETS_BAD)/slew.net) slew [0-9.]* ns at .* over [0-9.]* ns" \
		$(ECO_NETS_BAD)/slew.log
	grep '^FAIL  eco-nets/$(CHANNEL): net $(ECO_NETS_ABSENT_NET) not in the DEF' $(ECO_NETS_BAD)/absent.log
	grep '^FAIL  eco-nets/$(CHANNEL): net $(ECO_NETS_ABSENT_NET) not in the netlist' $(ECO_NETS_BAD)/absent.log
	grep "^FAIL  eco-nets/$(CHANNEL): net $$(cat $(ECO_NETS_BAD)/unannotated.net) unannotated" $(ECO_NETS_BAD)/unannotated.log
	grep '^FAIL  eco-nets/$(CHANNEL) cannot run: no net line in ' $(ECO_NETS_BAD)/no_nets.log

# The bad case leaves out the record's held and retied lines, so the
# aoi's low input and the mux's new tie must fail.
.PHONY: eco-spare-cells-bad
eco-spare-cells-bad: eco-stages
	used=$$(awk '$$1 == "spare" {print $$2}' $(CHANNEL_ECO_RECORD)); \
	! ( $(call spare_check_used,$(CHANNEL)_eco_bad,$(CHANNEL_ECO_RESULTS)/6_final.def,$(CHANNEL_RESULTS)/spare_cells.txt,$$used) ) \
		| tee $(CHECKS_DIR)/$(CHANNEL)_eco_bad.log
	grep -q '^FAIL  .*spare_[0-9]*_aoi/B1 used but still on spare_[0-9]*_low_1' $(CHECKS_DIR)/$(CHANNEL)_eco_bad.log
	grep -q '^FAIL  .*spare_[0-9]*_mux/A0 on spare_[0-9]*_low_2, placed on spare_[0-9]*_low_1' $(CHECKS_DIR)/$(CHANNEL)_eco_bad.log

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# make signoff runs the change after release 1.2: its stages, the command on
# the changed partition and then on the top with it, and the project's own
# checks on the changed design with their bad cases.
ECO_CHECKS := eco-compare eco-top-unchanged eco-nets eco-kept eco-guard eco-guard-release-1-2 eco-guard-survivor-17 \
              eco-test-modes eco-scan-shift-top eco-shift-capture eco-flat-timing eco-shift-ir \
              eco-area-shares eco-sram-outputs eco-spare-cells \
              eco-wires-bad eco-compare-bad eco-nets-bad eco-kept-bad eco-spare-cells-bad eco-top-unchanged-bad

SIGNOFF_PARTS += eco-stages snare_channel_eco-signoff snare_top_eco-signoff $(ECO_CHECKS)

.PHONY: snare_channel_eco-signoff snare_top_eco-signoff
snare_channel_eco-signoff snare_top_eco-signoff: %-signoff: eco-rtl
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) | tee $(SIGNOFF_LOGS)/$*-signoff.verdict
	tail -n 1 $(SIGNOFF_LOGS)/$*-signoff.verdict | grep -q '^SIGNOFF PASS'

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The change's corner of the partition, from its spare group to the command
# decode, with the changed nets highlighted, drawn by OpenROAD from the DEF.
ECO_PICTURE_AREA := 680 20 800 170

.PHONY: eco-picture
eco-picture: eco-stages
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANNEL_ECO_RESULTS)/6_final.def PICTURE_PNG=runs/snare_channel_eco.png \
	PICTURE_RECORD=$(CHANNEL_ECO_RECORD) PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHANNEL_MACRO_LEF)" \
	openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/snare_channel/eco_picture.tcl
