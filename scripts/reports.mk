# ============================================================================
# reports.mk
# Static drop and hold reports for integration
# ============================================================================

REPORTS_OUT ?= $(BUILD)/handoff/reports
SIGNOFF_OUT ?= $(BUILD)/signoff

# Sign-off run of each level under SIGNOFF_OUT
SIGNOFF_RUN_$(CHANNEL) ?= $(CHANNEL)
SIGNOFF_RUN_$(TOP)     ?= $(TOP)

.PHONY: reports reports-bad reports-excerpt ir-report ir-report-bad hold-report hold-report-bad \
        hit-loop hit-loop-bad phase-exceptions phase-exceptions-bad worst-paths flat-exceptions flat-exceptions-bad \
        port-slacks port-slacks-bad

reports: ir-report hold-report hit-loop
reports-bad: ir-report-bad hold-report-bad hit-loop-bad

# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------
# The functional peak comes from each level's sign-off run, and the shift
# load from a session of scripts/shift_ir.tcl, as in shift-ir. Both are
# taken at 1.25 times the load against the level's share, and the larger
# loads of the two levels are added against the 2% limit.
IR_REPORT := $(REPORTS_OUT)/ir

# Summary of the sign-off runs in folder $(1) and the shift sessions in
# folder $(2), into folder $(3)
ir_summary = \
	python3 scripts/reports/ir_report.py --out $(3) \
		$(foreach level,$(CHANNEL) $(TOP),--level $(level) --limits signoff/$(level).limits.toml \
			--signoff $(1)/$(SIGNOFF_RUN_$(level)) --shift $(2)/$(level) \
			--def $(FINAL_DEF_$(level)))

# Shift sessions of both levels, into folder $(1)
ir_shift_channel = \
	$(call shift_ir_session,$(CHANNEL),0.6,shift_clk,$(CHECK_CHANNEL_LEF),$(CHANNEL_TYP_LIBS),IR_OUT=$(1)/$(CHANNEL) \
		IR_POWER_OUT=$(1)/$(CHANNEL)/power.txt) > $(1)/$(CHANNEL)/session.log 2>&1
ir_shift_top = \
	$(call shift_ir_session,$(TOP),1.0,shift_ph0,$(CHECK_TOP_LEF),$(TOP_TYP_LIBS),IR_OUT=$(1)/$(TOP) \
		IR_PARTITION_POWER=$(1)/$(CHANNEL)/power.txt) > $(1)/$(TOP)/session.log 2>&1

# A share missed fails the session, and the summary then says so.
ir-report: $(FLAT_SPEFS)
	rm -rf $(IR_REPORT) && mkdir -p $(IR_REPORT)/shift/$(CHANNEL) $(IR_REPORT)/shift/$(TOP)
	-$(call ir_shift_channel,$(IR_REPORT)/shift)
	-$(call ir_shift_top,$(IR_REPORT)/shift)
	git describe --always --dirty > $(IR_REPORT)/commit
	$(call ir_summary,$(SIGNOFF_OUT),$(IR_REPORT)/shift,$(IR_REPORT))

# The bad case hands the summary a partition sign-off report whose drops
# have lost their figures, and no top sign-off report at all, beside the
# shift sessions of ir-report. Each must stop the summary.
IR_BAD := $(REPORTS_OUT)/ir_bad

ir-report-bad:
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/signoff/$(CHANNEL) $(IR_BAD)/signoff/$(TOP)
	sed 's/"text": "[0-9.]* % (at most/"text": "(at most/' $(SIGNOFF_OUT)/$(CHANNEL)/report.json \
		> $(IR_BAD)/signoff/$(CHANNEL)/report.json
	! cmp -s $(SIGNOFF_OUT)/$(CHANNEL)/report.json $(IR_BAD)/signoff/$(CHANNEL)/report.json
	ln -s $(abspath $(SIGNOFF_OUT)/$(CHANNEL)/ir) $(IR_BAD)/signoff/$(CHANNEL)/ir
	! $(call ir_summary,$(IR_BAD)/signoff,$(IR_REPORT)/shift,$(IR_BAD)) | tee $(IR_BAD)/summary.log
	grep '^ERROR .*report.json: cannot parse the VDD drop of $(CHANNEL)' $(IR_BAD)/summary.log
	grep '^ERROR .*cannot read $(IR_BAD)/signoff/$(TOP)/report.json' $(IR_BAD)/summary.log
	test ! -e $(IR_BAD)/ir_summary.txt

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# Each level is timed from its routed DEF, and the two flat, in a session
# for each mode and corner: the slow corner with the max RC extraction and
# the fast corner with the min RC one. The top reads the partition's
# Liberty view of the corner.
HOLD_REPORT   := $(REPORTS_OUT)/hold
HOLD_MODES    := func shift capture
HOLD_SESSIONS := $(foreach level,$(CHANNEL) $(TOP) flat,$(foreach mode,$(HOLD_MODES),$(foreach corner,slow fast,$(level).$(mode).$(corner))))

hold_lefs_$(CHANNEL) = $(CHECK_CHANNEL_LEF)
hold_lefs_$(TOP)     = $(CHECK_TOP_LEF)
hold_libs_$(CHANNEL) = $(call flat_cell_libs,$(1)) \
                       $(foreach m,$(CHANNEL_MACROS),$(SRAM_DIR)/lib/$(m)_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C).lib)
hold_libs_$(TOP)     = $(call flat_cell_libs,$(1)) \
                       $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C).lib) \
                       $(CHANNEL_VIEWS)/$(CHANNEL)_$(1).lib

# Session of level $(1) in mode $(2) at corner $(3), with more settings $(4)
hold_session = \
	HOLD_LABEL=$(1)/$(2)/$(3) HOLD_REPORT=$(HOLD_REPORT)/$(1)_$(2)_$(3).rpt \
	HOLD_LEFS="$(hold_lefs_$(1))" HOLD_DEF=$(FINAL_DEF_$(1)) \
	HOLD_LIBS="$(call hold_libs_$(1),$(3))" \
	HOLD_SDC="constraints/$(1)_$(2).sdc constraints/$(1)_ports.sdc" \
	HOLD_SPEF=$(CHECKS_DIR)/$(1)/$(call flat_rc,$(3)).spef \
	$(4) openroad -no_init -no_splash -threads 1 -exit scripts/reports/hold_level.tcl

# The flat sessions are those of flat-timing, which hand over to the hold
# paths once the constraints are read.
hold_flat_session = \
	$(call flat_session,$(1),$(2),FLAT_REPORT=scripts/reports/hold_paths.tcl \
		HOLD_LABEL=flat/$(1)/$(2) HOLD_REPORT=$(HOLD_REPORT)/flat_$(1)_$(2).rpt)

# Every session runs, and the summary needs each one's report.
hold-report: $(FLAT_SPEFS)
	rm -rf $(HOLD_REPORT) && mkdir -p $(HOLD_REPORT)/logs
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(CHECK_JOBS) $(addprefix hold-session-,$(HOLD_SESSIONS))
	git describe --always --dirty > $(HOLD_REPORT)/commit
	python3 scripts/reports/hold_summary.py --out $(HOLD_REPORT)/hold_summary \
		$(foreach session,$(HOLD_SESSIONS),$(HOLD_REPORT)/$(subst .,_,$(session)).rpt)

hold-session-flat.%:
	$(call hold_flat_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*))) > $(HOLD_REPORT)/logs/flat.$*.log 2>&1

hold-session-%:
	$(call hold_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*))) \
		> $(HOLD_REPORT)/logs/$*.log 2>&1

# The bad cases time the partition without its parasitics, and then with
# constraints that hold one virtual clock and so time no path, and the
# summary is handed an empty report. Each must fail on its own line.
HOLD_BAD := $(REPORTS_OUT)/hold_bad

hold-report-bad:
	rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)
	! $(call hold_session,$(CHANNEL),func,fast,HOLD_SPEF=$(HOLD_BAD)/missing.spef HOLD_REPORT=$(HOLD_BAD)/spef.rpt) \
		> $(HOLD_BAD)/spef.log 2>&1
	grep '^FAIL  hold/$(CHANNEL)/func/fast cannot run: .*missing.spef is missing' $(HOLD_BAD)/spef.log
	echo 'create_clock -name virtual_clk -period 10' > $(HOLD_BAD)/virtual.sdc
	! $(call hold_session,$(CHANNEL),func,fast,HOLD_SDC=$(HOLD_BAD)/virtual.sdc HOLD_REPORT=$(HOLD_BAD)/virtual.rpt) \
		> $(HOLD_BAD)/virtual.log 2>&1
	grep '^FAIL  hold/$(CHANNEL)/func/fast: no timed hold path' $(HOLD_BAD)/virtual.log
	: > $(HOLD_BAD)/empty.rpt
	! python3 scripts/reports/hold_summary.py --out $(HOLD_BAD)/hold_summary $(HOLD_BAD)/empty.rpt \
		| tee $(HOLD_BAD)/summary.log
	grep '^ERROR  hold report: .*empty.rpt lacks its session' $(HOLD_BAD)/summary.log

# ---------------------------------------------------------------------------
# Run-record excerpt
# ---------------------------------------------------------------------------
# Both summaries as tables for a run record, with the commit each report
# was made at.
reports-excerpt:
	python3 scripts/reports/excerpt.py --ir $(IR_REPORT)/ir_summary.csv --hold $(HOLD_REPORT)/hold_summary.csv

# ---------------------------------------------------------------------------
# Hit loop
# ---------------------------------------------------------------------------
# The worst setup path into each copy's hit_ready, split at the partition
# pins, in the top's functional session at the slow corner. The bad case
# names the copies wrongly, so that no hit_ready pin is found.
HIT_REPORT := $(REPORTS_OUT)/hit_loop

hit_loop_session = \
	$(call hold_session,$(TOP),func,slow,LEVEL_REPORT_SCRIPT=scripts/reports/hit_loop.tcl HOLD_REPORT=$(1) $(2))

hit-loop: $(FLAT_SPEFS)
	rm -rf $(HIT_REPORT) && mkdir -p $(HIT_REPORT)
	git describe --always --dirty > $(HIT_REPORT)/commit
	$(call hit_loop_session,$(HIT_REPORT)/hit_loop.rpt) 2>&1 | tee $(HIT_REPORT)/session.log

hit-loop-bad: $(FLAT_SPEFS)
	rm -rf $(HIT_REPORT)_bad && mkdir -p $(HIT_REPORT)_bad
	! $(call hit_loop_session,$(HIT_REPORT)_bad/hit_loop.rpt,HIT_LOOP_COPIES=u_chanel?) \
		> $(HIT_REPORT)_bad/session.log 2>&1
	grep '^FAIL  hit-loop/$(TOP)/func/slow: no hit_ready pin of a partition copy found' $(HIT_REPORT)_bad/session.log

# ---------------------------------------------------------------------------
# Shift phase exceptions
# ---------------------------------------------------------------------------
# The setup endpoints that the phase-crossing false paths of the shift mode
# and of the flow's merged constraints cover, in both the earlier form by
# partition cell and the present one through the functional pins. The
# first session of a mode reads its constraints less the two setup-only
# false paths that make up those exceptions, and fails when any other
# number of lines is left out. The second reads them whole, and fails when
# a way of the present form keeps a timed setup path. The bad cases hand
# the first session the capture constraints, which have no such line, and
# the second the shift constraints without the exceptions.
PHASE_REPORT := $(REPORTS_OUT)/phase_exceptions
PHASE_MODES  := shift flow

# Sessions of the top for mode file $(1) into reports $(2).*
phase_session = \
	grep -v '^ *set_false_path -setup ' constraints/$(TOP)_$(1).sdc > $(2).sdc && \
	test $$(( $$(wc -l < constraints/$(TOP)_$(1).sdc) - $$(wc -l < $(2).sdc) )) -eq 2 && \
	$(call hold_session,$(TOP),$(1),slow,LEVEL_REPORT_SCRIPT=scripts/reports/phase_exceptions.tcl PHASE_CONSTRAINTS=open \
		HOLD_LABEL=$(TOP)/$(1) HOLD_REPORT=$(2).rpt HOLD_SDC="$(2).sdc constraints/$(TOP)_ports.sdc") && \
	$(call hold_session,$(TOP),$(1),slow,LEVEL_REPORT_SCRIPT=scripts/reports/phase_exceptions.tcl PHASE_CONSTRAINTS=whole \
		HOLD_LABEL=$(TOP)/$(1)/whole HOLD_REPORT=$(2)_whole.rpt)

phase-exceptions: $(FLAT_SPEFS)
	rm -rf $(PHASE_REPORT) && mkdir -p $(PHASE_REPORT)
	git describe --always --dirty > $(PHASE_REPORT)/commit
	for mode in $(PHASE_MODES); do \
		( $(call phase_session,$${mode},$(PHASE_REPORT)/$${mode}) ) > $(PHASE_REPORT)/$${mode}.log 2>&1 || exit 1; \
		grep '^PASS' $(PHASE_REPORT)/$$mode.log; \
	done

phase-exceptions-bad: $(FLAT_SPEFS)
	rm -rf $(PHASE_REPORT)_bad && mkdir -p $(PHASE_REPORT)_bad
	! ( $(call phase_session,capture,$(PHASE_REPORT)_bad/capture) ) > $(PHASE_REPORT)_bad/capture.log 2>&1
	test ! -e $(PHASE_REPORT)_bad/capture.rpt
	grep -v '^ *set_false_path -setup ' constraints/$(TOP)_shift.sdc > $(PHASE_REPORT)_bad/shift_open.sdc
	! $(call hold_session,$(TOP),shift,slow,LEVEL_REPORT_SCRIPT=scripts/reports/phase_exceptions.tcl PHASE_CONSTRAINTS=whole \
		HOLD_LABEL=$(TOP)/shift/whole HOLD_REPORT=$(PHASE_REPORT)_bad/shift_whole.rpt \
		HOLD_SDC="$(PHASE_REPORT)_bad/shift_open.sdc constraints/$(TOP)_ports.sdc") > $(PHASE_REPORT)_bad/shift_whole.log 2>&1
	grep '^FAIL  phase-exceptions/$(TOP)/shift/whole: u_channel1 functional outputs keeps' $(PHASE_REPORT)_bad/shift_whole.log

# ---------------------------------------------------------------------------
# Slacks of the test ports and of the partitions' reset pins
# ---------------------------------------------------------------------------
# The worst setup slack at the slow corner and hold slack at the fast one
# from the ring data and scan inputs in capture mode, and the worst setup
# slack into the reset pin of each partition copy on phases 1 to 3 under
# the flow's merged constraints, which time those pins. The bad case names
# a port group that matches nothing.
PORT_REPORT := $(REPORTS_OUT)/port_slacks
PORT_INPUTS := ring_in_data=ring_in_data* scan_in=scan_in*
PORT_RESETS := $(foreach k,1 2 3,rst_n_$(k)=u_channel$(k)/rst_n)

port-slacks: $(FLAT_SPEFS)
	rm -rf $(PORT_REPORT) && mkdir -p $(PORT_REPORT)
	git describe --always --dirty > $(PORT_REPORT)/commit
	$(call hold_session,$(TOP),capture,slow,LEVEL_REPORT_SCRIPT=scripts/reports/port_slacks.tcl PORT_DELAY=max \
		PORT_FROM="$(PORT_INPUTS)" HOLD_REPORT=$(PORT_REPORT)/capture_slow.rpt) > $(PORT_REPORT)/capture_slow.log 2>&1
	$(call hold_session,$(TOP),capture,fast,LEVEL_REPORT_SCRIPT=scripts/reports/port_slacks.tcl PORT_DELAY=min \
		PORT_FROM="$(PORT_INPUTS)" HOLD_REPORT=$(PORT_REPORT)/capture_fast.rpt) > $(PORT_REPORT)/capture_fast.log 2>&1
	$(call hold_session,$(TOP),flow,slow,LEVEL_REPORT_SCRIPT=scripts/reports/port_slacks.tcl PORT_DELAY=max \
		PORT_TO="$(PORT_RESETS)" HOLD_REPORT=$(PORT_REPORT)/flow_slow.rpt) > $(PORT_REPORT)/flow_slow.log 2>&1
	cat $(PORT_REPORT)/*.rpt

port-slacks-bad: $(FLAT_SPEFS)
	rm -rf $(PORT_REPORT)_bad && mkdir -p $(PORT_REPORT)_bad
	! $(call hold_session,$(TOP),capture,slow,LEVEL_REPORT_SCRIPT=scripts/reports/port_slacks.tcl PORT_DELAY=max \
		PORT_FROM="ring_in_data=ring_in_dta*" HOLD_REPORT=$(PORT_REPORT)_bad/capture_slow.rpt) > $(PORT_REPORT)_bad/capture_slow.log 2>&1
	grep '^FAIL  port-slacks/$(TOP)/capture/slow: ring_in_data (ring_in_dta\*) matches nothing' $(PORT_REPORT)_bad/capture_slow.log
	test ! -e $(PORT_REPORT)_bad/capture_slow.rpt

# ---------------------------------------------------------------------------
# Worst setup paths
# ---------------------------------------------------------------------------
# The five worst setup endpoints of the top in each mode at the slow corner,
# with the partition's slow view.
WORST_REPORT := $(REPORTS_OUT)/worst_paths

worst-paths: $(FLAT_SPEFS)
	rm -rf $(WORST_REPORT) && mkdir -p $(WORST_REPORT)
	git describe --always --dirty > $(WORST_REPORT)/commit
	for mode in $(HOLD_MODES); do \
		$(call hold_session,$(TOP),$$mode,slow,LEVEL_REPORT_SCRIPT=scripts/reports/worst_paths.tcl \
			HOLD_REPORT=$(WORST_REPORT)/$$mode.rpt) > $(WORST_REPORT)/$$mode.log 2>&1 || exit 1; \
		cat $(WORST_REPORT)/$$mode.rpt; \
	done

# ---------------------------------------------------------------------------
# Flat false paths to partition pins
# ---------------------------------------------------------------------------
# Flat timing reads a false path to partition pins as one through them.
# For each mode, the flat session at the slow corner and the top's own
# session with the partition's views each keep those false paths unset and
# list the endpoints that they reach, and the summary sets the two lists
# side by side. A flat endpoint inside the copy whose pins an exception
# names stands behind the pins that the top excepts. Any other is excepted
# flat only. The bad case names a mode without a constraint file, and then
# hands the summary a flat list cut short.
EXCEPTED_REPORT := $(REPORTS_OUT)/flat_exceptions
EXCEPTED_MODES  := func shift capture

# Sessions of mode $(1) into folder $(2)
excepted_flat_session = \
	$(call flat_session,$(1),slow,FLAT_EXCEPTIONS=open FLAT_REPORT=scripts/reports/excepted_endpoints.tcl \
		EXCEPTED_LABEL=flat/$(1) EXCEPTED_REPORT=$(2)/flat_$(1).rpt)
excepted_top_session = \
	$(call hold_session,$(TOP),$(1),slow,LEVEL_SDC_SCRIPT=scripts/reports/partition_false_paths.tcl \
		LEVEL_REPORT_SCRIPT=scripts/reports/excepted_endpoints.tcl EXCEPTED_LABEL=top/$(1) EXCEPTED_REPORT=$(2)/top_$(1).rpt)

# Summary of the modes $(1) in folder $(2)
excepted_summary = \
	python3 scripts/reports/excepted_endpoints.py --out $(2) \
		$(foreach mode,$(1),--mode $(mode) $(2)/flat_$(mode).rpt $(2)/top_$(mode).rpt)

flat-exceptions: $(FLAT_SPEFS)
	rm -rf $(EXCEPTED_REPORT) && mkdir -p $(EXCEPTED_REPORT)/logs
	git describe --always --dirty > $(EXCEPTED_REPORT)/commit
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(CHECK_JOBS) \
		$(foreach mode,$(EXCEPTED_MODES),excepted-session-flat.$(mode) excepted-session-top.$(mode))
	$(call excepted_summary,$(EXCEPTED_MODES),$(EXCEPTED_REPORT)) | tee $(EXCEPTED_REPORT)/summary.log

excepted-session-flat.%:
	$(call excepted_flat_session,$*,$(EXCEPTED_REPORT)) > $(EXCEPTED_REPORT)/logs/flat_$*.log 2>&1

excepted-session-top.%:
	$(call excepted_top_session,$*,$(EXCEPTED_REPORT)) > $(EXCEPTED_REPORT)/logs/top_$*.log 2>&1

EXCEPTED_BAD := $(EXCEPTED_REPORT)_bad

flat-exceptions-bad: $(FLAT_SPEFS)
	rm -rf $(EXCEPTED_BAD) && mkdir -p $(EXCEPTED_BAD)
	! $(call excepted_flat_session,scan,$(EXCEPTED_BAD)) > $(EXCEPTED_BAD)/flat_scan.log 2>&1
	grep '^FAIL  flat/scan/slow cannot run: constraints/$(TOP)_scan.sdc is missing' $(EXCEPTED_BAD)/flat_scan.log
	! $(call excepted_top_session,scan,$(EXCEPTED_BAD)) > $(EXCEPTED_BAD)/top_scan.log 2>&1
	grep '^FAIL  hold/$(TOP)/scan/slow cannot run: constraints/$(TOP)_scan.sdc is missing' $(EXCEPTED_BAD)/top_scan.log
	! $(call excepted_summary,scan,$(EXCEPTED_BAD)) | tee $(EXCEPTED_BAD)/summary_scan.log
	grep '^FAIL  flat-exceptions/scan: cannot read .*flat_scan.rpt' $(EXCEPTED_BAD)/summary_scan.log
	head -n -1 $(EXCEPTED_REPORT)/flat_shift.rpt > $(EXCEPTED_BAD)/flat_shift.rpt
	cp $(EXCEPTED_REPORT)/top_shift.rpt $(EXCEPTED_BAD)/top_shift.rpt
	! $(call excepted_summary,shift,$(EXCEPTED_BAD)) | tee $(EXCEPTED_BAD)/summary_shift.log
	grep '^FAIL  flat-exceptions/shift: .*flat_shift.rpt lacks its closing line' $(EXCEPTED_BAD)/summary_shift.log

# ---------------------------------------------------------------------------
# Power by unit
# ---------------------------------------------------------------------------
# The sign-off command's power at the peak window of each level, split by
# unit, from the runs in POWER_RUNS, partition first (runs/power_release_1_4.rst).
# The bad case cuts the partition's instance table short.
POWER_RUNS   ?= $(CHANNEL) $(TOP)
POWER_NEEDED := u_tree.g_l0=64 u_tree.g_l1=64 u_hit_merger.u_buffer.u_sram_=0
POWER_OUT    := $(BUILD)/power_units

power_level = --level $(1) $(BUILD)/signoff/$(2)/report.json $(or $(3),$(BUILD)/signoff/$(2)/power/instances.tsv) \
	$(addprefix $(BUILD)/signoff/$(2)/,power/clocks.log activity/activity.tcl layout/final.def)
power_units = \
	python3 scripts/power_units.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(foreach macro,0 1 2 3,--liberty $(BUILD)/signoff/$(word 2,$(POWER_RUNS))/power/macro$(macro).lib) \
		$(call power_level,$(CHANNEL),$(word 1,$(POWER_RUNS)),$(1)) \
		$(call power_level,$(TOP),$(word 2,$(POWER_RUNS))) \
		$(addprefix --needed ,$(POWER_NEEDED))

.PHONY: power-units power-units-bad
power-units:
	mkdir -p $(POWER_OUT)
	$(call power_units) | tee $(POWER_OUT)/power_units.txt; test $${PIPESTATUS[0]} -eq 0

power-units-bad:
	mkdir -p $(POWER_OUT)
	head -n 60000 $(BUILD)/signoff/$(word 1,$(POWER_RUNS))/power/instances.tsv > $(POWER_OUT)/instances_cut.tsv
	! $(call power_units,$(POWER_OUT)/instances_cut.tsv) > $(POWER_OUT)/bad.log
	grep -q '^FAIL  $(CHANNEL): cannot run: .*instances_cut.tsv holds [0-9]* of the [0-9]* instances' $(POWER_OUT)/bad.log
