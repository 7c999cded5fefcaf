# ==============================================================================
# eco.mk : credit clamp ECO on the routed top of each grade
# ==============================================================================

ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_STAMP   := $(ECO_SRC).sha

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The RTL, model and bench are copied under build/ and patched there, so the
# released files stay as they are. Both grades share the copy.
ECO_ORIGINALS := $(sort $(wildcard rtl/*.v rtl/macros/*.v model/*.sv tb/*.sv tb/*.f tb/scan/*.sv tb/xprop/*.sv))

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_ORIGINALS) FORCE
	$(stamp)
$(ECO_SRC)/applied.txt: $(ECO_STAMP)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_ORIGINALS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
	        || { cat $(ECO_SRC)/$$(basename $$patch).log; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied.txt

$(ECO_SRC)/rtl/%.v $(ECO_SRC)/model/%.sv $(ECO_SRC)/tb/%.sv: $(ECO_SRC)/applied.txt ;

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The ECO starts from the grade's final database as make builds it. The cut
# nets are located in the base's netlist, the script adds the gates on that
# database, and the top's final stage, views and GDS follow as for the base.
BASE_NAME    := $(TOP)$(GRADE_SUFFIX)$(REV_SUFFIX)
BASE_BUILD   := build/$(BASE_NAME)
ECO_LIBERTY  := $(EQUIV_LIBS)

ifneq ($(ECO),)
$(TOP_STAMP)/8_eco.sha: $(BASE_BUILD)/9_final.odb $(BASE_BUILD)/9_final.v $(ECO_LAYOUT_DIR)/layout.tcl $(ECO_DIR)/locate_cuts.py \
                        $(TOP_VIEWS) $(TOP_SETUP) $(TOP_MODES) FORCE
	$(stamp)
ifeq ($(ECO),eco2)
# The metal-only clamp holds the clock wires with a hook of the layout tool,
# and also lists the wiring and via layers whose shapes differ from the
# base's, which are the masks that it costs.
ECO_HOOKS := tools/eco_hooks.tcl

$(TOP_STAMP)/8_eco.sha: $(ECO_LAYOUT_DIR)/changed_layers.py $(ECO_HOOKS)
$(TOP_BUILD)/8_eco.odb: $(TOP_STAMP)/8_eco.sha
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cp $(BASE_BUILD)/9_final.odb $(TOP_BUILD)/base.odb
	$(PYTHON) $(ECO_DIR)/locate_cuts.py --netlist $(BASE_BUILD)/9_final.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --output $(TOP_BUILD)/cuts.tcl | tee $(TOP_BUILD)/logs/8_eco_cuts.log
	$(call place_and_route,$(TOP_BUILD),$(ECO_LAYOUT_DIR)/layout.tcl,8_eco,ECO_CUTS=$(TOP_BUILD)/cuts.tcl ECO_HOOKS=$(ECO_HOOKS))
	$(PYTHON) $(ECO_LAYOUT_DIR)/changed_layers.py --base $(BASE_BUILD)/9_final.def --eco $(TOP_BUILD)/8_eco.def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $(TOP_BUILD)/reports/8_eco_layers.txt > /dev/null
	cat $(TOP_BUILD)/reports/8_eco_summary.txt
	tail -2 $(TOP_BUILD)/reports/8_eco_layers.txt
else
$(TOP_BUILD)/8_eco.odb: $(TOP_STAMP)/8_eco.sha
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cp $(BASE_BUILD)/9_final.odb $(TOP_BUILD)/base.odb
	$(PYTHON) $(ECO_DIR)/locate_cuts.py --netlist $(BASE_BUILD)/9_final.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --output $(TOP_BUILD)/cuts.tcl | tee $(TOP_BUILD)/logs/8_eco_cuts.log
	$(call place_and_route,$(TOP_BUILD),$(ECO_LAYOUT_DIR)/layout.tcl,8_eco,ECO_CUTS=$(TOP_BUILD)/cuts.tcl)
	cat $(TOP_BUILD)/reports/8_eco_summary.txt
endif
endif

# make eco builds the base's final database where it is missing, then the
# ECO's final database, GDS and views.
.PHONY: eco
eco:
	$(MAKE) --no-print-directory final-top ECO=
	$(MAKE) --no-print-directory ECO=$(REV_ECO) rebuild-top

# ------------------------------------------------------------------------------
# Excess credit cases
# ------------------------------------------------------------------------------
# Each case of the excess_credit run is run alone with the patched bench, on
# the released RTL (every case must fail), on the patched RTL, and on
# netlists (ECO_CASE_NETLISTS, top and tile). ECO_CASE_EXPECT is PASS or FAIL.
# ECO_CASE_RTL=own takes the configuration's own RTL, which for the
# wide-memory derivative holds the clamp already.
ECO_CASES         := excess_credit_full excess_credit_idle excess_credit_zero excess_credit_map_load excess_credit_shared
ECO_CASE_RTL      ?= patched
ECO_CASE_NETLISTS ?=
ECO_CASE_EXPECT   ?= PASS
ECO_CASE_BUILD    ?= build/eco_cases/$(if $(ECO_CASE_NETLISTS),netlist,$(ECO_CASE_RTL))
ECO_BENCH_FILES    = $(addprefix $(ECO_SRC)/,$(filter-out //%,$(shell grep -v '^//' tb/bench.f)))
ECO_RTL_released   = $(patsubst $(ECO_SRC)/rtl/%,rtl/%,$(OWN_RTL))
ECO_RTL_patched    = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ECO_RTL_released))
ECO_RTL_own        = $(OWN_RTL)

.PHONY: eco-cases
eco-cases: $(ECO_SRC)/applied.txt
	rm -rf $(ECO_CASE_BUILD) && mkdir -p $(ECO_CASE_BUILD)
	$(call own_cell_models,$(ECO_CASE_BUILD)/cells.v,$(ECO_CASE_NETLISTS),$(if $(ECO_CASE_NETLISTS),,$(OWN_RTL_CELLS)))
	printf '%s\n' $(OWN_KIT_MODELS) $(ECO_CASE_BUILD)/cells.v $(OWN_SRAM_MODEL) \
	    $(or $(ECO_CASE_NETLISTS),$(ECO_RTL_$(ECO_CASE_RTL))) $(ECO_BENCH_FILES) > $(ECO_CASE_BUILD)/files.f
	status=0; \
	for case in $(ECO_CASES); do \
	    log=$(ECO_CASE_BUILD)/$$case.log; \
	    $(call simulate_bench,$(ECO_CASE_BUILD)/files.f,txe_tb,+test=$$case +period_ns=$(CLK_PERIOD_NS),$$log); \
	    verdict=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
	    verdict=$${verdict#BENCH }; \
	    echo "$$case: $${verdict:-no verdict}, expected $(ECO_CASE_EXPECT)"; \
	    [ "$$verdict" = "$(ECO_CASE_EXPECT)" ] || status=1; \
	    if [ "$$verdict" = FAIL ]; then grep -m3 -i 'error' $$log | sed 's/^/    /'; fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Base netlist against the patched RTL
# ------------------------------------------------------------------------------
# Sign-off's rtl check of the base's layout against the patched RTL must fail,
# and only at the registers listed beforehand: the credit counters and every
# register fed by send.
ECO_POINTS_RUN := build/eco_base_points$(GRADE_SUFFIX)$(REV_SUFFIX)

.PHONY: eco-base-points
eco-base-points: $(ECO_SRC)/applied.txt
	$(call own_need,$(BASE_BUILD)/9_final.def)
	! $(SIGNOFF) run signoff/$(TOP_NAME).toml --only rtl -D layout=$(BASE_NAME) -j $(THREADS) --out $(ECO_POINTS_RUN) \
	    > $(ECO_POINTS_RUN).log 2>&1
	grep -q '^FAIL  rtl' $(ECO_POINTS_RUN).log
	$(PYTHON) $(ECO_DIR)/compare_points.py --points $(ECO_POINTS_RUN)/rtl/points.txt --expected $(ECO_DIR)/expected_points.txt

# ------------------------------------------------------------------------------
# DRC of the changed windows
# ------------------------------------------------------------------------------
# Every window of the die that holds an added cell or a rerouted wire must
# be drawn by sign-off's DRC, in its run or in a further draw, or else it
# gets the kit's deck in the stand-in.
ECO_DRC     := $(DRC_DRAWS)/eco_windows

# The latch-up rule reads 30 um around a well, beyond the stand-in's clip, so
# a window whose only markers break it is judged again on a clip 31 um wider,
# by the project's latch-up script (scripts/latchup_windows.py). The deck
# took over an hour and 25 GB for one such clip, so it judges them no more.
ECO_DRC_WIDE_RULES ?= ACTIVE.LUP.1
ECO_DRC_JOBS       ?= 1
ECO_DRC_DIRS = $(OWN_SIGNOFF)/$(TOP_NAME)/drc $(wildcard $(DRC_DRAWS)/$(TOP)_seed*/drc)

.PHONY: eco-drc
eco-drc:
	$(call own_need,$(BASE_BUILD)/9_final.def $(TOP_BUILD)/9_final.def $(TOP_BUILD)/9_final.gds $(OWN_SIGNOFF)/$(TOP_NAME)/report.json)
	$(call own_signed_layout,$(TOP_NAME),$(TOP_BUILD)/9_final.def)
	rm -rf $(ECO_DRC) && mkdir -p $(ECO_DRC)
	$(PYTHON_KLAYOUT) scripts/drc_windows.py --jobs $(THREADS) --missing $(ECO_DRC)/not_drawn.txt $(ECO_DRC_DIRS) \
	    > $(ECO_DRC)/draws.log 2>&1 || { tail -5 $(ECO_DRC)/draws.log; exit 1; }
	$(PYTHON) $(ECO_DIR)/eco_windows.py --base $(BASE_BUILD)/9_final.def --eco $(TOP_BUILD)/9_final.def \
	    $(addprefix --lef ,$(OWN_KIT_LEFS)) --not-drawn $(ECO_DRC)/not_drawn.txt --output $(ECO_DRC)/windows.txt
	if [ -s $(ECO_DRC)/windows.txt ]; then \
	    $(PYTHON_KLAYOUT) scripts/drc_stand_in.py --gds $(TOP_BUILD)/9_final.gds --windows $(ECO_DRC)/windows.txt \
	        --deck $(DRC_DECK) --stock-run $(OWN_SIGNOFF)/$(TOP_NAME) --black-box-lef $(SRAM_LEF) \
	        --wide-rules $(ECO_DRC_WIDE_RULES) $(if $(ECO_DRC_WIDE_RULES),--wide-latchup) --jobs $(ECO_DRC_JOBS) \
	        --work $(ECO_DRC)/stand_in; \
	else \
	    echo "every changed window was drawn by sign-off's DRC"; \
	fi

# Every case alone on the released and patched RTL, and at gate level on the
# base's and the ECO's final netlists, each with the grade's tile.
.PHONY: eco-case-runs
eco-case-runs:
	$(call own_need,$(BASE_BUILD)/9_final.v $(TOP_BUILD)/9_final.v $(TILE_BUILD)/9_final.v)
	status=0; \
	$(MAKE) --no-print-directory eco-cases ECO_CASE_RTL=released ECO_CASE_EXPECT=FAIL \
	    ECO_CASE_BUILD=$(OWN_DIR)/cases/released_rtl || status=1; \
	$(MAKE) --no-print-directory eco-cases ECO_CASE_RTL=patched ECO_CASE_EXPECT=PASS \
	    ECO_CASE_BUILD=$(OWN_DIR)/cases/patched_rtl || status=1; \
	$(MAKE) --no-print-directory eco-cases ECO_CASE_NETLISTS="$(BASE_BUILD)/9_final.v $(TILE_BUILD)/9_final.v" ECO_CASE_EXPECT=FAIL \
	    ECO_CASE_BUILD=$(OWN_DIR)/cases/base_netlist || status=1; \
	$(MAKE) --no-print-directory eco-cases ECO_CASE_NETLISTS="$(TOP_BUILD)/9_final.v $(TILE_BUILD)/9_final.v" ECO_CASE_EXPECT=PASS \
	    ECO_CASE_BUILD=$(OWN_DIR)/cases/eco_netlist || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------
# The base's database is built where it is missing. The ECO is then made
# again from it, the tile is signed off for the levels check where it has no
# sign-off record yet (make signoff of the base leaves one), and the ECO's top
# gets sign-off, every own check of the base and the ECO's own.
ECO_CHECKS := $(OWN_CHECKS) eco-base-points eco-case-runs eco-drc

.PHONY: eco-own-checks
eco-own-checks:
	$(call own_steps,$(OWN_DIR)/logs,$(ECO_CHECKS))

# The ECO's own checks without the model comparison, while working.
.PHONY: own-steps-quick
own-steps-quick:
	$(call own_steps,$(OWN_DIR)/logs,$(filter-out compare-models,$(ECO_CHECKS)))

.PHONY: signoff-eco eco-signoff-steps
signoff-eco:
	$(MAKE) --no-print-directory final-top gds-top ECO=
	$(MAKE) --no-print-directory ECO=$(REV_ECO) eco-signoff-steps

eco-signoff-steps:
	@if [ "$(FRESH)" = 1 ]; then rm -rf $(TOP_STAMP); fi
	$(call own_steps,$(OWN_BUILD)/signoff,eco-sources synth-top rebuild-top \
	    $(if $(wildcard $(OWN_SIGNOFF)/$(TILE_NAME)/report.json),,signoff-$(TILE_NAME)) signoff-$(TOP_NAME) $(ECO_CHECKS))

# ------------------------------------------------------------------------------
# Mutants of the clamp
# ------------------------------------------------------------------------------
# Each mutant of mutants.txt replaces the patched output queues and runs the
# excess credit cases, the queue tests and the workload. It is killed when a
# run fails; a survivor fails the target.
ECO_MUTANT_BUILD ?= build/eco_mutants
ECO_MUTANTS      ?= $(ECO_DIR)/mutants.txt
ECO_MUTANT_RUNS  := +test=excess_credit +test=queues,shared_channel,full_pop,both_queues +test=workload

.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/applied.txt
	rm -rf $(ECO_MUTANT_BUILD) && mkdir -p $(ECO_MUTANT_BUILD)
	$(call own_cell_models,$(ECO_MUTANT_BUILD)/cells.v,,$(OWN_RTL_CELLS))
	$(PYTHON) $(ECO_DIR)/clamp_mutants.py --source $(ECO_SRC)/rtl/txe_txq.v --mutants $(ECO_MUTANTS) \
	    --output $(ECO_MUTANT_BUILD) > $(ECO_MUTANT_BUILD)/names.txt
	survivors=0; \
	for name in $$(cat $(ECO_MUTANT_BUILD)/names.txt); do \
	    printf '%s\n' $(OWN_KIT_MODELS) $(ECO_MUTANT_BUILD)/cells.v $(OWN_SRAM_MODEL) \
	        $(filter-out $(ECO_SRC)/rtl/txe_txq.v,$(ECO_RTL_patched)) $(ECO_MUTANT_BUILD)/$$name/txe_txq.v \
	        $(ECO_BENCH_FILES) > $(ECO_MUTANT_BUILD)/$$name/files.f; \
	    killed_by=""; \
	    for run in $(ECO_MUTANT_RUNS); do \
	        log=$(ECO_MUTANT_BUILD)/$$name/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
	        $(call simulate_bench,$(ECO_MUTANT_BUILD)/$$name/files.f,txe_tb,$$run +period_ns=$(CLK_PERIOD_NS),$$log); \
	        verdict=$$(grep -o '^BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
	        [ "$$verdict" = "BENCH PASS" ] && continue; \
	        [ "$$verdict" = "BENCH FAIL" ] && killed_by=$$run || killed_by="no verdict"; \
	        break; \
	    done; \
	    case "$$killed_by" in \
	        "") echo "SURVIVED $$name"; survivors=$$((survivors + 1));; \
	        "no verdict") echo "ERROR    $$name: a run gave no verdict"; survivors=$$((survivors + 1));; \
	        *) echo "killed   $$name by $$killed_by";; \
	    esac; \
	done; \
	echo "$$(wc -l < $(ECO_MUTANT_BUILD)/names.txt) clamp mutants, $$survivors survived or gave no verdict"; \
	test $$survivors = 0

# ------------------------------------------------------------------------------
# Picture of the changed area
# ------------------------------------------------------------------------------
ifneq ($(ECO),)
doc/images/$(TOP_NAME)_changes.png: $(TOP_BUILD)/9_final.odb $(ECO_LAYOUT_DIR)/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(TOP_BUILD)/9_final.def PICTURE=$(abspath $@) \
	    $(OPENROAD) -no_init -no_splash -exit $(ECO_LAYOUT_DIR)/picture.tcl > $(TOP_BUILD)/logs/9_final_picture_changes.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/9_final_picture_changes.log; exit 1; }
endif

.PHONY: picture-eco
picture-eco:
	$(MAKE) --no-print-directory ECO=$(REV_ECO) doc/images/$(TOP)$(GRADE_SUFFIX)$(REV_SUFFIX)_$(REV_ECO)_changes.png

# ------------------------------------------------------------------------------
# ECO checks on bad inputs
# ------------------------------------------------------------------------------
# The points comparison must refuse a list with a register missing, one too
# many and an undecided point, the case runs must refuse the released RTL
# where they expect a pass, and the clamp's mutant runs must report the one
# mutant that no run can catch, which drops the redundant map_load term of
# the accepted credit.
ECO_TEST := build/eco_test

.PHONY: test-eco-checks
test-eco-checks: $(ECO_SRC)/applied.txt
	rm -rf $(ECO_TEST) && mkdir -p $(ECO_TEST)
	! $(PYTHON) $(ECO_DIR)/compare_points.py --points tests/cases/eco_points_faulty.txt \
	    --expected $(ECO_DIR)/expected_points.txt > $(ECO_TEST)/points.log
	$(call own_expect_fail,$(ECO_TEST)/points.log,"FAIL unexpected point: undecided" \
	    "FAIL differs but not expected: u_rxq.rtr_rx_credit_q" "FAIL expected but not differing: u_txq.rtr_tx_valid_q" \
	    "ECO POINTS FAIL")
	! $(MAKE) --no-print-directory eco-cases ECO_CASE_RTL=released ECO_CASE_EXPECT=PASS \
	    ECO_CASE_BUILD=$(ECO_TEST)/cases > $(ECO_TEST)/cases.log 2>&1
	$(call own_expect_fail,$(ECO_TEST)/cases.log,"excess_credit_idle: FAIL")
	! $(MAKE) --no-print-directory eco-mutants ECO_MUTANTS=tests/cases/eco_mutant_equivalent.txt \
	    ECO_MUTANT_BUILD=$(ECO_TEST)/mutants > $(ECO_TEST)/mutants.log 2>&1
	$(call own_expect_fail,$(ECO_TEST)/mutants.log,"SURVIVED map_load_kept" "1 clamp mutants")
	echo "the ECO's checks failed on their bad inputs"

# The view comparison must fail on an ECO view with one table raised, cut,
# or an arc or pin missing. It needs the base's and the ECO's routed views,
# so it runs beside make eco-view-delta, not in CI.
.PHONY: test-eco-view-delta
test-eco-view-delta:
	$(call own_need,$(BASE_BUILD)/views/$(TOP)_ff.lib $(TOP_BUILD)/views/$(TOP)_ff.lib)
	rm -rf $(ECO_TEST)/views
	$(PYTHON) tests/cases/liberty_delta_faults.py --pin 'rtr_tx_data[8]' --ps 20 --output $(ECO_TEST)/views $(TOP_BUILD)/views/$(TOP)_ff.lib
	for fault in raised cut no_arc no_pin; do \
	    ! $(PYTHON) scripts/liberty_delta.py --limit $(ECO_VIEW_LIMIT) $(BASE_BUILD)/views/$(TOP)_ff.lib $(ECO_TEST)/views/$$fault.lib \
	        > $(ECO_TEST)/views/$$fault.log || exit 1; \
	done
	$(call own_expect_fail,$(ECO_TEST)/views/raised.log,"pin rtr_tx_data\[8\] / timing clk rising_edge 1'b1 / cell_rise moved by 2[0-9.]* ps against a limit of $(ECO_VIEW_LIMIT) ps")
	$(call own_expect_fail,$(ECO_TEST)/views/cut.log,"pin rtr_tx_data\[8\] / timing clk rising_edge 1'b1 / cell_rise does not parse")
	$(call own_expect_fail,$(ECO_TEST)/views/no_arc.log,"pin rtr_tx_data\[8\] / timing clk rising_edge / cell_rise missing in")
	$(call own_expect_fail,$(ECO_TEST)/views/no_pin.log,"FAIL bus rtr_tx_data / pin rtr_tx_data\[8\] missing in")
	echo "the view comparison failed on its bad inputs"

# The metal-only clamp's layout script must stop when one held clock wire
# is altered while the router runs. The test hooks add a stub to the first
# clock net that is held, after its shapes are copied.
ECO_HELD_TEST = $(ECO_TEST)/held_clock

.PHONY: test-eco-held-clock
test-eco-held-clock:
	test "$(ECO)" = eco2 || { echo "FAIL test-eco-held-clock runs with REV=b ECO=eco2"; exit 1; }
	$(call own_need,$(BASE_BUILD)/9_final.odb $(BASE_BUILD)/9_final.v)
	rm -rf $(ECO_HELD_TEST) && mkdir -p $(ECO_HELD_TEST)/logs $(ECO_HELD_TEST)/reports
	cp $(BASE_BUILD)/9_final.odb $(ECO_HELD_TEST)/base.odb
	$(PYTHON) $(ECO_DIR)/locate_cuts.py --netlist $(BASE_BUILD)/9_final.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --output $(ECO_HELD_TEST)/cuts.tcl > $(ECO_HELD_TEST)/logs/8_eco_cuts.log
	! TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) TILE_LIB_TT=$(TILE_LIB_TT) \
	    ECO_CUTS=$(ECO_HELD_TEST)/cuts.tcl ECO_HOOKS=tests/cases/eco_held_clock_moved.tcl BUILD_DIR=$(ECO_HELD_TEST) \
	    PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS) $(ECO_LAYOUT_DIR)/layout.tcl > $(ECO_HELD_TEST)/logs/8_eco.log 2>&1
	net=$$(sed -n 's/^held clock wire altered: //p' $(ECO_HELD_TEST)/logs/8_eco.log); \
	test -n "$$net" && grep -q "eco: clock net $$net changed while it was held" $(ECO_HELD_TEST)/logs/8_eco.log \
	    || { tail -5 $(ECO_HELD_TEST)/logs/8_eco.log; exit 1; }; \
	echo "the held-clock check stopped the layout script on $$net"

# ------------------------------------------------------------------------------
# Views against the base's
# ------------------------------------------------------------------------------
# The abstract must be the base's byte for byte, and every Liberty table of
# each mode and corner is compared with the base's, in ps. Each view fails
# on a table that moved by more than ECO_VIEW_LIMIT, on a pin or table that
# only one of the two views has, and on a table that does not parse. The
# limit is the specification's 10 ps between each model and flat timing.
ECO_VIEW_LIMIT ?= 10
ECO_VIEWS       = $(notdir $(TOP_LIBS) $(TOP_SHIFT_LIBS))

.PHONY: eco-view-delta
eco-view-delta:
	$(call own_need,$(addprefix $(BASE_BUILD)/views/,$(TOP).lef $(ECO_VIEWS)) $(addprefix $(TOP_BUILD)/views/,$(TOP).lef $(ECO_VIEWS)))
	cmp $(BASE_BUILD)/views/$(TOP).lef $(TOP_BUILD)/views/$(TOP).lef && echo "abstract equal to the base's"
	status=0; \
	for view in $(ECO_VIEWS); do \
	    $(PYTHON) scripts/liberty_delta.py --limit $(ECO_VIEW_LIMIT) $(BASE_BUILD)/views/$$view $(TOP_BUILD)/views/$$view || status=1; \
	done; \
	exit $$status
