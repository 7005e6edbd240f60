# The bench with the block at another LAGS, for cases that LAGS 40 cannot reach. Sign-off's bench
# keeps the block's own parameters, so this build takes a copy of the bench top with the one
# instance changed. It uses the bench settings of scripts/misses.mk.

VARIANT_LAGS := 32
VARIANT_CASES := boundary_48
VARIANT_DIR := build/variant
VARIANT_BENCH := $(VARIANT_DIR)/obj/bench
VARIANT_TOP_SOURCE := $(lastword $(MISS_BENCH_FILES))
VARIANT_TOP_COPY := $(VARIANT_DIR)/$(notdir $(VARIANT_TOP_SOURCE))
VARIANT_INSTANCE := rpr \#(.LAGS($(VARIANT_LAGS))) dut (

$(VARIANT_BENCH): $(RTL_FILES) $(MISS_BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(VARIANT_DIR)
	@sed -E 's/^  rpr dut \($$/  $(VARIANT_INSTANCE)/' $(VARIANT_TOP_SOURCE) > $(VARIANT_TOP_COPY)
	@test "$$(grep -cF '  $(VARIANT_INSTANCE)' $(VARIANT_TOP_COPY))" = 1 || \
	    { echo "variant bench: $(VARIANT_TOP_SOURCE) has no single 'rpr dut (' line to change"; exit 1; }
	@echo "variant bench: building $(MISS_TOP) with the RTL at LAGS $(VARIANT_LAGS) in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    -j $(THREADS) --Mdir $(VARIANT_DIR)/obj --top-module $(MISS_TOP) -o bench \
	    $(MISS_MODELS) $(RTL_FILES) $(filter-out $(VARIANT_TOP_SOURCE),$(MISS_BENCH_FILES)) $(VARIANT_TOP_COPY) \
	    > $(VARIANT_DIR)/build.log 2>&1 || \
	    { tail -20 $(VARIANT_DIR)/build.log; echo "variant bench: the bench did not build, see $(VARIANT_DIR)/build.log"; exit 1; }

# A case passes only with exit 0, a single verdict that is BENCH PASS, and no simulator error.
.PHONY: variant-bench
variant-bench: $(VARIANT_BENCH)
	@status=0; \
	for name in $(VARIANT_CASES); do \
	    log=$(VARIANT_DIR)/$$name.log; \
	    timeout 300 $(VARIANT_BENCH) +test=$$name +period_ns=$(MISS_PERIOD_NS) > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && [ $$(grep -c '^BENCH ' $$log) -eq 1 ] && grep -q '^BENCH PASS$$' $$log && \
	       ! grep -q '^%Error' $$log; then \
	        echo "variant bench, LAGS $(VARIANT_LAGS): $$name PASS"; \
	    else \
	        grep -m3 -E '^(MISMATCH|ERROR)' $$log; \
	        echo "variant bench, LAGS $(VARIANT_LAGS): $$name FAIL (exit $$code), see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status
