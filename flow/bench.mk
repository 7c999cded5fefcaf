# ==============================================================================
# bench.mk : bench runs kept out of sign-off
# ==============================================================================

BENCH_LONG_BUILD ?= build/bench_long$(GRADE_SUFFIX)
BENCH_LONG_RUNS  := +test=interlock_saturation

# ------------------------------------------------------------------------------
# Long runs
# ------------------------------------------------------------------------------
# The interlock count needs 32,768 DRAINs to saturate, about 365,000 cycles.
# In two sign-off bench checks that run took 8.5 s and 14.4 s, against 14.6 s
# and 19.6 s for all twelve sign-off runs, which must stay within 40 s
# together because the gate-level and mutant checks repeat them, so it runs
# here. Runs are given as plusargs with / for a space, as in the mutant runs.
.PHONY: bench-long
bench-long:
	@rm -rf $(BENCH_LONG_BUILD) && mkdir -p $(BENCH_LONG_BUILD)
	@$(call own_cell_models,$(BENCH_LONG_BUILD)/cells.v,,$(OWN_RTL_CELLS))
	@printf '%s\n' $(OWN_KIT_MODELS) $(BENCH_LONG_BUILD)/cells.v $(OWN_RTL) $(OWN_SRAM_MODEL) \
	    $$(grep -v '^//' tb/bench.f) > $(BENCH_LONG_BUILD)/files.f
	@status=0; \
	for run in $(BENCH_LONG_RUNS); do \
	    plusargs="$$(echo $$run | tr '/' ' ') +period_ns=$(CLK_PERIOD_NS)"; \
	    log=$(BENCH_LONG_BUILD)/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
	    start=$$(date +%s); \
	    $(call simulate_bench,$(BENCH_LONG_BUILD)/files.f,txe_tb,$$plusargs,$$log); \
	    verdict=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
	    echo "$$run: $${verdict:-no verdict}, wall time $$(( $$(date +%s) - start )) s"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
