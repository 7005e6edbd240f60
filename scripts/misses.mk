# Known misses: cases that the RTL fails today, run outside the bench

MISSES ?=
MISSES_DIR := build/misses
MISS_BENCH := $(MISSES_DIR)/obj/bench
MISS_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
MISS_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
MISS_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
MISS_MODELS := $(CELL_DIR)/verilog/primitives.v -v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v \
    $(foreach name,$(SRAMS),tb/models/$(name).v)

# The bench with the RTL, built as the bench check of sign-off builds it
$(MISS_BENCH): $(RTL_FILES) $(MISS_BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(MISSES_DIR)
	@echo "known misses: building $(MISS_TOP) with the RTL in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    -j $(THREADS) --Mdir $(MISSES_DIR)/obj --top-module $(MISS_TOP) -o bench \
	    $(MISS_MODELS) $(RTL_FILES) $(MISS_BENCH_FILES) > $(MISSES_DIR)/build.log 2>&1 || \
	    { tail -20 $(MISSES_DIR)/build.log; echo "known misses: the bench did not build, see $(MISSES_DIR)/build.log"; exit 1; }

# One line per case. A case that fails is reported and does not fail the target. A run that
# crashes, hangs, has errors besides output mismatches or gives no verdict does.
.PHONY: known-misses
known-misses: $(if $(strip $(MISSES)),$(MISS_BENCH))
	@test -n "$(strip $(MISSES))" || echo "known misses: none listed"
	@status=0; \
	for name in $(MISSES); do \
	    log=$(MISSES_DIR)/$$name.log; \
	    timeout 300 $(MISS_BENCH) +test=$$name +period_ns=$(MISS_PERIOD_NS) > $$log 2>&1; code=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log); \
	    if [ $$code -ne 0 ] || [ $$(grep -c '^BENCH ' $$log) -ne 1 ] || grep -q '^%Error' $$log; then \
	        echo "known misses: $$name gave no clean verdict (exit $$code), see $$log"; status=1; \
	    elif [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "FIXED $$name: passes now, move it into the bench"; \
	    else \
	        mismatches=$$(echo "$$verdict" | sed -nE 's/^BENCH FAIL: ([0-9]+) output mismatches, [0-9]+ other errors$$/\1/p'); \
	        errors=$$(echo "$$verdict" | sed -nE 's/^BENCH FAIL: [0-9]+ output mismatches, ([0-9]+) other errors$$/\1/p'); \
	        first=$$(grep -m1 '^MISMATCH at ' $$log | sed -E 's/^MISMATCH at [^:]*: //'); \
	        if [ -n "$$mismatches" ] && [ "$$mismatches" -gt 0 ]; then \
	            echo "MISS $$name: $$mismatches mismatches (first: $$first)"; \
	        fi; \
	        if [ "$$errors" != 0 ]; then \
	            grep '^ERROR' $$log | head -5; \
	            echo "known misses: $$name failed with $${errors:-unknown} other errors, see $$log"; status=1; \
	        fi; \
	    fi; \
	done; \
	exit $$status
