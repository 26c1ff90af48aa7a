# ============================================================================
# tools.mk
# Command lines of synthesis, layout and checks
# ============================================================================

SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr
THREADS   := 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------------------
# Common commands
# ---------------------------------------------------------------------------
# Synthesis of level $(1) with RTL $(2), constraints $(3), macros $(4), to
# netlist $(5) and reports in folder $(6)
run_synth = \
	DESIGN_NAME=$(1) \
	SYNTH_RTL="$(2)" \
	SYNTH_SDC="$(3)" \
	SYNTH_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(4),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(4),$(SRAM_DIR)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(SYNTHESIS_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$(5) \
	SYNTH_REPORTS=$(6) \
	$(SYNTH_EXE) tools/synth.tcl

# One or more steps $(2) of the flow for level $(1), in its build folder
run_flow = \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD)/$(1)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	$(2)

# A script $(2) of the layout tool in the flow's setting of level $(1)
run_layout_script = \
	$(call run_flow,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))))

# Picture of a DEF $(1) as PNG $(2), by OpenROAD, which reads no .odb of the
# layout tool
run_picture = \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_DIR)/lef/*.lef)" \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
# Synthesis of the top, with the partition as a black box, from RTL $(1),
# constraints $(2), to netlist $(3) and reports in folder $(4)
run_synth_top = \
	SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" \
	$(call run_synth,snare_top,$(1),$(2),$(TOP_MACROS),$(3),$(4))

# Picture of the top's DEF $(1) as PNG $(2), with the partition's abstract
# $(3)
run_top_picture = \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_MACROS).lef $(3)" \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
SIM_EXE := poppy

# Four-state run of testbench $(1) on files $(2) with more arguments $(3).
# The run exits 1 on $error or a failed assertion.
run_sim = \
	$(SIM_EXE) sim --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top $(1) $(2) $(3)

# The same on a netlist with the kit's cell models, whose timing is left out
run_gate_sim = \
	$(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top $(1) $(2) $(3)

# Verilog netlist $(2) of the placed DEF $(1), with the LEF files $(3) of its
# macros and partitions
run_def_netlist = \
	NETLIST_DEF=$(1) NETLIST_VERILOG=$(2) \
	NETLIST_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(3)" \
	$(PNR_EXE) -no_init -threads $(THREADS) -exit scripts/def_netlist.tcl

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
EQ_EXE := eqcheck

empty :=
space := $(empty) $(empty)
comma := ,
comma_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# Warnings of the layout tool for a constraint that names an object the
# design lacks, or that is left with nothing to act on
LAYOUT_UNMATCHED := WARNING STA-[0-9]+\].*( not found|does nothing)

# Hook of the flow gate that counts opens in the routed wires
LAYOUT_WIRING_CHECK := $(abspath tools/wiring_check.tcl)

# Hook that checks a routed layout against the router's rules, into the
# report named by ROUTE_CHECK_REPORT
LAYOUT_ROUTE_CHECK := $(abspath tools/route_check.tcl)

# Equivalence reference of level $(1) from RTL $(2), with libraries $(3),
# black boxes $(4) and without the outputs $(5), as $(6)
run_eq_reference = \
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) \
	$(foreach box,$(4),--blackbox $(box)) $(foreach port,$(5),--remove-port $(port)) \
	--findings $(6).findings -o $(6) $(2)

# Job file $(1) of level $(2), with libraries $(3), clocks $(4) and inputs
# held at 0 $(5). The reference and netlist lie in in/ beside the job.
# control_rule is off, because with it the check stops at a preset register
# of the channel's scanners that has no partner of its own in the
# reference. Glitches on clocks and resets then go unseen.
write_eq_job = \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(call comma_list,$(foreach lib,$(3),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call comma_list,$(foreach clock,$(4),'$(clock)'))]"; \
	  echo "constants: {$(subst :,: ,$(call comma_list,$(foreach input,$(5),$(input):0)))}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/eqcheck.log'"; \
	} > $(1)

# Equivalence run in folder $(1), which must be a real path; only exit 0
# is a pass
run_eq = \
	cd $(1) && mkdir -p out && $(EQ_EXE) --config job.yaml
