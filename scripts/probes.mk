# Reset probes: bench runs that hold back the clear of single register-port flops, to show the
# port's reset hazards. They reach inside the design, so they build only with RPR_TB_RESET_PROBES,
# in a bench of their own that no netlist run uses. The simulator settings are scripts/misses.mk's.

PROBES_DIR := build/probes
PROBE_RUNS := core_reset_read port_reset_write
PROBE_BENCH := $(PROBES_DIR)/obj/bench

$(PROBE_BENCH): $(RTL_FILES) $(MISS_BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(PROBES_DIR)
	@echo "reset probes: building $(MISS_TOP) with the RTL in $(PROBES_DIR)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    -DRPR_TB_RESET_PROBES -j $(THREADS) --Mdir $(PROBES_DIR)/obj --top-module $(MISS_TOP) -o bench \
	    $(MISS_MODELS) $(RTL_FILES) $(MISS_BENCH_FILES) > $(PROBES_DIR)/build.log 2>&1 || \
	    { tail -20 $(PROBES_DIR)/build.log; echo "reset probes: the bench did not build, see $(PROBES_DIR)/build.log"; exit 1; }

# A run passes with exit 0, one BENCH PASS and no simulator error
.PHONY: reset-probes soft-reset-probes
reset-probes: $(PROBE_BENCH)
	@status=0; \
	for name in $(PROBE_RUNS); do \
	    log=$(PROBES_DIR)/$$name.log; \
	    timeout 300 $(PROBE_BENCH) +test=$$name +period_ns=$(MISS_PERIOD_NS) > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && [ $$(grep -c '^BENCH ' $$log) -eq 1 ] && grep -q '^BENCH PASS' $$log && \
	       ! grep -q '^%Error' $$log; then \
	        echo "reset probe $$name: PASS"; \
	    else \
	        grep -m5 -E '^(ERROR|BENCH|%Error)' $$log; \
	        echo "reset probe $$name: FAIL (exit $$code), see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

soft-reset-probes: soft-rtl
	@$(MAKE) --no-print-directory reset-probes RTL_FILES="$(SOFT_RTL_FILES)" MISS_BENCH_FILES="$(SOFT_BENCH_FILES)" \
	    PROBES_DIR=build/probes-soft
