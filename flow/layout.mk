# Layout of rpr from the synthesized netlist: floorplan to global route, with the checks of CI
# Each stage reads the last one's database, so a change restarts the flow at the stage it touches.

ifndef PLACE_ROUTE_RUN
$(error PLACE_ROUTE_RUN is not set: the tool definitions must be included before the layout)
endif

PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
OPENROAD ?= openroad
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SYNTH_NETLIST ?= build/synth/rpr.v
SDC_FLOW ?= constraints/rpr_flow.sdc

FLOW := flow
LAYOUT ?= build/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_THREADS ?= 4
PLACED_NETLIST ?= $(LAYOUT)/rpr_gpl.v
PLACED_DEF ?= $(LAYOUT)/rpr_gpl.def

# Run-time copies of the SRAM abstracts with a gate area on each input, which their LEF lacks,
# so that antenna repair sees the nets into them
LAYOUT_KIT := $(LAYOUT)/kit
LAYOUT_MACRO_LEFS := $(foreach name,$(SRAMS),$(LAYOUT_KIT)/$(name).lef)
$(LAYOUT_KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { print "    ANTENNAGATEAREA 0.06 ;" }' $< > $@

LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
    PLACED_NETLIST=$(PLACED_NETLIST) SDC_FLOW=$(SDC_FLOW) SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LAYOUT_MACRO_LEFS="$(LAYOUT_MACRO_LEFS)"

# Each stage depends on its own sections of the settings, which change only when their text does
$(LAYOUT)/settings/%.tcl: $(FLOW)/settings.tcl
	@mkdir -p $(@D)
	@awk -v name=$* '$$0 ~ "^namespace eval " name " " { on = 1 } on { print } on && /^}/ { on = 0 }' $< > $@.new
	@test -s $@.new || { echo "$< has no settings for $*"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
settings_of = $(foreach name,$(1),$(LAYOUT)/settings/$(name).tcl)

LAYOUT_COMMON := $(FLOW)/load.tcl $(LAYOUT_MACRO_LEFS) $(MACRO_LIBS) $(call settings_of,layout)

# One stage: script, log, and the tail of the log if it fails
define run_stage
	@mkdir -p $(LAYOUT)
	@echo "layout: $(2)"
	@$(LAYOUT_ENV) $(PLACE_ROUTE_RUN) $(FLOW)/$(1).tcl > $(LAYOUT)/$(2).log 2>&1 || { tail -40 $(LAYOUT)/$(2).log; exit 1; }
	@grep -E "^Stage " $(LAYOUT)/$(2).log | tail -1
endef

$(LAYOUT)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_COMMON) $(FLOW)/floorplan.tcl $(FLOW)/macros.tcl \
    $(FLOW)/pins.tcl $(FLOW)/pins.order $(call settings_of,floorplan taps scan)
	$(call run_stage,floorplan,1_floorplan)

$(LAYOUT)/2_taps.odb: $(LAYOUT)/1_floorplan.odb $(LAYOUT_COMMON) $(FLOW)/taps.tcl $(call settings_of,taps floorplan)
	$(call run_stage,taps,2_taps)

$(LAYOUT)/3_pdn.odb: $(LAYOUT)/2_taps.odb $(LAYOUT_COMMON) $(FLOW)/pdn.tcl $(call settings_of,grid floorplan)
	$(call run_stage,pdn,3_pdn)

$(LAYOUT)/4_scan.odb: $(LAYOUT)/3_pdn.odb $(LAYOUT_COMMON) $(FLOW)/scan_swap.tcl $(call settings_of,scan)
	$(call run_stage,scan_swap,4_scan)

$(LAYOUT)/5_place.odb: $(LAYOUT)/4_scan.odb $(LAYOUT_COMMON) $(SDC_FLOW) $(FLOW)/place.tcl \
    $(FLOW)/scan_stitch.tcl $(FLOW)/checks.tcl $(call settings_of,place scan)
	$(call run_stage,place,5_place)

$(LAYOUT)/6_groute.odb: $(LAYOUT)/5_place.odb $(LAYOUT_COMMON) $(SDC_FLOW) $(FLOW)/groute.tcl $(call settings_of,route)
	$(call run_stage,groute,6_groute)

# The placed netlist is written after the database, the DEF is the placement stage's
$(PLACED_NETLIST): $(LAYOUT)/5_place.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }
$(PLACED_DEF): $(LAYOUT)/5_place.odb
	ln -f $(LAYOUT)/5_place.def $@

# Timing at placement
$(LAYOUT)/timing_place.rpt: $(LAYOUT)/5_place.odb $(LAYOUT_COMMON) $(SDC_FLOW) $(FLOW)/timing.tcl
	$(call run_stage,timing,timing_place)

# Pictures of the global route, drawn by the open tool from the DEF
LAYOUT_PICTURE := $(LAYOUT)/rpr_layout.png
$(LAYOUT_PICTURE): $(LAYOUT)/6_groute.odb $(FLOW)/picture.tcl $(call settings_of,layout route)
	@echo "layout: picture"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW)/picture.tcl \
	    > $(LAYOUT)/picture.log 2>&1 || { tail -40 $(LAYOUT)/picture.log; exit 1; }

# The placed design against the floorplan and scan targets
floorplan-check: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --lef $(CELL_LEF) $(LAYOUT_MACRO_LEFS) \
	    --settings $(FLOW)/settings.tcl --pins $(FLOW)/pins.order

.PHONY: layout layout-place layout-groute layout-picture layout-timing floorplan-check clean-layout
layout: layout-groute layout-picture layout-timing
layout-place: $(PLACED_DEF) $(PLACED_NETLIST)
layout-groute: $(LAYOUT)/6_groute.odb
layout-picture: $(LAYOUT_PICTURE)
layout-timing: $(LAYOUT)/timing_place.rpt

clean-layout:
	rm -rf $(LAYOUT)
