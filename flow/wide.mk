# ==============================================================================
# wide.mk : wide-memory derivative's bench copy and memory test
# ==============================================================================

WIDE_SRC     := build/wide_memory
WIDE_PATCHES := $(sort $(wildcard tb/wide/*.patch))
WIDE_STAMP   := $(WIDE_SRC).sha

# ------------------------------------------------------------------------------
# Patched bench
# ------------------------------------------------------------------------------
# The derivative's bench is the credit clamp's patched copy with the directed
# memory test added by a patch of its own, so no locked bench file changes.
$(WIDE_STAMP): $(ECO_SRC)/applied.txt $(WIDE_PATCHES) FORCE
	$(stamp)
$(WIDE_SRC)/applied.txt: $(WIDE_STAMP)
	rm -rf $(WIDE_SRC) && mkdir -p $(WIDE_SRC)
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tb $(WIDE_SRC)/
	for patch in $(WIDE_PATCHES); do \
	    patch -p1 --batch --no-backup-if-mismatch -d $(WIDE_SRC) < $$patch > $(WIDE_SRC)/$$(basename $$patch).log 2>&1 \
	        || { cat $(WIDE_SRC)/$$(basename $$patch).log; exit 1; }; \
	done
	printf '%s\n' $(WIDE_PATCHES) > $@

.PHONY: wide-sources
wide-sources: $(WIDE_SRC)/applied.txt

# ------------------------------------------------------------------------------
# Memory test
# ------------------------------------------------------------------------------
# The memory test writes every row of both banks through LOAD before it reads
# any back through STORE, then again with the complement. It runs on the
# derivative's RTL, or on netlists (MEMORY_NETLISTS, top and tile), and must
# fail on every address mutant of one SRAM in the bank.
MEMORY_NETLISTS ?=
MEMORY_RTL      ?= $(OWN_RTL)
MEMORY_BUILD    ?= build/memory_test/$(if $(MEMORY_NETLISTS),netlist,rtl)
MEMORY_EXPECT   ?= PASS
WIDE_BENCH       = $(addprefix $(WIDE_SRC)/,$(filter-out //%,$(shell grep -v '^//' tb/bench.f)))

.PHONY: bench-memory
bench-memory: $(WIDE_SRC)/applied.txt
	rm -rf $(MEMORY_BUILD) && mkdir -p $(MEMORY_BUILD)
	$(call own_cell_models,$(MEMORY_BUILD)/cells.v,$(MEMORY_NETLISTS),$(if $(MEMORY_NETLISTS),,$(OWN_RTL_CELLS)))
	printf '%s\n' $(OWN_KIT_MODELS) $(MEMORY_BUILD)/cells.v $(OWN_SRAM_MODEL) \
	    $(or $(MEMORY_NETLISTS),$(MEMORY_RTL)) $(WIDE_BENCH) > $(MEMORY_BUILD)/files.f
	$(call simulate_bench,$(MEMORY_BUILD)/files.f,txe_tb,+test=memory +period_ns=$(CLK_PERIOD_NS),$(MEMORY_BUILD)/memory.log)
	verdict=$$(grep -o 'BENCH \(PASS\|FAIL\)' $(MEMORY_BUILD)/memory.log | tail -1 || true); \
	verdict=$${verdict#BENCH }; \
	echo "memory: $${verdict:-no verdict}, expected $(MEMORY_EXPECT)"; \
	if [ "$$verdict" = FAIL ]; then grep -m2 '^ERROR' $(MEMORY_BUILD)/memory.log | sed 's/^/    /'; fi; \
	[ "$$verdict" = "$(MEMORY_EXPECT)" ]

# As an own check of the derivative, the memory test runs on its RTL and on
# the final netlists of the tile and the top.
.PHONY: memory-test
memory-test:
	$(call own_need,$(TILE_BUILD)/9_final.v $(TOP_BUILD)/9_final.v)
	$(MAKE) --no-print-directory bench-memory
	$(MAKE) --no-print-directory bench-memory MEMORY_NETLISTS="$(TILE_BUILD)/9_final.v $(TOP_BUILD)/9_final.v"

ifeq ($(MEM),wide)
OWN_CHECKS += memory-test
endif

# Each mutant of the bank's list replaces the derivative's bank module.
MEMORY_MUTANTS := build/memory_test/mutants

.PHONY: test-bench-memory
test-bench-memory: $(WIDE_SRC)/applied.txt
	rm -rf $(MEMORY_MUTANTS) && mkdir -p $(MEMORY_MUTANTS)
	$(PYTHON) tests/cases/wide_bank_mutants.py --source rtl/wide/txe_bank.v --output $(MEMORY_MUTANTS) \
	    > $(MEMORY_MUTANTS)/names.txt
	test -s $(MEMORY_MUTANTS)/names.txt
	status=0; \
	for name in $$(cat $(MEMORY_MUTANTS)/names.txt); do \
	    $(MAKE) --no-print-directory bench-memory MEMORY_EXPECT=FAIL MEMORY_BUILD=$(MEMORY_MUTANTS)/$$name/run \
	        MEMORY_RTL="$(filter-out rtl/wide/txe_bank.v,$(OWN_RTL)) $(MEMORY_MUTANTS)/$$name/txe_bank.v" \
	        > $(MEMORY_MUTANTS)/$$name.log 2>&1 || status=1; \
	    echo "$$name: $$(grep -h '^memory:' $(MEMORY_MUTANTS)/$$name.log || echo 'no verdict')"; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Floorplan check on bad input
# ------------------------------------------------------------------------------
# The floorplan check must also reject the derivative's placed top with one
# bank's SRAMs apart and one SRAM's pins turned to the centre line.
.PHONY: check-top-wide-bad
check-top-wide-bad: $(TOP_BUILD)/5_place.odb
	test "$(MEM)" = wide || { echo "FAIL check-top-wide-bad runs with MEM=wide"; exit 1; }
	$(PYTHON) tests/cases/txe_top_wide_floorplan_faults.py $(TOP_BUILD)/5_place.def $(TOP_BUILD)/check_wide_bad.def \
	    > $(TOP_BUILD)/check_wide_bad.faults
	if $(TOP_CHECK) --def $(TOP_BUILD)/check_wide_bad.def > $(TOP_BUILD)/logs/check_wide_bad.log 2>&1; then \
	    echo "check-top passed a faulty layout"; exit 1; fi
	while read -r fault; do \
	    grep -qF "FAIL $$fault" $(TOP_BUILD)/logs/check_wide_bad.log || { echo "check-top missed: $$fault"; exit 1; }; \
	done < $(TOP_BUILD)/check_wide_bad.faults
	echo "check-top rejected all $$(wc -l < $(TOP_BUILD)/check_wide_bad.faults) faults of the derivative"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The derivative's design file names the bench copy, so it is made first.
ifeq ($(MEM),wide)
signoff-$(TOP_NAME): $(WIDE_SRC)/applied.txt
endif

# ------------------------------------------------------------------------------
# Memory column figures
# ------------------------------------------------------------------------------
# A report, not a check: register places by group and the SRAM grid's M5
# straps over each SRAM, from the final DEF.
.PHONY: memory-column
memory-column:
	$(call own_need,$(TOP_BUILD)/9_final.def)
	mkdir -p $(OWN_BUILD)
	$(PYTHON) scripts/memory_column.py --def $(TOP_BUILD)/9_final.def --sram $(SRAM_MACRO) --lef $(SRAM_LEF) \
	    | tee $(OWN_BUILD)/memory_column.txt

# The static IR drop of the memory column beside revision B's, from each
# top's sign-off ir check, with the M5 straps over the SRAMs and the rows.
IR_COLUMN_REVB_DEF      ?= build/txe_top_revb/9_final.def
IR_COLUMN_REVB_VOLTAGES ?= $(OWN_SIGNOFF)/txe_top_revb/ir/VDD.voltage.csv

.PHONY: ir-column
ir-column:
	$(call own_need,$(TOP_BUILD)/9_final.def $(OWN_SIGNOFF)/$(TOP_NAME)/ir/VDD.voltage.csv $(IR_COLUMN_REVB_DEF) \
	    $(IR_COLUMN_REVB_VOLTAGES))
	$(PYTHON) scripts/ir_map.py --output doc/images/$(TOP_NAME)_ir_column.png \
	    --panel derivative $(TOP_BUILD)/9_final.def $(OWN_SIGNOFF)/$(TOP_NAME)/ir/VDD.voltage.csv $(SRAM_MACRO) $(SRAM_LEF) \
	    --panel "revision B" $(IR_COLUMN_REVB_DEF) $(IR_COLUMN_REVB_VOLTAGES) fakeram_256x128 \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef
