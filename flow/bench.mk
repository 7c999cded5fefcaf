# ==============================================================================
# bench.mk : bench runs kept out of sign-off
# ==============================================================================

BENCH_LONG_BUILD ?= build/bench_long$(LEVEL_SUFFIX)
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

# ------------------------------------------------------------------------------
# Crossings at walking phases
# ------------------------------------------------------------------------------
# At the 1.0 GHz grade's 1.000 ns the bench's ring clock (10 ns, started
# 1.37 ns late) keeps one phase to clk for the whole run, so each crossing
# sees one phase only. These runs of the crossing tests take a core period
# 0.13% longer, so that the ring clock's edge moves 13 ps a ring cycle and
# walks through the whole core cycle every 77 ring cycles (770 ns).
BENCH_PHASE_BUILD     ?= build/bench_phase
BENCH_PHASE_PERIOD_NS ?= 1.0013
BENCH_PHASE_RUNS      := +test=ops,ring_data +test=reset_ring +test=reset_core,reset_rows \
                         +test=interlock,order,reset_map,reset_async,reset_load

.PHONY: bench-phase
bench-phase:
	@rm -rf $(BENCH_PHASE_BUILD) && mkdir -p $(BENCH_PHASE_BUILD)
	@$(call own_cell_models,$(BENCH_PHASE_BUILD)/cells.v,,$(OWN_RTL_CELLS))
	@printf '%s\n' $(OWN_KIT_MODELS) $(BENCH_PHASE_BUILD)/cells.v $(OWN_RTL) $(OWN_SRAM_MODEL) \
	    $$(grep -v '^//' tb/bench.f) > $(BENCH_PHASE_BUILD)/files.f
	@status=0; \
	for run in $(BENCH_PHASE_RUNS); do \
	    plusargs="$$(echo $$run | tr '/' ' ') +period_ns=$(BENCH_PHASE_PERIOD_NS)"; \
	    log=$(BENCH_PHASE_BUILD)/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
	    $(call simulate_bench,$(BENCH_PHASE_BUILD)/files.f,txe_tb,$$plusargs,$$log); \
	    verdict=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
	    echo "$$run at $(BENCH_PHASE_PERIOD_NS) ns: $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
