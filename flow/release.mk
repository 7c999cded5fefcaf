# ==============================================================================
# release.mk : earlier releases rebuilt and compared
# ==============================================================================

# ------------------------------------------------------------------------------
# Views of every release
# ------------------------------------------------------------------------------
# Every earlier release rebuilt to its views and hand-off: 1.0.1, the 1.0 GHz
# grade, the credit clamp on both grades, revision B and its metal-only clamp.
RELEASE_LEVELS := txe_tile txe_top txe_tile_1ghz txe_top_1ghz txe_top_eco1 txe_top_1ghz_eco1 \
                  txe_tile_revb txe_top_revb txe_top_revb_eco2

.PHONY: release-views release-compare
release-views:
	$(MAKE) --no-print-directory rebuild-tile rebuild-top handoff
	$(MAKE) --no-print-directory GRADE=1ghz rebuild-tile rebuild-top handoff
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory ECO=eco1 handoff
	$(MAKE) --no-print-directory GRADE=1ghz eco
	$(MAKE) --no-print-directory GRADE=1ghz ECO=eco1 handoff
	$(MAKE) --no-print-directory REV=b rebuild-tile rebuild-top handoff
	$(MAKE) --no-print-directory REV=b eco
	$(MAKE) --no-print-directory REV=b ECO=eco2 handoff

# Each level's build against the same level in another build folder
# (RELEASE_REFERENCE, such as a clean clone of a release commit), file for file.
RELEASE_REFERENCE ?=

release-compare:
	test -n "$(RELEASE_REFERENCE)" || { echo "FAIL give RELEASE_REFERENCE, a build folder to compare with"; exit 1; }
	status=0; \
	for level in $(RELEASE_LEVELS); do \
	    $(PYTHON) scripts/compare_builds.py --gds $(RELEASE_REFERENCE)/$$level build/$$level | tail -n 1 || status=1; \
	done; \
	exit $$status
