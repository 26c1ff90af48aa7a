# ============================================================================
# mutant_proofs.mk
# Equivalence proofs of surviving mutants
# ============================================================================

# The including Makefile keeps its default goal, even when this file comes
# before its first target.
MUTANT_SAVED_GOAL := $(.DEFAULT_GOAL)

MUTANT_PROOFS_DIR = $(BUILD)/mutant_proofs
MUTANT_WALL_S    ?= 1800

MUTANT_CELL_LIB  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_CELL_LEF  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MUTANT_DONT_USE  = $(SYNTHESIS_DONT_USE)

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
# Each level names its top, its files, the file that its patch changes, its
# macros, its boxes, the inputs held at 0 and, where the default does not
# serve, the power-up of registers that no reset sets.

# Leaf scanner
SCANNER_PROOF_TOP     = snare_leaf_scanner
SCANNER_PROOF_FILES   = rtl/snare_pkg.sv rtl/snare_leaf_scanner.sv
SCANNER_PROOF_TARGET  = rtl/snare_leaf_scanner.sv
SCANNER_PROOF_MACROS  =
SCANNER_PROOF_BOXES   =
SCANNER_PROOF_HELD    =
SCANNER_PROOF_UNSET   =

# Partition
# The L0 arrays are cut at their read data, so that an extra read shows in
# the read data register and not at the pins of a box.
PARTITION_PROOF_TOP    = snare_channel
PARTITION_PROOF_FILES  = $(subst rtl/snare_sram_512x64.sv,tests/mutant_proofs/snare_sram_512x64_cut.sv,$(CHANNEL_RTL))
PARTITION_PROOF_TARGET = rtl/snare_tree.sv
PARTITION_PROOF_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist
PARTITION_PROOF_BOXES  = snare_sram_512x64_array
PARTITION_PROOF_HELD   = scan_en test_mode
PARTITION_PROOF_UNSET  =

# Partition under the top's command order
TREE_PROOF_TOP    = snare_channel_commanded
TREE_PROOF_FILES  = $(PARTITION_PROOF_FILES) tests/mutant_proofs/snare_channel_commanded.sv
TREE_PROOF_TARGET = $(PARTITION_PROOF_TARGET)
TREE_PROOF_MACROS = $(PARTITION_PROOF_MACROS)
TREE_PROOF_BOXES  = $(PARTITION_PROOF_BOXES)
TREE_PROOF_HELD   = $(PARTITION_PROOF_HELD)
TREE_PROOF_UNSET  =

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------
# Each proof gives its name, level, patch and direction. Mode replace shows
# only that every run of the candidate is a run of the reference, so each
# survivor is proved with the RTL as the reference (forward) and with the
# mutant as the reference (reverse). The scanner's bad case is mutant 23 of
# the partition's draw, which sign-off caught. The bad case of the wrapper
# level reads the L0 macros at the neighbouring address, so that a
# difference shows at the arrays' address pins only once a search under
# the top's command order reads L0.
MUTANT_PROOFS     = scanner_idle_event:SCANNER:scanner_idle_event:forward \
                    scanner_idle_event_reverse:SCANNER:scanner_idle_event:reverse \
                    tree_l0_read_level:TREE:tree_l0_read_level:forward \
                    tree_l0_read_level_reverse:TREE:tree_l0_read_level:reverse \
                    tree_l0_read_level_bare:PARTITION:tree_l0_read_level:forward \
                    tree_l0_read_level_bare_reverse:PARTITION:tree_l0_read_level:reverse
MUTANT_PROOFS_BAD = scanner_class_load:SCANNER:scanner_class_load:forward \
                    tree_l0_read_address:TREE:tree_l0_read_address:forward \
                    tree_l0_read_address_bare:PARTITION:tree_l0_read_address:forward

# Mutant 4 of the partition's draw and a read-data select one cycle early
# differ only through the walkers, deeper than the check reached (exit 2).
# The bare partition ignores an arm or a release during a search, so
# survivor 8 is proved there as under the top's command order.
MUTANT_DEEP       = tree_root_child:TREE:tree_root_child:forward \
                    tree_l0_select_early:TREE:tree_l0_select_early:forward

proof_field = $(word $(2),$(subst :, ,$(1)))

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
# Libraries of level $(1)
proof_libs = $(MUTANT_CELL_LIB) $(foreach m,$($(1)_PROOF_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
proof_lefs = $(MUTANT_CELL_LEF) $(foreach m,$($(1)_PROOF_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# Files of level $(1) with its patched file taken from folder $(2)
proof_mutant_files = $(subst $($(1)_PROOF_TARGET),$(2)/$(notdir $($(1)_PROOF_TARGET)),$($(1)_PROOF_FILES))

# Reference of level $(1) from files $(2), as $(3)
proof_reference = \
	$(SYNTH_EXE) ref --top $($(1)_PROOF_TOP) $(foreach lib,$(call proof_libs,$(1)),--lib $(lib)) \
	$(foreach box,$($(1)_PROOF_BOXES),--blackbox $(box)) --findings $(3).findings -o $(3) $(2)

# Netlist of level $(1) from files $(2), as $(3), with the stages that guide
# the check in folder $(4)
proof_netlist = \
	$(SYNTH_EXE) --top $($(1)_PROOF_TOP) $(foreach lib,$(call proof_libs,$(1)),--lib $(lib)) \
	$(foreach lef,$(call proof_lefs,$(1)),--lef $(lef)) $(foreach box,$($(1)_PROOF_BOXES),--blackbox $(box)) \
	$(foreach cell,$(MUTANT_DONT_USE),--dont-use '$(cell)') --threads $(THREADS) --same-polarity \
	--stages $(4) -o $(3) $(2)

# Job file $(1) of level $(2). The check starts from three cycles of rst_n
# low with test_mode and scan_en held at 0, so the partition's reset
# synchronizer reaches every register and the proof is of functional mode.
write_proof_job = \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$($(2)_PROOF_TOP)'"; \
	  echo "verilog_design2_top: '$($(2)_PROOF_TOP)'"; \
	  echo "liberty_files: [$(call comma_list,$(foreach lib,$(call proof_libs,$(2)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  $(if $($(2)_PROOF_UNSET),echo "unset_registers: $($(2)_PROOF_UNSET)";) \
	  $(if $($(2)_PROOF_HELD),echo "constants: {$(subst :,: ,$(call comma_list,$(foreach input,$($(2)_PROOF_HELD),$(input):0)))}";) \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/check.log'"; \
	  echo "trace_vcd: 'out/difference.vcd'"; \
	} > $(1)

# Proof $(1) in its folder, with its exit status and seconds in out/status.
# The check runs in the real path of the folder, with its inputs in in/,
# and the patch writes there too, since it refuses a path through a link.
define mutant_proof
	rm -rf $(MUTANT_PROOFS_DIR)/$(call proof_field,$(1),1)
	mkdir -p $(MUTANT_PROOFS_DIR)/$(call proof_field,$(1),1)/in $(MUTANT_PROOFS_DIR)/$(call proof_field,$(1),1)/out \
		$(MUTANT_PROOFS_DIR)/$(call proof_field,$(1),1)/rtl
	-patch -s -o "$$(realpath $(MUTANT_PROOFS_DIR)/$(call proof_field,$(1),1)/rtl)/$(notdir $($(call proof_field,$(1),2)_PROOF_TARGET))" \
		$($(call proof_field,$(1),2)_PROOF_TARGET) tests/cases/$(call proof_field,$(1),3).patch
	-$(call proof_sides,$(call proof_field,$(1),2),$(MUTANT_PROOFS_DIR)/$(call proof_field,$(1),1),$(call proof_field,$(1),4))
	$(call write_proof_job,$(MUTANT_PROOFS_DIR)/$(call proof_field,$(1),1)/job.yaml,$(call proof_field,$(1),2))
	-cd "$$(realpath $(MUTANT_PROOFS_DIR)/$(call proof_field,$(1),1))" || exit 1; start=$$(date +%s); \
		$(EQ_EXE) --config job.yaml > out/check.out 2>&1; status=$$?; \
		echo "$$status $$(( $$(date +%s) - start ))" > out/status; \
		grep -h 'Verdict:' out/check.out | tail -1
endef

# Reference and netlist of level $(1) in folder $(2), in direction $(3)
proof_sides = \
	$(if $(filter reverse,$(3)), \
		$(call proof_reference,$(1),$(call proof_mutant_files,$(1),$(2)/rtl),$(2)/in/reference.v) \
			> $(2)/out/reference.log 2>&1 && \
		$(call proof_netlist,$(1),$($(1)_PROOF_FILES),$(2)/in/candidate.v,$(2)/in/stages) \
			> $(2)/out/synth.log 2>&1, \
		$(call proof_reference,$(1),$($(1)_PROOF_FILES),$(2)/in/reference.v) \
			> $(2)/out/reference.log 2>&1 && \
		$(call proof_netlist,$(1),$(call proof_mutant_files,$(1),$(2)/rtl),$(2)/in/candidate.v,$(2)/in/stages) \
			> $(2)/out/synth.log 2>&1)

# Table of proofs $(1) with the exit status each must end with, $(2): 0,
# or 1 with the difference that the check names quoted from its log. A
# missing status, a log without the difference or any other exit fails.
proof_table = \
	failed=0; \
	for proof in $(foreach p,$(1),$(call proof_field,$(p),1)); do \
		if [ -f $(MUTANT_PROOFS_DIR)/$$proof/out/status ]; then \
			read status seconds < $(MUTANT_PROOFS_DIR)/$$proof/out/status; \
		else status=none; seconds=0; fi; \
		difference=$$(grep -h -m 1 'Found difference for' $(MUTANT_PROOFS_DIR)/$$proof/out/check.out 2>/dev/null | sed 's/^.*Found difference for/difference for/'); \
		case "$(2):$$status" in \
			0:0) verdict=PASS;; \
			1:1) if [ -n "$$difference" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi;; \
			*) verdict=FAIL; failed=1;; \
		esac; \
		printf "%-4s  %-28s exit %-4s %5d s  %s\n" $$verdict $$proof $$status $$seconds "$$difference"; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Every proof runs, one at a time, so that the table shows each one. A
# proof passes on exit 0 alone, since 2 is no answer. A bad case passes
# only on exit 1 with the difference quoted. A step that fails leaves
# the exit status of the check, or none. The deep cases are kept as a record
# of what the check could not reach; their table expects exit 1 too.
MUTANT_PROOF_TARGETS     = $(foreach p,$(MUTANT_PROOFS),mutant-proof-$(call proof_field,$(p),1))
MUTANT_PROOF_BAD_TARGETS = $(foreach p,$(MUTANT_PROOFS_BAD),mutant-proof-$(call proof_field,$(p),1))
MUTANT_DEEP_TARGETS      = $(foreach p,$(MUTANT_DEEP),mutant-proof-$(call proof_field,$(p),1))

.PHONY: mutant-proofs mutant-proofs-bad mutant-deep \
        $(MUTANT_PROOF_TARGETS) $(MUTANT_PROOF_BAD_TARGETS) $(MUTANT_DEEP_TARGETS)
.NOTPARALLEL: mutant-proofs mutant-proofs-bad mutant-deep

mutant-proofs: $(MUTANT_PROOF_TARGETS)
	@$(call proof_table,$(MUTANT_PROOFS),0)

mutant-proofs-bad: $(MUTANT_PROOF_BAD_TARGETS)
	@$(call proof_table,$(MUTANT_PROOFS_BAD),1)

mutant-deep: $(MUTANT_DEEP_TARGETS)
	@$(call proof_table,$(MUTANT_DEEP),1)

$(MUTANT_PROOF_TARGETS) $(MUTANT_PROOF_BAD_TARGETS) $(MUTANT_DEEP_TARGETS): mutant-proof-%:
	$(call mutant_proof,$(filter $*:%,$(MUTANT_PROOFS) $(MUTANT_PROOFS_BAD) $(MUTANT_DEEP)))

.DEFAULT_GOAL := $(MUTANT_SAVED_GOAL)
