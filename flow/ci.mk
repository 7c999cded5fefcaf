# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================

CI_BUILD := build/ci
CI_JOBS  ?= 4

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# Bench, design rules and mutants of the top; lock and design of the tile.
.PHONY: ci-function ci-tile-design
ci-function:
	$(SIGNOFF) run signoff/txe_top.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_BUILD)/top_function

ci-tile-design:
	$(SIGNOFF) run signoff/txe_tile.toml --only lock,design --out $(CI_BUILD)/tile_design

# The tile through placement with its checks, then early sign-off on it.
.PHONY: ci-tile-flow
ci-tile-flow: ci-tile
	$(SIGNOFF) run signoff/txe_tile.toml --early $(TILE_BUILD)/5_place.def --out $(CI_BUILD)/tile_early

# The top's synthesized netlist under early sign-off.
.PHONY: ci-top-early
ci-top-early: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/txe_top.toml --early $(TOP_BUILD)/1_synth.v --out $(CI_BUILD)/top_early

# ------------------------------------------------------------------------------
# All steps
# ------------------------------------------------------------------------------
# Each step runs on its own and leaves a log. A step that cannot run fails.
CI_STEPS := check-tools ci-tile-design ci-function ci-tile-flow ci-top-early

.PHONY: ci
ci:
	@rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_BUILD)/$$step.log 2>&1; then \
	        echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -40 $(CI_BUILD)/$$step.log; failed=$$((failed + 1)); \
	    fi; \
	    grep -h '^SIGNOFF' $(CI_BUILD)/$$step.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
