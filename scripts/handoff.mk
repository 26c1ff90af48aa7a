# ============================================================================
# handoff.mk
# Hand-off views of both levels and their checks
# ============================================================================

# Each level is handed off under $(HANDOFF)/<level>: the final database and
# DEF, the GDS (the top's merged with the partitions), the abstract, the
# timing views and SPEF of the slow, typical and fast corners, the netlist,
# plain constraints of each mode and the pin order. The netlist, SPEF,
# constraints and pins are all derived from the handed-off DEF. This file
# is read after the top's views, whose stamp it names.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF)_work
HANDOFF_LEVELS  := $(CHANNEL) $(TOP)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift capture
HANDOFF_COPIES  := 4

# The views stages are brought up to date first. With HANDOFF_STAGES empty,
# the build folder is handed off as it stands and no stage is run.
HANDOFF_STAGES ?= yes

# Kit and SRAM corners, and the RC corner of each
KIT_CORNER_slow  := slow_1p08V_125C
KIT_CORNER_typ   := typ_1p20V_25C
KIT_CORNER_fast  := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
RC_CORNER_slow   := max
RC_CORNER_typ    := typ
RC_CORNER_fast   := min

# Sources of each level
HANDOFF_RESULTS_$(CHANNEL) := $(CHANNEL_RESULTS)
HANDOFF_RESULTS_$(TOP)     := $(TOP_RESULTS)
HANDOFF_VIEWS_$(CHANNEL)   := $(CHANNEL_VIEWS)
HANDOFF_VIEWS_$(TOP)       := $(TOP_VIEWS)
HANDOFF_GDS_$(CHANNEL)     := $(CHANNEL_VIEWS)/$(CHANNEL).gds
HANDOFF_GDS_$(TOP)         := $(TOP_RESULTS)/6_final.gds
HANDOFF_MACROS_$(CHANNEL)  := $(CHANNEL_MACROS)
HANDOFF_MACROS_$(TOP)      := $(TOP_MACROS)

# The top is read with the handed-off partition.
HANDOFF_PARTITION_LEF  := $(HANDOFF)/$(CHANNEL)/$(CHANNEL).lef
handoff_partition_lib   = $(HANDOFF)/$(CHANNEL)/$(CHANNEL)_$(1).lib

# LEF files of level $(1), and its libraries at corner $(2)
handoff_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach m,$(HANDOFF_MACROS_$(1)),$(SRAM_DIR)/lef/$(m).lef) \
               $(if $(filter $(TOP),$(1)),$(HANDOFF_PARTITION_LEF))
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(KIT_CORNER_$(2)).lib \
               $(foreach m,$(HANDOFF_MACROS_$(1)),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(2)).lib) \
               $(if $(filter $(TOP),$(1)),$(call handoff_partition_lib,$(2)))

# Forwarded clocks each mode must define
HANDOFF_CLOCKS_$(TOP)_shift   := shift_ph0_out
HANDOFF_CLOCKS_$(TOP)_capture := scan_ph0_out

openroad_session = openroad -no_init -no_splash -threads 1 -exit

# ---------------------------------------------------------------------------
# Collection
# ---------------------------------------------------------------------------
# The files are made in a make of their own once the stages are done, so
# that their sources exist when it starts. That make takes the stages as
# done, because the partition's abstract has a rule that would run them.
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.odb .def .gds .lef .v _pins.csv \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-views handoff-files

# The views, then the IR, hold and hit-loop reports of reports.mk. The IR
# report takes the functional peak from the sign-off runs of both levels,
# so a hand-off follows make signoff, and fails without it.
handoff: handoff-views
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reports

handoff-views: | $(if $(HANDOFF_STAGES),$(CHANNEL_VIEWS_DONE) $(TOP_VIEWS_DONE))
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
		$(addprefix -o ,$(CHANNEL_VIEWS_DONE) $(TOP_VIEWS_DONE)) handoff-files
	@echo "Hand-off views in $(HANDOFF):"
	@cd $(HANDOFF) && find . -type f | sort | xargs du -h --apparent-size

handoff-files: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Copy of file $(2) as $(1) under the hand-off folder
handoff_copy = $(eval $(HANDOFF)/$(1): $(2) ; mkdir -p $$(@D) && cp $$< $$@)

$(foreach level,$(HANDOFF_LEVELS), \
  $(call handoff_copy,$(level)/$(level).odb,$(HANDOFF_RESULTS_$(level))/6_final.odb) \
  $(call handoff_copy,$(level)/$(level).def,$(HANDOFF_RESULTS_$(level))/6_final.def) \
  $(call handoff_copy,$(level)/$(level).gds,$(HANDOFF_GDS_$(level))) \
  $(call handoff_copy,$(level)/$(level).lef,$(HANDOFF_VIEWS_$(level))/$(level).lef) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff_copy,$(level)/$(level)_$(corner).lib,$(HANDOFF_VIEWS_$(level))/$(level)_$(corner).lib)))

# Netlist, parasitics, constraints and pins of level $(1)
define handoff_derived
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(1).def $(call handoff_lefs,$(1)) scripts/handoff/netlist.tcl
	mkdir -p $(HANDOFF_WORK)/$(1)
	NETLIST_LEFS="$(call handoff_lefs,$(1))" NETLIST_DEF=$$< NETLIST_VERILOG=$$@ \
		$(openroad_session) scripts/handoff/netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1

# One extraction gives all three corners.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: \
		$(HANDOFF)/$(1)/$(1).def $(call handoff_lefs,$(1)) scripts/extract_rc.tcl flow/common/rc_corners.mk
	$(call check_extract,$(HANDOFF_WORK)/$(1)/rc/max.spef,$$<,$(call handoff_lefs,$(1)))
	$(foreach corner,$(HANDOFF_CORNERS),mv $(HANDOFF_WORK)/$(1)/rc/$(RC_CORNER_$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef && ) true

# Each mode is written at the typical corner, and any warning of the
# session fails it, because a constraint the design cannot take would be
# missing from the written file.
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_typ.spef $(call handoff_libs,$(1),typ) \
		constraints/$(1)_%.sdc constraints/$(1)_ports.sdc scripts/handoff/write_sdc.tcl
	SDC_LEFS="$(call handoff_lefs,$(1))" SDC_LIBS="$(call handoff_libs,$(1),typ)" \
	SDC_NETLIST=$(HANDOFF)/$(1)/$(1).v SDC_DESIGN=$(1) SDC_SPEF=$(HANDOFF)/$(1)/$(1)_typ.spef \
	SDC_FILES="constraints/$(1)_$$*.sdc constraints/$(1)_ports.sdc" \
	SDC_OUT=$$@ SDC_SLACK_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$$*.slack \
		$(openroad_session) scripts/handoff/write_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$$*.log 2>&1 \
		|| { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/$(1)/sdc_$$*.log; exit 1; }
	! grep -i '^\[\?\(warning\|error\)' $(HANDOFF_WORK)/$(1)/sdc_$$*.log || { rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/$(1)_pins.csv: $(HANDOFF)/$(1)/$(1).def scripts/handoff/pin_order.py
	python3 scripts/handoff/pin_order.py $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_derived,$(level))))

# ---------------------------------------------------------------------------
# Load check
# ---------------------------------------------------------------------------
# Every level, corner and mode is loaded in a clean OpenROAD session from
# the hand-off folder alone, and the kit's files. The check makes nothing
# itself, so a file missing from the folder fails it. At the typical
# corner the slack must equal the writing session's.
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
                    $(foreach mode,$(HANDOFF_MODES),$(level)/$(corner)/$(mode))))
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/check

# Session of level $(1), corner $(2) and mode $(3), with more settings $(4)
handoff_check_session = \
	CHECK_LABEL=$(1)/$(2)/$(3) CHECK_DESIGN=$(1) \
	CHECK_LEFS="$(call handoff_lefs,$(1))" CHECK_LIBS="$(call handoff_libs,$(1),$(2))" \
	CHECK_VIEW_LEF=$(HANDOFF)/$(1)/$(1).lef CHECK_VIEW_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib \
	CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$(3).sdc CHECK_CLOCKS="$(HANDOFF_CLOCKS_$(1)_$(3))" \
	CHECK_SLACK=$(if $(filter typ,$(2)),$(HANDOFF_WORK)/$(1)/$(1)_$(3).slack) \
	$(4) $(openroad_session) scripts/handoff/load_check.tcl

.PHONY: handoff-check handoff-check-bad
handoff-check:
	mkdir -p $(HANDOFF_CHECK_DIR)
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(CHECK_JOBS) \
		$(addprefix handoff-session-,$(subst /,-,$(HANDOFF_CHECKS)))
	@failed=0; for session in $(subst /,_,$(HANDOFF_CHECKS)); do \
		log=$(HANDOFF_CHECK_DIR)/$$session.log; \
		grep -h '^FAIL' $$log 2>/dev/null; \
		if ! grep -q '^handoff/.*: 0 failed$$' $$log 2>/dev/null; then \
			failed=$$((failed + 1)); \
			grep -q '^handoff/.*: [0-9]* failed$$' $$log 2>/dev/null || echo "FAIL  $$session: no verdict in $$log"; \
		fi; \
	done; \
	echo "hand-off load check: $$failed of $(words $(HANDOFF_CHECKS)) sessions failed"; \
	[ $$failed -eq 0 ]

handoff-session-%:
	$(call handoff_check_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*))) \
		> $(HANDOFF_CHECK_DIR)/$(subst -,_,$*).log 2>&1

# The bad cases load the partition at the typical corner in the functional
# mode with one file replaced each time: constraints with a misspelled
# port, the project's own port constraints, SPEF of one net, and a
# netlist that is not there. Each must fail on its own line.
HANDOFF_BAD := $(HANDOFF_CHECK_DIR)/bad
handoff_bad_session = \
	! $(call handoff_check_session,$(CHANNEL),typ,func,CHECK_SLACK= $(2)) > $(HANDOFF_BAD)_$(1).log 2>&1 \
		|| { echo "the $(1) case passed"; exit 1; }; \
	grep '$(3)' $(HANDOFF_BAD)_$(1).log || { echo "the $(1) case failed elsewhere"; exit 1; }

handoff-check-bad:
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_bad_session,misspelled,CHECK_SDC=$(abspath tests/cases/handoff_misspelled.sdc),^FAIL .* loading: .*in_vaild.* not found)
	$(call handoff_bad_session,project_sdc,CHECK_SDC=$(abspath constraints/$(CHANNEL)_ports.sdc),^FAIL .* constraints plain: [1-9])
	$(call handoff_bad_session,one_net,CHECK_SPEF=$(abspath tests/cases/handoff_one_net.spef),^FAIL .* parasitics: [1-9])
	$(call handoff_bad_session,missing,CHECK_NETLIST=$(HANDOFF_WORK)/none.v,^FAIL .* cannot run: .*none.v is missing)
	@echo "the hand-off load check failed every bad case"

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------
# The partition's pin file is held to every copy in the routed top: the
# order along the edge that faces the strip, the layers, and the top's
# wires landing on each pin where the file puts it. Like the load check,
# it reads the hand-off folder as it stands.
handoff_pins_check = python3 -B scripts/handoff/pin_order_check.py --pins $(1) \
	--abstract $(HANDOFF_PARTITION_LEF) --top-def $(HANDOFF)/$(TOP)/$(TOP).def --copies $(HANDOFF_COPIES)

.PHONY: pin-order-check pin-order-check-bad
pin-order-check:
	$(call handoff_pins_check,$(HANDOFF)/$(CHANNEL)/$(CHANNEL)_pins.csv)

# The bad case exchanges the names of two neighbouring input pins, which
# crosses the two bits at every copy. Each copy must fail its order and
# its wires.
pin-order-check-bad:
	mkdir -p $(HANDOFF_WORK)
	python3 tests/cases/pin_order_swap.py $(HANDOFF)/$(CHANNEL)/$(CHANNEL)_pins.csv \
		$(HANDOFF_WORK)/pins_swapped.csv 'in_data[3]' 'in_data[4]'
	! $(call handoff_pins_check,$(HANDOFF_WORK)/pins_swapped.csv) | tee $(HANDOFF_WORK)/pins_swapped.log
	[ $$(grep -c "^FAIL .* u_channel[0-3] .* [1-9][0-9]* out of the file's order" $(HANDOFF_WORK)/pins_swapped.log) -eq $(HANDOFF_COPIES) ]
	[ $$(grep -c '^FAIL .* u_channel[0-3]: .* no wire on the filed pin (in_data\[4\] in_data\[3\])' $(HANDOFF_WORK)/pins_swapped.log) -eq $(HANDOFF_COPIES) ]
