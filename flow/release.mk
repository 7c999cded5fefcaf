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

# ------------------------------------------------------------------------------
# DRC of what changed since a reference build
# ------------------------------------------------------------------------------
# The top's windows that hold a cell added or a net routed otherwise than in
# the same level of RELEASE_REFERENCE, and that sign-off's DRC did not draw,
# go through the kit's deck in the stand-in, as an ECO's changed windows do
# (make eco-drc). The latch-up rule is judged again on the wider clip where it
# is the only marker beyond the stock rules.
RELEASE_DRC            := $(DRC_DRAWS)/release_windows
RELEASE_DRC_WIDE_RULES ?= ACTIVE.LUP.1
RELEASE_DRC_JOBS       ?= 1

.PHONY: release-drc
release-drc:
	test -n "$(RELEASE_REFERENCE)" || { echo "FAIL give RELEASE_REFERENCE, a build folder to compare with"; exit 1; }
	$(call own_need,$(RELEASE_REFERENCE)/$(TOP_NAME)/9_final.def $(TOP_BUILD)/9_final.def $(TOP_BUILD)/9_final.gds \
	    $(OWN_SIGNOFF)/$(TOP_NAME)/report.json)
	$(call own_signed_layout,$(TOP_NAME),$(TOP_BUILD)/9_final.def)
	rm -rf $(RELEASE_DRC) && mkdir -p $(RELEASE_DRC)
	$(PYTHON_KLAYOUT) scripts/drc_windows.py --jobs $(THREADS) --missing $(RELEASE_DRC)/not_drawn.txt \
	    $(OWN_SIGNOFF)/$(TOP_NAME)/drc > $(RELEASE_DRC)/draws.log 2>&1 || { tail -5 $(RELEASE_DRC)/draws.log; exit 1; }
	$(PYTHON) $(ECO_DIR)/eco_windows.py --base $(RELEASE_REFERENCE)/$(TOP_NAME)/9_final.def --eco $(TOP_BUILD)/9_final.def \
	    $(addprefix --lef ,$(OWN_KIT_LEFS)) --not-drawn $(RELEASE_DRC)/not_drawn.txt --output $(RELEASE_DRC)/windows.txt
	if [ -s $(RELEASE_DRC)/windows.txt ]; then \
	    $(PYTHON_KLAYOUT) scripts/drc_stand_in.py --gds $(TOP_BUILD)/9_final.gds --windows $(RELEASE_DRC)/windows.txt \
	        --deck $(DRC_DECK) --stock-run $(OWN_SIGNOFF)/$(TOP_NAME) --black-box $(SRAM_MACRO) --black-box-lef $(SRAM_LEF) \
	        --wide-rules $(RELEASE_DRC_WIDE_RULES) $(if $(RELEASE_DRC_WIDE_RULES),--wide-latchup) --jobs $(RELEASE_DRC_JOBS) \
	        --work $(RELEASE_DRC)/stand_in; \
	else \
	    echo "every changed window was drawn by sign-off's DRC"; \
	fi

# The stand-in of release-drc must fail on a copy of the top's GDS with a
# sliver planted in the first window that release-drc listed.
RELEASE_DRC_TEST := $(DRC_DRAWS)/test_release_windows

.PHONY: test-release-drc
test-release-drc:
	$(call own_need,$(RELEASE_DRC)/windows.txt $(TOP_BUILD)/9_final.gds $(OWN_SIGNOFF)/$(TOP_NAME)/report.json)
	rm -rf $(RELEASE_DRC_TEST) && mkdir -p $(RELEASE_DRC_TEST)
	head -1 $(RELEASE_DRC)/windows.txt > $(RELEASE_DRC_TEST)/window.txt
	test -s $(RELEASE_DRC_TEST)/window.txt || { echo "FAIL release-drc listed no window"; exit 1; }
	read column row < $(RELEASE_DRC_TEST)/window.txt; \
	$(PYTHON_KLAYOUT) tests/cases/drc_planted_fault.py --gds $(TOP_BUILD)/9_final.gds --column $$column --row $$row \
	    --output $(RELEASE_DRC_TEST)/sliver.gds
	! $(PYTHON_KLAYOUT) scripts/drc_stand_in.py --gds $(RELEASE_DRC_TEST)/sliver.gds --windows $(RELEASE_DRC_TEST)/window.txt \
	    --deck $(DRC_DECK) --stock-run $(OWN_SIGNOFF)/$(TOP_NAME) --black-box $(SRAM_MACRO) --black-box-lef $(SRAM_LEF) \
	    --jobs 1 --work $(RELEASE_DRC_TEST)/stand_in > $(RELEASE_DRC_TEST)/stand_in.log 2>&1
	read column row < $(RELEASE_DRC_TEST)/window.txt; \
	$(call own_expect_fail,$(RELEASE_DRC_TEST)/stand_in.log,"FAIL window $$column $$row:" "M2.W.1" "DRC STAND-IN FAIL")
