# ============================================================================
# eco_bench.mk
# Command-guard testbench of the channel change
# ============================================================================

ECO_GUARD_WORK     := $(TEST_WORK)/eco_guard
ECO_GUARD_TB       := tests/eco/command_guard_tb.sv
ECO_GUARD_MISMATCH := guard (.* differs from the clean run

eco_guard_rtl_files     = $(1) $(CHANNEL_MODELS) tb/models/sg13g2_slgcp_1.sv $(ECO_GUARD_TB)
eco_guard_netlist_files = $(KIT_MODELS) $(CHANNEL_MODELS) $(1) $(ECO_GUARD_TB)

.PHONY: eco-guard eco-guard-rtl eco-guard-netlist eco-guard-bad eco-guard-survivor-17 \
        eco-guard-release-1-2 eco-guard-release-1-2-rtl eco-guard-release-1-2-netlist eco-guard-release-1-2-bad

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
# Run $(1) with simulator command $(2) passes on exit 0 with BENCH PASS as
# the last line of its log.
eco_guard_pass = \
	log=$(ECO_GUARD_WORK)/$(1).log; \
	$(2) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $$log; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
		echo "PASS  $(1): exit 0, BENCH PASS"; \
	else \
		echo "FAIL  $(1): exit $$status, see $$log"; exit 1; \
	fi

# Run $(1) is expected to fail. A crash or a time-out exits non-zero too,
# so the log must also hold the bench's report of a difference at one of
# the guard's points.
eco_guard_fail = \
	log=$(ECO_GUARD_WORK)/$(1).log; \
	$(2) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $$log; \
	if [ $$status -ne 0 ] && grep -q '$(ECO_GUARD_MISMATCH)' $$log && ! grep -qx 'BENCH PASS' $$log; then \
		echo "PASS  $(1): fails as expected, exit $$status, $$(grep -c '$(ECO_GUARD_MISMATCH)' $$log) differences reported"; \
	else \
		echo "FAIL  $(1): exit $$status without a reported difference from the clean run, see $$log"; exit 1; \
	fi

eco_guard_netlist_present = \
	test -f $(1) || { echo "FAIL  $(2): routed netlist $(1) is missing"; exit 1; }

# ---------------------------------------------------------------------------
# Changed partition
# ---------------------------------------------------------------------------

eco-guard: eco-guard-rtl eco-guard-netlist

eco-guard-rtl: eco-rtl
	mkdir -p $(ECO_GUARD_WORK)
	$(call eco_guard_pass,rtl_changed,$(call run_sim,command_guard_tb,$(call eco_guard_rtl_files,$(ECO_CHANNEL_RTL))))

eco-guard-netlist: | $(CHANNEL_ECO_DONE)
	mkdir -p $(ECO_GUARD_WORK)
	$(call eco_guard_netlist_present,$(CHANNEL_ECO_ROUTED),routed_changed)
	$(call eco_guard_pass,routed_changed,$(call run_gate_sim,command_guard_tb,$(call eco_guard_netlist_files,$(CHANNEL_ECO_ROUTED))))

# The bad case gives the pass verdict release 1.2's RTL, which it must
# reject.
eco-guard-bad:
	mkdir -p $(ECO_GUARD_WORK)
	! ( $(call eco_guard_pass,bad_rtl_1_2,$(call run_sim,command_guard_tb,$(call eco_guard_rtl_files,$(CHANNEL_RTL)))) )

# ---------------------------------------------------------------------------
# Release 1.2
# ---------------------------------------------------------------------------

eco-guard-release-1-2: eco-guard-release-1-2-rtl eco-guard-release-1-2-netlist

eco-guard-release-1-2-rtl:
	mkdir -p $(ECO_GUARD_WORK)
	$(call eco_guard_fail,rtl_1_2,$(call run_sim,command_guard_tb,$(call eco_guard_rtl_files,$(CHANNEL_RTL))))

eco-guard-release-1-2-netlist:
	mkdir -p $(ECO_GUARD_WORK)
	$(call eco_guard_netlist_present,$(CHANNEL_ROUTED),routed_1_2)
	$(call eco_guard_fail,routed_1_2,$(call run_gate_sim,command_guard_tb,$(call eco_guard_netlist_files,$(CHANNEL_ROUTED))))

# The bad case gives the expected-failure verdict the patched RTL, on
# which the bench passes, so the verdict must fail.
eco-guard-release-1-2-bad: eco-rtl
	mkdir -p $(ECO_GUARD_WORK)
	! ( $(call eco_guard_fail,bad_rtl_changed,$(call run_sim,command_guard_tb,$(call eco_guard_rtl_files,$(ECO_CHANNEL_RTL)))) )

# ---------------------------------------------------------------------------
# Survivor 17 of the top's mutants
# ---------------------------------------------------------------------------
# The top's bench never sends an arm to a searching channel, so a mutant
# that drops the arm's guard survives there. The partition's bench must
# fail on it.
eco-guard-survivor-17: eco-rtl
	mkdir -p $(ECO_GUARD_WORK)/survivor_17
	patch -s -o - $(ECO_RTL_DIR)/snare_channel_ctrl.sv tests/cases/eco_arm_unguarded.patch \
		> $(ECO_GUARD_WORK)/survivor_17/snare_channel_ctrl.sv
	$(call eco_guard_fail,survivor_17,$(call run_sim,command_guard_tb,$(call eco_guard_rtl_files,$(subst $(ECO_RTL_DIR)/snare_channel_ctrl.sv,$(ECO_GUARD_WORK)/survivor_17/snare_channel_ctrl.sv,$(ECO_CHANNEL_RTL)))))
