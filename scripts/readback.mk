# Read-back of a revision's hand-off views as an integrator takes them, outside CI
# The views are those of HANDOFF (see flow/handoff.mk); make handoff builds them first.

READBACK_DIR ?= build/readback/$(notdir $(HANDOFF))
READBACK_TOP := $(READBACK_DIR)/rpr_readback.v
READBACK_FEED ?= $(SIGNOFF_CONFIG)
READBACK_BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
READBACK_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
READBACK_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace("+test=", "") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
READBACK_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
READBACK_SHOW_TOP := ^(ideal|tree|routing|  fault)
READBACK_SHOW_SIM := ^(ERROR|MISMATCH|FIGURE)

# Pins of the LEF and the models, and the top that registers them
$(READBACK_TOP): $(HANDOFF)/rpr.lef $(HANDOFF_LIBS) scripts/readback_top.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/readback_top.py --lef $(HANDOFF)/rpr.lef \
	    --liberty $(HANDOFF)/rpr_func_$(firstword $(HANDOFF_CORNERS)).lib $(HANDOFF_LIBS) --out $@

.PHONY: handoff-readback readback-abstract readback-gds readback-liberty readback-top readback-netlist readback-pg-netlist
readback-abstract: $(HANDOFF)/rpr.lef
	$(PYTHON) scripts/check_abstract.py --lef $(HANDOFF)/rpr.lef --def $(LAYOUT)/$(HANDOFF_STAGE).def \
	    --pins $(FLOW)/pins.order --feed $(READBACK_FEED)

# The GDS: the block's outline, and each pin of the LEF labelled and drawn
readback-gds: $(HANDOFF)/rpr.gds $(HANDOFF)/rpr.lef scripts/check_gds.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/check_gds.py -rd gds=$(HANDOFF)/rpr.gds \
	    -rd lef=$(HANDOFF)/rpr.lef -rd block=$(TOP)

# Each model read alone by the open timer and by Yosys
STA ?= sta
YOSYS ?= yosys
readback-liberty: $(HANDOFF_LIBS) scripts/readback_liberty.tcl
	@mkdir -p $(READBACK_DIR)
	@status=0; \
	for lib in $(HANDOFF_LIBS); do \
	    log=$(READBACK_DIR)/liberty_$$(basename $$lib .lib).log; \
	    READBACK_LIB=$$lib READBACK_BLOCK=$(TOP) $(STA) -no_splash -exit scripts/readback_liberty.tcl > $$log 2>&1; \
	    grep -q "^LIBERTY PASS" $$log && echo "timer reads $$lib" || { tail -5 $$log; status=1; }; \
	    $(YOSYS) -q -p "read_liberty -lib $$lib" >> $$log 2>&1 && echo "Yosys reads $$lib" || \
	        { echo "Yosys failed on $$lib, see $$log"; status=1; }; \
	done; \
	exit $$status

# The block as a macro in the top, placed, given a tree, routed and timed through each model
readback-top: $(READBACK_TOP) $(HANDOFF_LIBS) scripts/readback_top.tcl scripts/readback_top.sdc
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        HANDOFF=$(HANDOFF) READBACK_DIR=$(READBACK_DIR) READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	        READBACK_THREADS=$(LAYOUT_THREADS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB_PATTERN=$(CELL_LIB_PATTERN) \
	        $(RUN_CHECK) --name "read-back top, $$mode at $$corner" --log $(READBACK_DIR)/top_$${mode}_$$corner.log \
	            --verdict READBACK --show "$(READBACK_SHOW_TOP)" \
	            -- $(PLACE_ROUTE_RUN) scripts/readback_top.tcl || status=1; \
	    done; \
	done; \
	exit $$status

# Every run of the bench on the netlist without supplies
readback-netlist: $(HANDOFF)/rpr.v
	@mkdir -p $(READBACK_DIR)
	@status=0; \
	for run in $(READBACK_RUNS); do \
	    $(RUN_CHECK) --name "netlist, bench run $$run" --log $(READBACK_DIR)/netlist_$$run.log --verdict BENCH \
	        --show "$(READBACK_SHOW_SIM)" \
	        -- $(call SIM_RUN,$(READBACK_BENCH_TOP)) $(SIM_CELL_MODELS) $(SRAM_MODELS) $(HANDOFF)/rpr.v \
	        $(READBACK_BENCH_FILES) +test=$$run +period_ns=$(READBACK_PERIOD_NS) || status=1; \
	done; \
	exit $$status

# The register run on the netlist with supplies, which the cell models then need as well
readback-pg-netlist: $(HANDOFF)/rpr_pg.v scripts/readback_pg_tb.sv
	@mkdir -p $(READBACK_DIR)
	@$(RUN_CHECK) --name "netlist with supplies, bench run registers" --log $(READBACK_DIR)/pg_netlist_registers.log \
	    --verdict BENCH --show "$(READBACK_SHOW_SIM)" \
	    -- $(call SIM_RUN,readback_pg_tb) $(call SIM_DEFINE,USE_POWER_PINS) $(SIM_CELL_MODELS) $(SRAM_MODELS) \
	    $(HANDOFF)/rpr_pg.v $(READBACK_BENCH_FILES) scripts/readback_pg_tb.sv +test=registers +period_ns=$(READBACK_PERIOD_NS)

# All of it, each part reported before make fails. The views and the layout are up to date
# once the manifest is, and a sub-make gets none of make's -o, so it is told to take them as
# they stand.
READBACK_PARTS := readback-abstract readback-gds readback-liberty readback-top readback-netlist readback-pg-netlist
READBACK_HELD := $(foreach file,$(HANDOFF_VIEWS) $(HANDOFF_DB) $(LAYOUT)/$(HANDOFF_STAGE).def,-o $(file))
handoff-readback: $(HANDOFF)/manifest.txt
	@passed=0; failed=0; \
	for part in $(READBACK_PARTS); do \
	    echo "handoff-readback: $$part"; \
	    if $(MAKE) --no-print-directory $(READBACK_HELD) $$part; then passed=$$((passed + 1)); \
	    else echo "handoff-readback: $$part FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
