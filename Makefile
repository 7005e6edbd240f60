# RPR block: synthesis, equivalence, sign-off and the continuous-integration run
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all
SHELL := /bin/bash

TOP := rpr
LAGS ?= 40
THREADS ?= 2
PYTHON ?= python3

# Design sources, from the design description
DESIGN_JSON := design.json
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
endif
ifeq ($(origin RTL_INC),undefined)
RTL_INC := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"]))')
endif

# Kit
PDK_ROOT ?= /opt/pdk
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_DIR)/lef/sky130_fd_sc_hd.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)

# The macros have typical Liberty only, with a 0.04 ns slew limit on address and mask pins that
# no cell of the kit meets. The flow reads copies without it; the constraints set 0.5 ns there.
KIT_DIR := build/kit
MACRO_LIBS := $(foreach name,$(SRAMS),$(KIT_DIR)/$(name)_TT_1p8V_25C.lib)

# Constraints
SDC_FUNC := constraints/rpr_func.sdc
SDC_SHIFT := constraints/rpr_shift.sdc
SDC_FLOW := constraints/rpr_flow.sdc
SDC_FILES := constraints/rpr.sdc constraints/rpr_ports.sdc $(SDC_FUNC) $(SDC_SHIFT) $(SDC_FLOW)

# Results handed between the stages
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rpr.v
PLACED_NETLIST ?= $(LAYOUT)/rpr_gpl.v
PLACED_DEF ?= $(LAYOUT)/rpr_gpl.def
FINAL_DEF ?= $(LAYOUT)/rpr_final.def
FINAL_GDS ?= $(LAYOUT)/rpr_final.gds
EQUIV_DIR := build/equivalence
SIGNOFF_CONFIG := signoff/rpr.toml

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/misses.mk
-include scripts/variant.mk
-include scripts/pairs.mk
-include scripts/probes.mk
-include scripts/readback.mk

.PHONY: all synth equivalence cases bench model-tests early ci signoff clean-synth
all: synth

# Kit copies
$(KIT_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -E '/max_transition *: *0\.04 *;/d' $< > $@

# Settings that the file dates don't show; the file changes only when they do
$(SYNTH_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo 'TOP=$(TOP) LAGS=$(LAGS) RTL_FILES=$(RTL_FILES) RTL_INC=$(RTL_INC) SDC=$(SDC_FLOW)' | cmp -s - $@ || \
	 echo 'TOP=$(TOP) LAGS=$(LAGS) RTL_FILES=$(RTL_FILES) RTL_INC=$(RTL_INC) SDC=$(SDC_FLOW)' > $@
FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(SYNTH_DIR)/settings $(RTL_FILES) $(SDC_FILES) $(MACRO_LIBS) $(SYNTH_SCRIPT)
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	@echo "synthesis: $(TOP), LAGS $(LAGS), constraints $(SDC_FLOW)"
	@SYNTH_OUT=$(SYNTH_DIR) TOP=$(TOP) LAGS=$(LAGS) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" SDC=$(SDC_FLOW) \
	SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(PYTHON) tools/synth_summary.py $(SYNTH_DIR) | tee $(SYNTH_DIR)/summary.txt

# Equivalence of the last netlist of the flow with the RTL: the placed one once it exists
EQ_NETLIST ?= $(if $(wildcard $(PLACED_NETLIST)),$(PLACED_NETLIST),$(SYNTH_NETLIST))
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	@EQ_DIR=$(EQUIV_DIR) EQ_NETLIST=$(EQ_NETLIST) EQ_STAGES=$(SYNTH_DIR)/stages TOP=$(TOP) LAGS=$(LAGS) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	$(EQUIVALENCE_COMMAND)

# Test inputs written by the reference model
cases:
	$(PYTHON) model/make_cases.py --lags $(LAGS) --out tests/cases
	$(PYTHON) model/make_cases.py --soft --out tests/cases

# Soft revision: the final RTL drop, as a patch to copies of rtl/ and tb/
SOFT_DIR := build/soft
SOFT_PATCH := eco/soft.patch
SOFT_RTL_FILES := $(addprefix $(SOFT_DIR)/,$(RTL_FILES))
SOFT_SIGNOFF_CONFIG := signoff/rpr_soft.toml

.PHONY: soft-rtl soft-edit soft-patch soft-synth soft-bench
soft-rtl: $(SOFT_DIR)/applied
$(SOFT_DIR)/applied: $(SOFT_PATCH) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(SOFT_DIR)/rtl $(SOFT_DIR)/tb
	@mkdir -p $(SOFT_DIR)
	cp -r rtl tb $(SOFT_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(SOFT_DIR) < $(SOFT_PATCH)
	@touch $@

# A copy to edit, and the patch written back from it
soft-edit: soft-rtl
	rm -rf $(SOFT_DIR)/edit
	@mkdir -p $(SOFT_DIR)/edit
	cp -r $(SOFT_DIR)/rtl $(SOFT_DIR)/tb $(SOFT_DIR)/edit/
soft-patch:
	@test -d $(SOFT_DIR)/edit/rtl || { echo "no $(SOFT_DIR)/edit: make soft-edit first"; exit 1; }
	$(PYTHON) scripts/write_patch.py $(SOFT_DIR)/edit rtl tb > $(SOFT_PATCH).new
	mv $(SOFT_PATCH).new $(SOFT_PATCH)

soft-synth: soft-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SOFT_DIR)/synth RTL_FILES="$(SOFT_RTL_FILES)"

# The soft layout on the base's floorplan: its cells are placed, given scan, a tree and routes afresh
SOFT_LAYOUT := build/layout-soft
SOFT_NETLIST := $(SOFT_DIR)/synth/rpr.v
SOFT_LAYOUT_ARGS := LAYOUT=$(SOFT_LAYOUT) LAYOUT_NETLIST=$(SOFT_NETLIST) FLOORPLAN_FROM=$(LAYOUT)/1_floorplan.odb \
    LAYOUT_REVISION=soft
.PHONY: soft-layout soft-layout-groute
soft-layout: soft-synth $(LAYOUT)/1_floorplan.odb
	$(MAKE) --no-print-directory layout-final $(SOFT_LAYOUT_ARGS)
soft-layout-groute: soft-synth $(LAYOUT)/1_floorplan.odb
	$(MAKE) --no-print-directory layout-groute $(SOFT_LAYOUT_ARGS)

soft-bench: soft-rtl
	signoff run $(SOFT_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-soft-bench

# Sign-off's checks of the design description and the testbench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-bench

model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# Constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF)

# What CI runs. The checks of the placed design follow only a placement that succeeded.
CI_FLOW_CHECKS := equivalence early floorplan-check
ci:
	@passed=0; failed=0; \
	for step in bench soft-bench pair-check pair-check-fault reset-probes soft-reset-probes model-tests variant-bench placement $(CI_FLOW_CHECKS); do \
	    case $$step in \
	        placement) goal="$(PLACED_DEF) $(PLACED_NETLIST)";; \
	        equivalence) goal="equivalence EQ_NETLIST=$(PLACED_NETLIST)";; \
	        *) goal=$$step;; \
	    esac; \
	    if [ "$$placed" = no ] && [[ " $(CI_FLOW_CHECKS) " == *" $$step "* ]]; then \
	        echo "ci: $$step not run, as placement failed"; failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$goal; then passed=$$((passed + 1)); \
	    else echo "ci: $$step FAILED"; failed=$$((failed + 1)); [ $$step = placement ] && placed=no; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The whole sign-off, from the sources to the GDS
# The project's own checks run beside it, and every one of them is reported before make fails
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, to be committed after a change that
# moves the figures
SIGNOFF_ARGS ?=
OWN_CHECKS := scan-shift scan-shift-fault reset-x reset-x-fault floorplan-check skew known-misses variant-bench reset-probes
# The soft revision follows with its own configuration, the same checks on its RTL, bench and
# layout, each in folders of its own, its macros and supply grid against the base's, and the
# pair premise of its correlation on every bench run
SOFT_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/soft.json"))["bench"]["files"]))')
SOFT_CHECKS := $(OWN_CHECKS) frozen-floorplan pair-check pair-check-fault
SOFT_CHECK_ARGS = $(SOFT_LAYOUT_ARGS) RTL_FILES="$(SOFT_RTL_FILES)" MISS_BENCH_FILES="$(SOFT_BENCH_FILES)" \
    X_FAULT_FILE=$(SOFT_DIR)/rtl/rpr_regather.sv CHECKS=build/checks-soft MISSES_DIR=build/misses-soft \
    VARIANT_DIR=build/variant-soft PROBES_DIR=build/probes-soft
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) soft-layout-attempt
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	if [ "$$(cat build/soft-layout.status)" = 0 ]; then \
	    signoff run $(SOFT_SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff-soft $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory soft-checks || status=1; \
	else \
	    echo "soft revision NOT signed off: its layout stopped (build/soft-layout.log)"; status=1; \
	fi; \
	exit $$status

# The soft revision's layout is built beside the base's. Where it stops, its sign-off is not run
# and the run fails, but the base's sign-off and checks still run. The base's floorplan is built
# first, by this make: the soft layout's own make would otherwise build it a second time beside the
# base's stages, and make them all stale.
.PHONY: soft-layout-attempt
soft-layout-attempt: $(LAYOUT)/1_floorplan.odb
	@mkdir -p build
	@$(MAKE) --no-print-directory soft-layout > build/soft-layout.log 2>&1; echo $$? > build/soft-layout.status
	@tail -3 build/soft-layout.log

.PHONY: soft-checks
soft-checks:
	@status=0; \
	for check in $(SOFT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(SOFT_CHECK_ARGS) || { echo "own check $$check of soft FAILED"; status=1; }; \
	done; \
	exit $$status

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(KIT_DIR)
