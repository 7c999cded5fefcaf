# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================

CI_BUILD := build/ci
CI_JOBS  ?= 6

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------
# Bench, coverage and mutants of the top; lock and design of both levels.
.PHONY: ci-function ci-tile-design
ci-function:
	$(SIGNOFF) run signoff/txe_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_BUILD)/top_function

ci-tile-design:
	$(SIGNOFF) run signoff/txe_tile.toml --only lock,design --out $(CI_BUILD)/tile_design

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The tile goes through placement with its checks and early sign-off
# (ci-tile). Its routed views then let the top synthesize and place, and the
# top's placed DEF, with its taps and stitched chains, goes through early
# sign-off. The synthesized netlist checks nothing that the placed DEF does
# not, so it gets no run of its own.
.PHONY: ci-top-early
ci-top-early: $(TOP_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/txe_top.toml --early $(TOP_BUILD)/5_place.def --out $(CI_BUILD)/top_early

# ------------------------------------------------------------------------------
# The 1.0 GHz grade
# ------------------------------------------------------------------------------
# Lock and design checks of both grade configurations, and the grade's tile
# through placement with early sign-off. The rest of the grade (routing, the
# top, bench, coverage, mutants on the grade's period, and every own check)
# is left to make signoff GRADE=1ghz.
.PHONY: ci-grade-design ci-grade-tile
ci-grade-design:
	$(SIGNOFF) run signoff/txe_tile_1ghz.toml --only lock,design --out $(CI_BUILD)/grade_tile_design
	$(SIGNOFF) run signoff/txe_top_1ghz.toml --only lock,design --out $(CI_BUILD)/grade_top_design

ci-grade-tile:
	$(MAKE) --no-print-directory GRADE=1ghz place-tile
	$(SIGNOFF) run signoff/txe_tile_1ghz.toml --early build/txe_tile_1ghz/5_place.def --out $(CI_BUILD)/grade_tile_early

# ------------------------------------------------------------------------------
# The credit clamp ECO
# ------------------------------------------------------------------------------
# The patches are applied to copies, the patched bench runs in full on the
# patched RTL with the ECO's configuration, the excess credit cases run alone
# on the released RTL (each must fail) and on the patched RTL, and both ECO
# configurations pass lock and design. The layout ECO, its sign-off and every
# own check on it are left to make signoff-eco.
.PHONY: ci-eco
ci-eco:
	$(MAKE) --no-print-directory eco-sources
	$(SIGNOFF) run signoff/txe_top_eco1.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_BUILD)/eco_function
	$(SIGNOFF) run signoff/txe_top_1ghz_eco1.toml --only lock,design --out $(CI_BUILD)/grade_eco_design
	$(MAKE) --no-print-directory eco-cases ECO_CASE_RTL=released ECO_CASE_EXPECT=FAIL ECO_CASE_BUILD=$(CI_BUILD)/eco_released
	$(MAKE) --no-print-directory eco-cases ECO_CASE_RTL=patched ECO_CASE_EXPECT=PASS ECO_CASE_BUILD=$(CI_BUILD)/eco_patched
	$(MAKE) --no-print-directory test-eco-checks

# ------------------------------------------------------------------------------
# Revision B and the metal-only clamp
# ------------------------------------------------------------------------------
# Lock and design checks of the three configurations, and revision B's tile
# through placement with its spare figures and early sign-off. Routing, the
# top, the ECO and every own check on them are left to make signoff REV=b and
# make signoff-eco REV=b.
REVB_CONFIGS := txe_tile_revb txe_top_revb txe_top_revb_eco2

.PHONY: ci-revb-design ci-revb-tile
ci-revb-design:
	for config in $(REVB_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --only lock,design --out $(CI_BUILD)/$${config}_design || exit 1; \
	done

ci-revb-tile:
	$(MAKE) --no-print-directory REV=b place-tile spare-figures-placed
	$(SIGNOFF) run signoff/txe_tile_revb.toml --early build/txe_tile_revb/5_place.def --out $(CI_BUILD)/revb_tile_early

# ------------------------------------------------------------------------------
# The wide-memory derivative
# ------------------------------------------------------------------------------
# Lock and design checks of txe_top_wide, the memory test on the derivative's
# RTL and on each address mutant of its bank, and the derivative's top
# through placement on revision B's routed tile, with its floorplan check on
# the placed top and on faulty copies, and early sign-off. Routing, sign-off,
# the bench on netlists, coverage, mutants and every own check are left to
# make signoff MEM=wide.
.PHONY: ci-wide-design ci-wide-memory ci-wide-top
ci-wide-design:
	$(MAKE) --no-print-directory MEM=wide wide-sources
	$(SIGNOFF) run signoff/txe_top_wide.toml --only lock,design --out $(CI_BUILD)/txe_top_wide_design

ci-wide-memory:
	$(MAKE) --no-print-directory MEM=wide bench-memory
	$(MAKE) --no-print-directory MEM=wide test-bench-memory

ci-wide-top:
	$(MAKE) --no-print-directory REV=b views-tile
	$(MAKE) --no-print-directory MEM=wide place-top check-top check-top-bad check-top-wide-bad
	$(SIGNOFF) run signoff/txe_top_wide.toml --early build/txe_top_wide/5_place.def --out $(CI_BUILD)/wide_top_early

# ------------------------------------------------------------------------------
# All steps
# ------------------------------------------------------------------------------
# Four lanes run side by side, each step on its own with a log. A step that
# cannot run fails, and a failed step stops the rest of its lane.
CI_FUNCTION_STEPS := ci-tile-design ci-function test-scan-enable
CI_LAYOUT_STEPS   := ci-tile views-tile ci-top ci-top-early
CI_GRADE_STEPS    := ci-grade-design ci-grade-tile ci-eco ci-revb-design
CI_WIDE_STEPS     := ci-wide-design ci-wide-memory ci-revb-tile ci-wide-top

define ci_lane
	for step in $(1); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_BUILD)/$$step.log 2>&1; then \
	        echo "PASS $$step ($$(( $$(date +%s) - start )) s)" >> $(CI_BUILD)/lanes.txt; \
	    else \
	        echo "FAIL $$step ($$(( $$(date +%s) - start )) s)" >> $(CI_BUILD)/lanes.txt; \
	        break; \
	    fi; \
	done
endef

.PHONY: ci
ci: check-tools
	@rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	@( $(call ci_lane,$(CI_FUNCTION_STEPS)) ) & \
	( $(call ci_lane,$(CI_LAYOUT_STEPS)) ) & \
	( $(call ci_lane,$(CI_GRADE_STEPS)) ) & \
	( $(call ci_lane,$(CI_WIDE_STEPS)) ) & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS) $(CI_GRADE_STEPS) $(CI_WIDE_STEPS); do \
	    line=$$(grep " $$step " $(CI_BUILD)/lanes.txt || echo "FAIL $$step (not reached)"); \
	    echo "$$line"; \
	    grep -h '^SIGNOFF\|^figures' $(CI_BUILD)/$$step.log 2>/dev/null | cut -c1-300 || true; \
	    case "$$line" in \
	        PASS*) passed=$$((passed + 1)) ;; \
	        *) failed=$$((failed + 1)); tail -40 $(CI_BUILD)/$$step.log 2>/dev/null || true ;; \
	    esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
