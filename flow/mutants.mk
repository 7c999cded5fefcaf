# ==============================================================================
# mutants.mk : proofs and bench runs for mutation survivors
# ==============================================================================

MUTANT_BUILD   ?= build/mutants$(LEVEL_SUFFIX)
MUTANT_CASES   := tests/cases/mutants
MUTANT_PROVE   := $(PYTHON) tests/mutant_proofs/prove.py
MUTANT_SOURCES := tests/mutant_proofs

MUTANT_TOP_FILES  := $(patsubst rtl/%,%,$(TOP_RTL))
MUTANT_RTL        := rtl

# The derivative's RTL is the released one with its own bank, SRAM wrapper
# and the clamp's transmit queues, put together in one folder for the proofs.
ifneq ($(MEM),)
MUTANT_RTL        := $(MUTANT_BUILD)/rtl
MUTANT_TOP_FILES  := $(patsubst rtl/%,%,$(patsubst rtl/$(MEM)/%,rtl/%,$(patsubst $(ECO_SRC)/rtl/%,rtl/%,$(TOP_RTL))))
$(MUTANT_RTL)/applied.txt: $(ECO_SRC)/applied.txt $(wildcard rtl/*.v rtl/macros/*.v rtl/$(MEM)/*.v)
	rm -rf $(MUTANT_RTL) && mkdir -p $(dir $(MUTANT_RTL))
	cp -r rtl $(MUTANT_RTL)
	cp rtl/$(MEM)/*.v $(ECO_SRC)/rtl/txe_txq.v $(MUTANT_RTL)/
	ls rtl/$(MEM)/*.v $(ECO_SRC)/rtl/txe_txq.v > $@
mutant-proofs mutant-proof-fetch-a mutant-proof-accumulator-gate test-mutant-proofs: $(MUTANT_RTL)/applied.txt
endif
MUTANT_TILE_FILES := $(patsubst rtl/%,%,$(TILE_RTL))

# ------------------------------------------------------------------------------
# Inner wires that the checks read
# ------------------------------------------------------------------------------
# Names follow the flattened RTL. A bracket is a wildcard in a selection, so
# indexed names are given with * or ?.
MUTANT_SEQUENCER_WIRES := bank_read bank_write d_row a_last d_last \
    u_seq.pending_count0 u_seq.pending_count1 u_seq.write_pending u_seq.entry \
    u_seq.issue_drain u_seq.issue_to_queue u_seq.issue_write_row u_seq.issue_load_last \
    u_seq.current_valid u_seq.current_macs u_seq.current_macv u_seq.current_drain \
    u_seq.current_load u_seq.current_store u_seq.next_macs u_seq.next_macv \
    u_seq.next_drain u_seq.next_load u_seq.next_store u_seq.word_index \
    u_row.to_memory_line u_row.row_line* u_row.load_commit u_row.load_row \
    u_ins.skid_op u_ins.queue_slot*entry_q u_agen_a.counter.count_q u_agen_d.counter.count_q

MUTANT_FETCH_WIRES := issue_load_a issue_a_bank issue_load_b issue_b_scalar issue_b_bank issue_store \
    u_dist.load_a_c2 u_dist.load_a_c3 u_dist.a_bank_c2 u_dist.a_bank_c3 \
    u_dist.load_b_c2 u_dist.load_b_c3 u_dist.b_scalar_c2 u_dist.b_scalar_c3 \
    u_dist.b_bank_c2 u_dist.b_bank_c3 u_row.store_c2 u_row.store_c3 \
    u_row.store_bank_c2 u_row.store_bank_c3 \
    u_bank1.enable_q u_bank1.write_q u_bank1.read_valid bank1_data

mutant_wires = $(foreach wire,$(1),'$(wire)')

# ------------------------------------------------------------------------------
# fetch_a stuck at 1 in the bank 1 read
# ------------------------------------------------------------------------------
# $(call prove_fetch_a,WORK,PATCH)
# The mutant may read bank 1 in more cycles. Its read path, the SRAM
# enables and the exposed read request are the only outputs left out of the
# comparison, and every value taken from bank 1 must still agree.
define prove_fetch_a
$(MUTANT_PROVE) --name $(notdir $(2:.patch=)) --kind core-miter --top $(TOP) --rtl $(MUTANT_RTL) --sram $(SRAM_MACRO) \
    --files $(MUTANT_TOP_FILES) --patch $(2) --depth 2 --work $(1) \
    --expose $(call mutant_wires,$(MUTANT_SEQUENCER_WIRES) $(MUTANT_FETCH_WIRES)) \
    --exclude '\.ce_in$$|^bank_read$$|^bank1_data$$|^u_bank1\.(enable_q|read_valid|read_data)$$' \
    --checks $(MUTANT_SOURCES)/sequencer.sv --checks $(MUTANT_SOURCES)/fetch_a.sv
endef

# ------------------------------------------------------------------------------
# Clock of the gate of entry 5, lane 2, tile 5 inverted
# ------------------------------------------------------------------------------
# $(call prove_spacing,WORK,PATCH)
# The top never gives a tile two operations on one entry two edges apart.
define prove_spacing
$(MUTANT_PROVE) --name $(notdir $(2:.patch=))_spacing --kind core-lemma --top $(TOP) --rtl $(MUTANT_RTL) --sram $(SRAM_MACRO) \
    --files $(MUTANT_TOP_FILES) --patch $(2) --depth 8 --work $(1) \
    --expose $(call mutant_wires,$(MUTANT_SEQUENCER_WIRES)) \
    --checks $(MUTANT_SOURCES)/sequencer.sv --checks $(MUTANT_SOURCES)/spacing.sv
endef

# $(call prove_tile,WORK,PATCH)
# Under that rule the mutated tile equals the RTL's at its ports, on both
# clock edges. The patch gives tile 5 its lane and entry as parameters.
define prove_tile
$(MUTANT_PROVE) --name $(notdir $(2:.patch=))_tile --kind tile-miter --top $(TILE) \
    --files $(MUTANT_TILE_FILES) --patch $(2) --parameter MUTANT_LANE=2 --parameter MUTANT_ENTRY=5 \
    --depth 12 --work $(1) --expose 'g_lane?2?.acc_write_data' \
    --exclude '^g_lane\[2\]\.u_acc\.g_entry\[5\]\.(value|u_clock_gate\.u_icg\.enable_latched)$$' \
    --checks $(MUTANT_SOURCES)/accumulator.sv
endef

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
.PHONY: mutant-proofs mutant-proof-fetch-a mutant-proof-accumulator-gate
mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@failed=""; \
	$(call prove_fetch_a,$(MUTANT_BUILD)/fetch_a,$(MUTANT_CASES)/fetch_a_stuck_high.patch) || failed="$$failed fetch_a"; \
	$(call prove_spacing,$(MUTANT_BUILD)/spacing,$(MUTANT_CASES)/accumulator_gate_clock_inverted.patch) || failed="$$failed spacing"; \
	$(call prove_tile,$(MUTANT_BUILD)/tile,$(MUTANT_CASES)/accumulator_gate_clock_inverted.patch) || failed="$$failed tile"; \
	if [ -z "$$failed" ]; then echo "MUTANT PROOFS PASS"; else echo "MUTANT PROOFS FAIL:$$failed"; exit 1; fi

mutant-proof-fetch-a:
	@$(call prove_fetch_a,$(MUTANT_BUILD)/fetch_a,$(MUTANT_CASES)/fetch_a_stuck_high.patch)

mutant-proof-accumulator-gate:
	@$(call prove_spacing,$(MUTANT_BUILD)/spacing,$(MUTANT_CASES)/accumulator_gate_clock_inverted.patch) && \
	$(call prove_tile,$(MUTANT_BUILD)/tile,$(MUTANT_CASES)/accumulator_gate_clock_inverted.patch)

# Each proof must fail on a mutant that a port can show: next_mask[1]
# inverted (caught by the back-to-back run), an interlock gap of one cycle,
# and the gate of entry 5 always enabled.
.PHONY: test-mutant-proofs
test-mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@passed=""; \
	$(call prove_fetch_a,$(MUTANT_BUILD)/bad_fetch_a,$(MUTANT_CASES)/next_mask_bit1_inverted.patch) && passed="$$passed fetch_a"; \
	$(call prove_spacing,$(MUTANT_BUILD)/bad_spacing,$(MUTANT_CASES)/interlock_gap_short.patch) && passed="$$passed spacing"; \
	$(call prove_tile,$(MUTANT_BUILD)/bad_tile,$(MUTANT_CASES)/accumulator_gate_always_enabled.patch) && passed="$$passed tile"; \
	if [ -z "$$passed" ]; then echo "PASS every mutant proof failed on its visible mutant"; \
	else echo "FAIL proved a visible mutant:$$passed"; exit 1; fi

# ------------------------------------------------------------------------------
# Bench runs on mutated copies
# ------------------------------------------------------------------------------
# $(call mutant_bench,WORK,PATCH,EXPECTED,RUNS)
# Runs the bench on a patched copy of the RTL. EXPECTED is the verdict that
# every run must end with: FAIL for a mutant that a run catches, PASS for one
# that no port shows. RUNS are plusargs of design.json with / for a space.
define mutant_bench
@rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && patch -s -p1 -d $(1) < $(2)
@$(call own_cell_models,$(1)/cells.v,,$(OWN_RTL_CELLS))
@printf '%s\n' $(OWN_KIT_MODELS) $(1)/cells.v $(addprefix $(1)/,$(sort $(TILE_RTL) $(TOP_RTL))) $(OWN_SRAM_MODEL) \
    $$(grep -v '^//' tb/bench.f) > $(1)/files.f
@status=0; \
for run in $(4); do \
    plusargs="$$(echo $$run | tr '/' ' ') +period_ns=$(CLK_PERIOD_NS)"; \
    log=$(1)/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
    $(call simulate_bench,$(1)/files.f,txe_tb,$$plusargs,$$log); \
    verdict=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
    echo "$(notdir $(2:.patch=)) $$run: $${verdict:-no verdict}"; \
    [ "$$verdict" = "BENCH $(3)" ] || status=1; \
done; \
exit $$status
endef

MUTANT_ALL_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(run.replace(' ', '/') for run in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: mutant-bench
mutant-bench:
	$(call mutant_bench,$(MUTANT_BUILD)/bench_next_mask,$(MUTANT_CASES)/next_mask_bit1_inverted.patch,FAIL,+test=backtoback)
	$(call mutant_bench,$(MUTANT_BUILD)/bench_map_answer,$(MUTANT_CASES)/map_answer_clear_inverted.patch,FAIL,+test=reset_ring)
	$(call mutant_bench,$(MUTANT_BUILD)/bench_bank_write_held,$(MUTANT_CASES)/bank_write_held_in_reset.patch,FAIL,+test=reset_load)
	$(call mutant_bench,$(MUTANT_BUILD)/bench_turn_kept,$(MUTANT_CASES)/turn_kept_on_lone_send.patch,FAIL,+test=both_queues)
	$(call mutant_bench,$(MUTANT_BUILD)/bench_interlock_wraps,$(MUTANT_CASES)/interlock_counter_wraps.patch,FAIL,+test=interlock_saturation)
	$(call mutant_bench,$(MUTANT_BUILD)/bench_turn_reset,$(MUTANT_CASES)/turn_reset_to_queue_1.patch,PASS,$(MUTANT_ALL_RUNS))
	$(call mutant_bench,$(MUTANT_BUILD)/bench_fetch_a,$(MUTANT_CASES)/fetch_a_stuck_high.patch,PASS,$(MUTANT_ALL_RUNS))
	$(call mutant_bench,$(MUTANT_BUILD)/bench_accumulator_gate,$(MUTANT_CASES)/accumulator_gate_clock_inverted.patch,PASS,$(MUTANT_ALL_RUNS))
	@echo "MUTANT BENCH PASS"
