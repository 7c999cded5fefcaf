# ==============================================================================
# own_checks.mk : project sign-off scripts and the full sign-off run
# ==============================================================================

OWN_BUILD      := build/own_checks$(LEVEL_SUFFIX)
OWN_STAGE      ?= 9_final
OWN_TILE_STAGE ?= $(OWN_STAGE)
OWN_GATE_STAGE ?= 1_synth
OWN_SEED       ?= 1
OWN_DIR        := $(OWN_BUILD)/$(OWN_STAGE)

OWN_LEF_DIR    := $(PLATFORM_DIR)/lef
OWN_KIT_LEFS   := $(OWN_LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(OWN_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(OWN_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(OWN_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
OWN_TOP_LEFS   := $(OWN_KIT_LEFS) $(SRAM_LEF) $(TILE_LEF)
OWN_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
OWN_SRAM_MODEL := $(SRAM_MODEL)
OWN_RTL        := $(sort $(TILE_RTL) $(TOP_RTL))

OWN_TILE_NETLIST ?= $(TILE_BUILD)/$(OWN_TILE_STAGE).v
OWN_TOP_NETLIST  ?= $(TOP_BUILD)/$(OWN_STAGE).v
OWN_TILE_DB      ?= $(TILE_BUILD)/$(OWN_TILE_STAGE).odb
OWN_TOP_DB       ?= $(TOP_BUILD)/$(OWN_STAGE).odb
OWN_PENDING      ?= signoff/pending

# Checks that read sign-off's results take them from OWN_SIGNOFF. Each level's
# sign-off record must name the layout that the other own checks read, or the
# figures would belong to an older build.
OWN_SIGNOFF      ?= build/signoff
OWN_TILE_LAYOUT  ?= $(OWN_TILE_DB:.odb=.def)
OWN_TOP_LAYOUT   ?= $(OWN_TOP_DB:.odb=.def)

# $(call own_signed_layout,LEVEL,LAYOUT)
# An ECO's record also holds the digest of its frozen start, so the digest
# is taken from the entry of the layout's own path.
define own_signed_layout
	recorded=$$(grep -o '"$(2)": *"[0-9a-f]*"' $(OWN_SIGNOFF)/$(1)/report.json | grep -o '[0-9a-f]\{64\}' || true); \
	test "$$recorded" = "$$(sha256sum < $(2) | cut -c1-64)" \
	    || { echo "FAIL sign-off of $(1) in $(OWN_SIGNOFF) was run on another layout than $(2)"; exit 1; }
endef

# Stages before routing have no wires to extract, so their parasitics are
# estimated from the placement.
own_parasitics = $(if $(filter 5_place 6_cts,$(1)),estimate,extract)

# A check whose input is missing fails rather than rebuilding a stage.
define own_need
	@for file in $(1); do test -s $$file || { echo "FAIL missing $$file"; exit 1; }; done
endef

# $(call own_cell_models,OUTPUT,NETLISTS,CELLS)
define own_cell_models
	$(PYTHON) scripts/cell_models.py $(addprefix --netlist ,$(2)) $(addprefix --cell ,$(3)) \
	    $(addprefix --lef ,$(OWN_KIT_LEFS)) $(addprefix --kit-model ,$(OWN_KIT_MODELS)) --output $(1)
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# $(call own_scan_shift,DIR,LEVEL,NETLISTS)
# Chain lengths and inversions come from the netlists. Every chain then
# shifts a random pattern, which must leave its scan output after exactly
# that many clock edges. In revision B the spare flops must be the only
# flops outside the chains.
define own_scan_shift
	rm -rf $(1) && mkdir -p $(1)
	$(call own_cell_models,$(1)/cells.v,$(3),)
	$(PYTHON) scripts/scan_chains.py --level $(2) $(addprefix --netlist ,$(3)) \
	    $(addprefix --lef ,$(OWN_KIT_LEFS) $(SRAM_LEF)) --package $(1)/chains.sv --summary $(1)/chains.json \
	    $(if $(REV),--spares 'spare_*_flop_*') | tee $(1)/chains.txt
	printf '%s\n' $(OWN_KIT_MODELS) $(1)/cells.v $(OWN_SRAM_MODEL) $(3) $(1)/chains.sv \
	    tb/scan/$(2)_scan_tb.sv > $(1)/files.f
	$(call simulate_zero_delay,$(1)/files.f,$(2)_scan_tb,$(OWN_SEED),$(1)/simulation.log)
	grep -E '^(chain|SCAN)' $(1)/simulation.log
	grep -q '^SCAN PASS' $(1)/simulation.log
endef

.PHONY: scan-chains
scan-chains:
	$(call own_need,$(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST))
	$(call own_scan_shift,$(OWN_DIR)/scan_tile,$(TILE),$(OWN_TILE_NETLIST))
	$(call own_scan_shift,$(OWN_DIR)/scan_top,$(TOP),$(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST))

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------
# $(call own_xprop,DIR,SOURCES,NETLISTS,CELLS)
define own_xprop
	rm -rf $(1) && mkdir -p $(1)
	$(call own_cell_models,$(1)/cells.v,$(3),$(4))
	printf '%s\n' $(OWN_KIT_MODELS) $(1)/cells.v $(OWN_SRAM_MODEL) $(2) tb/xprop/txe_xprop_tb.sv > $(1)/files.f
	$(call simulate_zero_delay,$(1)/files.f,txe_xprop_tb,$(OWN_SEED),$(1)/simulation.log)
	grep -E '^(core|words|XPROP)|is [01xz]+$$' $(1)/simulation.log
	grep -q '^XPROP PASS' $(1)/simulation.log
endef

# The RTL names its kit cells (the clock gate) itself.
OWN_RTL_CELLS = $(sort $(shell grep -ohE '\b\w+_ASAP7_75t_[A-Z]+\b' $(OWN_RTL)))
OWN_GATE_NETLISTS := $(TILE_BUILD)/$(OWN_GATE_STAGE).v $(TOP_BUILD)/$(OWN_GATE_STAGE).v

.PHONY: xprop
xprop:
	$(call own_need,$(OWN_RTL) $(OWN_GATE_NETLISTS))
	$(call own_xprop,$(OWN_BUILD)/xprop_rtl,$(OWN_RTL),,$(OWN_RTL_CELLS))
	$(call own_xprop,$(OWN_BUILD)/xprop_$(OWN_GATE_STAGE),$(OWN_GATE_NETLISTS),$(OWN_GATE_NETLISTS),)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# Flat timing reads the netlists and parasitics that sign-off wrote for each
# level, per corner.
FLAT_CORNERS ?= SS TT FF
FLAT_INPUTS   = $(foreach level,$(TILE_NAME) $(TOP_NAME),$(OWN_SIGNOFF)/$(level)/report.json \
                    $(OWN_SIGNOFF)/$(level)/layout/final.v \
                    $(foreach corner,$(FLAT_CORNERS),$(OWN_SIGNOFF)/$(level)/parasitics/$(corner).spef))

# Both modes are timed, each in its own session with the sign-off SDC, and
# both run before the verdict.
FLAT_SDC_func  ?= constraints/$(TOP)$(MEM_SUFFIX)_func.sdc
FLAT_SDC_shift ?= constraints/$(TOP)$(MEM_SUFFIX)_shift.sdc

.PHONY: flat-timing
flat-timing:
	$(call own_need,$(FLAT_INPUTS) $(OWN_TILE_LAYOUT) $(OWN_TOP_LAYOUT))
	$(call own_signed_layout,$(TILE_NAME),$(OWN_TILE_LAYOUT))
	$(call own_signed_layout,$(TOP_NAME),$(OWN_TOP_LAYOUT))
	mkdir -p $(OWN_DIR)/flat
	status=0; \
	for mode in func shift; do \
	    case $$mode in func) sdc=$(FLAT_SDC_func);; shift) sdc=$(FLAT_SDC_shift);; esac; \
	    MODE=$$mode SDC=$$sdc REPORT=$(OWN_DIR)/flat/$$mode.txt $(if $(INSERTION_LIMIT_PS),INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS)) \
	    TILE_SIGNOFF=$(OWN_SIGNOFF)/$(TILE_NAME) TOP_SIGNOFF=$(OWN_SIGNOFF)/$(TOP_NAME) CORNERS="$(FLAT_CORNERS)" THREADS=$(THREADS) \
	    $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $(OWN_DIR)/flat/$$mode.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|FLAT|func |shift |ss |tt |ff |corner )' $(OWN_DIR)/flat/$$mode.log \
	        || { tail -20 $(OWN_DIR)/flat/$$mode.log; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Paths of the synchronized core reset
# ------------------------------------------------------------------------------
# A report, not a check: the worst flat setup and hold slack from the core
# reset synchronizer's output, one corner a session, on sign-off's netlists
# and parasitics.
RESET_CORNERS ?= SS TT FF

.PHONY: reset-paths
reset-paths:
	$(call own_need,$(FLAT_INPUTS))
	mkdir -p $(OWN_DIR)/reset
	for corner in $(RESET_CORNERS); do \
	    CORNER=$$corner MODE=func SDC=$(FLAT_SDC_func) TILE_SIGNOFF=$(OWN_SIGNOFF)/$(TILE_NAME) TOP_SIGNOFF=$(OWN_SIGNOFF)/$(TOP_NAME) \
	    THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) scripts/reset_paths.tcl > $(OWN_DIR)/reset/$$corner.log 2>&1 \
	        || { tail -20 $(OWN_DIR)/reset/$$corner.log; exit 1; }; \
	    grep '^RESET' $(OWN_DIR)/reset/$$corner.log; \
	done

# ------------------------------------------------------------------------------
# Slack by path group
# ------------------------------------------------------------------------------
# A report, not a check: the worst setup and hold slack of each path group of
# one stage of both levels, one corner a session (scripts/path_groups.tcl).
GROUP_STAGE   ?= 5_place
GROUP_CORNERS ?= ss ff
GROUP_LEVELS  ?= tile top
GROUP_DIR     := $(OWN_BUILD)/path_groups/$(GROUP_STAGE)

.PHONY: path-groups
path-groups:
	$(call own_need,$(TILE_BUILD)/$(GROUP_STAGE).odb $(TOP_BUILD)/$(GROUP_STAGE).odb)
	mkdir -p $(GROUP_DIR)
	for level in $(GROUP_LEVELS); do for corner in $(GROUP_CORNERS); do \
	    case $$level in tile) build=$(TILE_BUILD);; top) build=$(TOP_BUILD);; esac; \
	    LEVEL=$$level STAGE=$(GROUP_STAGE) CORNER=$$corner BUILD_DIR=$$build REPORT=$(GROUP_DIR)/$${level}_$$corner.txt \
	    TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_TT=$(TILE_LIB_TT) TILE_LIB_FF=$(TILE_LIB_FF) \
	    PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS) scripts/path_groups.tcl > $(GROUP_DIR)/$${level}_$$corner.log 2>&1 \
	        || { tail -20 $(GROUP_DIR)/$${level}_$$corner.log; exit 1; }; \
	    cat $(GROUP_DIR)/$${level}_$$corner.txt; \
	done; done

# ------------------------------------------------------------------------------
# Summed IR drop
# ------------------------------------------------------------------------------
# Sign-off holds each level to its share. The drops of tile and top add, so
# their sum is held to the whole limit.
IR_LIMIT_PCT ?= 2.5

.PHONY: ir-total
ir-total:
	$(call own_need,$(OWN_TILE_LAYOUT) $(OWN_TOP_LAYOUT) $(OWN_SIGNOFF)/$(TILE_NAME)/report.json $(OWN_SIGNOFF)/$(TOP_NAME)/report.json)
	$(call own_signed_layout,$(TILE_NAME),$(OWN_TILE_LAYOUT))
	$(call own_signed_layout,$(TOP_NAME),$(OWN_TOP_LAYOUT))
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/ir_total.py --tile $(OWN_SIGNOFF)/$(TILE_NAME) --top $(OWN_SIGNOFF)/$(TOP_NAME) --limit-pct $(IR_LIMIT_PCT) \
	    | tee $(OWN_DIR)/ir_total.txt

# ------------------------------------------------------------------------------
# Abutment timing
# ------------------------------------------------------------------------------
# Ring and scan outputs are timed into the inputs of an identical east
# neighbour, at SS and FF, in each mode where the pair carries data.

# $(call own_parasitics_of,DB,SPEF,KIND,LOG)
define own_parasitics_of
	DB=$(1) SPEF=$(2) PARASITICS=$(3) THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) scripts/level_parasitics.tcl \
	    > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

ABUTMENT_SDC_func  ?= constraints/$(TOP)$(MEM_SUFFIX)_func.sdc
ABUTMENT_SDC_shift ?= constraints/$(TOP)$(MEM_SUFFIX)_shift.sdc
ABUTMENT_LIMIT_PS  ?= 1000
ABUTMENT_VIEWS     ?= $(TILE_BUILD)/views

.PHONY: abutment-timing
abutment-timing:
	$(call own_need,$(OWN_TOP_DB) $(ABUTMENT_VIEWS)/$(TILE)_ss.lib $(ABUTMENT_VIEWS)/$(TILE)_ff.lib)
	mkdir -p $(OWN_DIR)/abutment
	$(call own_parasitics_of,$(OWN_TOP_DB),$(OWN_DIR)/abutment/$(TOP).spef,$(call own_parasitics,$(OWN_STAGE)),$(OWN_DIR)/abutment/$(TOP)_parasitics.log)
	status=0; \
	for mode in func shift; do \
	    case $$mode in func) sdc=$(ABUTMENT_SDC_func);; shift) sdc=$(ABUTMENT_SDC_shift);; esac; \
	    MODE=$$mode SDC=$$sdc REPORT=$(OWN_DIR)/abutment/$$mode.txt LIMIT_PS=$(ABUTMENT_LIMIT_PS) \
	    DB=$(OWN_TOP_DB) SPEF=$(OWN_DIR)/abutment/$(TOP).spef TILE_VIEWS=$(ABUTMENT_VIEWS) THREADS=$(THREADS) \
	    $(PNR) $(PNR_FLAGS) scripts/abutment_timing.tcl > $(OWN_DIR)/abutment/$$mode.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|ABUTMENT|mode |==|corner |ss |ff )' $(OWN_DIR)/abutment/$$mode.log \
	        || { tail -20 $(OWN_DIR)/abutment/$$mode.log; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan enable in the shift constraints
# ------------------------------------------------------------------------------
# The shift constraints hold scan_en at 1 on its loads off the feedthrough to
# scan_en_out, which they find by walking back from scan_en_out through
# buffers. On a small netlist the walk must find exactly the three loads and
# leave the feedthrough timed and no flop's scan enable, and it must stop with
# its error on an inverter in the feedthrough and on a feedthrough from
# another input. The layout stages' copy of each top's shift constraints
# must hold scan_en at the port, and the copy must stop with its error on
# constraints that lack the loads' line.
SCAN_ENABLE_CASES := tests/cases/scan_enable
SCAN_ENABLE_BUILD := build/scan_enable

# $(call scan_enable_walk,CASE)
define scan_enable_walk
	NETLIST=$(SCAN_ENABLE_CASES)/$(1).v EXPECT="gate/SE flop_a/SE flop_b/SE" \
	    $(PNR) $(PNR_FLAGS) $(SCAN_ENABLE_CASES)/walk.tcl > $(SCAN_ENABLE_BUILD)/$(1).log 2>&1
endef

.PHONY: test-scan-enable
test-scan-enable:
	rm -rf $(SCAN_ENABLE_BUILD) && mkdir -p $(SCAN_ENABLE_BUILD)
	$(call scan_enable_walk,buffers) || { cat $(SCAN_ENABLE_BUILD)/buffers.log; exit 1; }
	grep -h "^loads\|^feedthrough\|^WALK" $(SCAN_ENABLE_BUILD)/buffers.log
	! $(call scan_enable_walk,inverter)
	$(call own_expect_fail,$(SCAN_ENABLE_BUILD)/inverter.log,"which is neither a buffer nor an element" "WALK FAIL")
	! $(call scan_enable_walk,other_source)
	$(call own_expect_fail,$(SCAN_ENABLE_BUILD)/other_source.log,"driven from net d" "WALK FAIL")
	sed -n '/^proc layout_shift_constraints/,/^}/p' flow/txe_top/setup.tcl > $(SCAN_ENABLE_BUILD)/procs.tcl
	for sdc in constraints/txe_top_shift.sdc constraints/txe_top_wide_shift.sdc; do \
	    PROCS=$(SCAN_ENABLE_BUILD)/procs.tcl SHIFT_SDC=$$sdc WORK=$(SCAN_ENABLE_BUILD) \
	        $(PNR) $(PNR_FLAGS) $(SCAN_ENABLE_CASES)/layout_copy.tcl > $(SCAN_ENABLE_BUILD)/copy.log 2>&1 \
	        || { cat $(SCAN_ENABLE_BUILD)/copy.log; exit 1; }; \
	    grep -h "^COPY" $(SCAN_ENABLE_BUILD)/copy.log; \
	done
	grep -v 'scan_enable_side_loads' constraints/txe_top_shift.sdc > $(SCAN_ENABLE_BUILD)/no_loads.sdc
	! PROCS=$(SCAN_ENABLE_BUILD)/procs.tcl SHIFT_SDC=$(SCAN_ENABLE_BUILD)/no_loads.sdc WORK=$(SCAN_ENABLE_BUILD) \
	    $(PNR) $(PNR_FLAGS) $(SCAN_ENABLE_CASES)/layout_copy.tcl > $(SCAN_ENABLE_BUILD)/no_loads.log 2>&1
	$(call own_expect_fail,$(SCAN_ENABLE_BUILD)/no_loads.log,"no single match" "COPY FAIL")

# ------------------------------------------------------------------------------
# Timing models against flat timing
# ------------------------------------------------------------------------------
# Each level's Liberty view of each mode and corner is timed in a wrapper of
# its own ports and compared with the level's flat netlist and SPEF, the
# blocks below it linked in as netlists, under the same constraints. Every
# boundary slack and every clock figure must agree within the limit.
MODEL_BUILD    := build/models$(LEVEL_SUFFIX)
MODEL_MODES    ?= func shift
MODEL_LEVELS   ?= $(TILE) $(TOP)
MODEL_CORNERS  ?= ss tt ff
MODEL_LIMIT_PS ?= 10

MODEL_MODE   ?= func
MODEL_LEVEL  ?= $(TILE)
MODEL_CORNER ?= ss

# Views of a mode other than func carry its name before the corner.
MODEL_VIEW    = $(MODEL_LEVEL)_$(patsubst func_%,%,$(MODEL_MODE)_$(MODEL_CORNER))
MODEL_RUN    ?= $(MODEL_BUILD)/$(MODEL_MODE)/$(MODEL_LEVEL)/$(MODEL_CORNER)
MODEL_LIB    ?= $(MODEL_BUILD_$(MODEL_LEVEL))/views/$(MODEL_VIEW).lib
MODEL_SPEF   ?= $(MODEL_BUILD_$(MODEL_LEVEL))/views/$(MODEL_LEVEL)_$(MODEL_CORNER).spef
MODEL_SDC    ?= constraints/$(MODEL_LEVEL)$(if $(filter txe_top,$(MODEL_LEVEL)),$(MEM_SUFFIX))_$(MODEL_MODE).sdc

MODEL_BUILD_$(TILE)       = $(TILE_BUILD)
MODEL_BUILD_$(TOP)        = $(TOP_BUILD)
MODEL_NETLISTS_$(TILE)    = $(TILE_BUILD)/9_final.v
MODEL_NETLISTS_$(TOP)     = $(TOP_BUILD)/9_final.v $(TILE_BUILD)/9_final.v
MODEL_BLOCK_SPEFS_$(TOP)  = $(TILE) $(TILE_BUILD)/views/$(TILE)_$(MODEL_CORNER).spef
MODEL_MACRO_LIBS_$(TOP)   = $(SRAM_LIB)

# The resets' set_max_delay -ignore_clock_latency bounds cannot stand in a
# Liberty arc, so their recovery checks are compared without them.
MODEL_LIFTED_$(TOP)       = rst_n ring_rst_n

MODEL_NETLISTS            = $(MODEL_NETLISTS_$(MODEL_LEVEL))
MODEL_FLAT_INPUTS         = NETLISTS="$(MODEL_NETLISTS)" SPEF=$(MODEL_SPEF) \
                            BLOCK_SPEFS="$(MODEL_BLOCK_SPEFS_$(MODEL_LEVEL))" MACRO_LIBS="$(MODEL_MACRO_LIBS_$(MODEL_LEVEL))"
MODEL_VIEW_INPUTS         = MODEL_LIB=$(MODEL_LIB) WRAPPER=$(MODEL_RUN)/wrapper.v

# $(call model_timing,SIDE,ENVIRONMENT)
define model_timing
	DESIGN=$(MODEL_LEVEL) CORNER=$(MODEL_CORNER) SIDE=$(1) SDC=$(MODEL_SDC) WORK=$(MODEL_RUN) \
	LIFTED_INPUTS="$(MODEL_LIFTED_$(MODEL_LEVEL))" OUTPUT=$(MODEL_RUN)/$(1).csv CLOCK_OUTPUT=$(MODEL_RUN)/$(1)_clock.csv \
	THREADS=$(THREADS) $(2) \
	    $(PNR) $(PNR_FLAGS) scripts/compare_models.tcl > $(MODEL_RUN)/$(1).log 2>&1 \
	    || { tail -20 $(MODEL_RUN)/$(1).log; exit 1; }
	tail -1 $(MODEL_RUN)/$(1).log
endef

MODEL_REPORTS = $(foreach mode,$(MODEL_MODES),$(foreach level,$(MODEL_LEVELS),$(foreach corner,$(MODEL_CORNERS),\
                    $(MODEL_BUILD)/$(mode)/$(level)/$(corner)/report.txt)))

.PHONY: compare-models compare-model
# MODEL_PARALLEL comparisons run side by side, each with its own log.
MODEL_PARALLEL ?= 1

compare-models:
	mkdir -p $(MODEL_BUILD)
	status=0; \
	for mode in $(MODEL_MODES); do for level in $(MODEL_LEVELS); do for corner in $(MODEL_CORNERS); do \
	    echo "$$mode $$level $$corner"; \
	done; done; done | xargs -P $(MODEL_PARALLEL) -L 1 sh -c \
	    '$(MAKE) --no-print-directory compare-model MODEL_MODE=$$0 MODEL_LEVEL=$$1 MODEL_CORNER=$$2 \
	        > $(MODEL_BUILD)/$$0_$$1_$$2.log 2>&1; code=$$?; cat $(MODEL_BUILD)/$$0_$$1_$$2.log; exit $$code' || status=1; \
	$(PYTHON) scripts/compare_models.py summary $(MODEL_REPORTS) || status=1; \
	exit $$status

# The view and the flat netlist must come from one build, so a view older
# than the netlist or its SPEF fails, as do inputs that change during the run.
MODEL_INPUTS = $(MODEL_LIB) $(MODEL_SPEF) $(MODEL_SDC) $(MODEL_NETLISTS) $(filter %.spef,$(MODEL_BLOCK_SPEFS_$(MODEL_LEVEL)))

compare-model:
	rm -rf $(MODEL_RUN) && mkdir -p $(MODEL_RUN)
	$(call own_need,$(MODEL_INPUTS))
	for file in $(MODEL_NETLISTS) $(MODEL_SPEF); do \
	    test $(MODEL_LIB) -nt $$file || { echo "FAIL $(MODEL_LIB) is older than $$file"; exit 1; }; \
	done
	sha256sum $(MODEL_INPUTS) > $(MODEL_RUN)/inputs.sha256
	$(PYTHON) scripts/compare_models.py wrapper --netlist $(firstword $(MODEL_NETLISTS)) --module $(MODEL_LEVEL) \
	    --output $(MODEL_RUN)/wrapper.v
	$(call model_timing,flat,$(MODEL_FLAT_INPUTS))
	$(call model_timing,model,$(MODEL_VIEW_INPUTS))
	sha256sum --quiet --check $(MODEL_RUN)/inputs.sha256 || { echo "FAIL inputs changed during the comparison"; exit 1; }
	$(PYTHON) scripts/compare_models.py judge --mode $(MODEL_MODE) --level $(MODEL_LEVEL) --corner $(MODEL_CORNER) \
	    --liberty $(MODEL_LIB) --flat $(MODEL_RUN)/flat.csv --model $(MODEL_RUN)/model.csv \
	    --flat-clock $(MODEL_RUN)/flat_clock.csv --model-clock $(MODEL_RUN)/model_clock.csv --limit-ps $(MODEL_LIMIT_PS) \
	    --report $(MODEL_RUN)/report.txt

# ------------------------------------------------------------------------------
# Utilization, threshold share and abutment pins
# ------------------------------------------------------------------------------
.PHONY: utilization slvt-share edge-pins
utilization:
	mkdir -p $(OWN_DIR)
	status=0; \
	$(PYTHON) scripts/utilization.py --level $(TILE) --def $(TILE_BUILD)/$(OWN_TILE_STAGE).def \
	    $(addprefix --lef ,$(OWN_KIT_LEFS)) | tee $(OWN_DIR)/utilization_tile.txt || status=1; \
	$(PYTHON) scripts/utilization.py --level $(TOP) --def $(TOP_BUILD)/$(OWN_STAGE).def \
	    $(addprefix --lef ,$(OWN_TOP_LEFS)) | tee $(OWN_DIR)/utilization_top.txt || status=1; \
	exit $$status

slvt-share:
	mkdir -p $(OWN_DIR)
	status=0; \
	$(PYTHON) scripts/slvt_share.py --level $(TILE) --def $(TILE_BUILD)/$(OWN_TILE_STAGE).def \
	    $(addprefix --lef ,$(OWN_KIT_LEFS)) | tee $(OWN_DIR)/slvt_tile.txt || status=1; \
	$(PYTHON) scripts/slvt_share.py --level $(TOP) --def $(TOP_BUILD)/$(OWN_STAGE).def \
	    $(addprefix --lef ,$(OWN_TOP_LEFS)) | tee $(OWN_DIR)/slvt_top.txt || status=1; \
	exit $$status

edge-pins:
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/edge_pins.py --def $(TOP_BUILD)/$(OWN_STAGE).def | tee $(OWN_DIR)/edge_pins.txt

# ------------------------------------------------------------------------------
# Pins against release 1.0.1
# ------------------------------------------------------------------------------
# Every grade drops into the same array, so the macro's abstract must have
# release 1.0.1's outline and pins, signal and supply, shape for shape. The
# reference list was extracted from run 121's LEF. The tile's pins stay in
# their lane's region, but their order inside it follows the netlist, which
# the array never sees. Revision B keeps release 1.0.1's netlist, so its
# tile's pins are compared too.
LEF_PINS_REFERENCE := reference/release_1.0.1

.PHONY: lef-pins
lef-pins:
	$(PYTHON) scripts/lef_pins.py compare --lef $(TOP_BUILD)/views/$(TOP).lef --macro $(TOP) \
	    --reference $(LEF_PINS_REFERENCE)/$(TOP).pins
	$(if $(REV),$(PYTHON) scripts/lef_pins.py compare --lef $(TILE_BUILD)/views/$(TILE).lef --macro $(TILE) \
	    --reference $(LEF_PINS_REFERENCE)/$(TILE).pins)

# ------------------------------------------------------------------------------
# Further DRC draws and the deck on the windows left
# ------------------------------------------------------------------------------
# Sign-off runs the deck on 107 of the top's 532 windows, drawn mostly where
# the top has many cells, and checks the tile whole in every run. Each seed
# below draws again, in a run of its own, several side by side. The windows
# of all draws and of the last sign-off run are then placed on the die's grid
# and counted, and those that no draw reached are listed for the stand-in.
DRC_SEEDS     ?= $(shell seq 2 24)
DRC_PARALLEL  ?= 3
DRC_THREADS   ?= 4
DRC_DRAWS     := build/drc_draws$(LEVEL_SUFFIX)
DRC_DRAW_DIRS  = $(OWN_SIGNOFF)/$(TOP_NAME)/drc $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS)/$(TOP)_seed$(seed)/drc)
DRC_MISSING   := $(DRC_DRAWS)/windows_not_drawn.txt

.PHONY: drc-draws drc-windows
drc-draws:
	mkdir -p $(DRC_DRAWS)
	status=0; \
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	    '$(SIGNOFF) run signoff/$(TOP_NAME).toml --only drc --seed SEED -j $(DRC_THREADS) --out $(DRC_DRAWS)/$(TOP)_seedSEED \
	        > $(DRC_DRAWS)/$(TOP)_seedSEED.log 2>&1' || status=1; \
	for seed in $(DRC_SEEDS); do \
	    echo "seed $$seed: $$(grep -h -o '^SIGNOFF [A-Z]*' $(DRC_DRAWS)/$(TOP)_seed$$seed.log || echo 'no verdict')"; \
	done; \
	$(MAKE) --no-print-directory drc-windows || status=1; \
	exit $$status

drc-windows:
	$(call own_need,$(DRC_DRAW_DIRS))
	$(PYTHON_KLAYOUT) scripts/drc_windows.py --jobs $(THREADS) --map --missing $(DRC_MISSING) --require-all $(DRC_DRAW_DIRS)

# The windows that no draw reached get the flow's deck of the kit, as the
# drc check runs it, on a wider clip of the final GDS with the SRAMs' LEF
# pins. Markers count inside each window and its halo only, and the rules
# that the last sign-off run's drc counted as stock are left out, as there.
DRC_DECK      ?= $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_STAND_IN  := $(DRC_DRAWS)/stand_in

.PHONY: drc-stand-in
drc-stand-in:
	$(call own_need,$(DRC_MISSING) $(TOP_BUILD)/9_final.gds $(OWN_SIGNOFF)/$(TOP_NAME)/report.json)
	rm -rf $(DRC_STAND_IN)
	$(PYTHON_KLAYOUT) scripts/drc_stand_in.py --gds $(TOP_BUILD)/9_final.gds --windows $(DRC_MISSING) \
	    --deck $(DRC_DECK) --stock-run $(OWN_SIGNOFF)/$(TOP_NAME) --black-box $(SRAM_MACRO) --black-box-lef $(SRAM_LEF) \
	    --wide-rules ACTIVE.LUP.1 --wide-latchup --jobs $(THREADS) --work $(DRC_STAND_IN)

# The latch-up rule alone, on a clip 31 um wider than each window of
# LATCHUP_WINDOWS ('column row' lines), by the project's own script. The
# check must fail where the tap cell's layout is emptied.
LATCHUP_WINDOWS ?= $(DRC_DRAWS)/latchup_windows.txt
LATCHUP_TEST    := $(DRC_DRAWS)/test_latchup

.PHONY: drc-latchup test-latchup
drc-latchup:
	$(call own_need,$(TOP_BUILD)/9_final.gds $(LATCHUP_WINDOWS))
	$(PYTHON_KLAYOUT) scripts/latchup_windows.py --gds $(TOP_BUILD)/9_final.gds --windows $(LATCHUP_WINDOWS)

test-latchup:
	$(call own_need,$(TOP_BUILD)/9_final.gds)
	rm -rf $(LATCHUP_TEST) && mkdir -p $(LATCHUP_TEST)
	$(PYTHON_KLAYOUT) tests/cases/latchup_no_taps.py --gds $(TOP_BUILD)/9_final.gds --output $(LATCHUP_TEST)/no_taps.gds
	echo "23 0" > $(LATCHUP_TEST)/window.txt
	! $(PYTHON_KLAYOUT) scripts/latchup_windows.py --gds $(LATCHUP_TEST)/no_taps.gds --windows $(LATCHUP_TEST)/window.txt \
	    > $(LATCHUP_TEST)/no_taps.log 2>&1
	$(call own_expect_fail,$(LATCHUP_TEST)/no_taps.log,"FAIL window 23 0: ACTIVE.LUP.1" "LATCH-UP FAIL")

# The count fails on draws that leave windows out, and the stand-in on a GDS
# with a sliver of M2 in one window.
DRC_TEST := $(DRC_DRAWS)/test

.PHONY: test-drc-checks
test-drc-checks:
	$(call own_need,$(OWN_SIGNOFF)/$(TOP_NAME)/drc $(TOP_BUILD)/9_final.gds $(OWN_SIGNOFF)/$(TOP_NAME)/report.json)
	rm -rf $(DRC_TEST) && mkdir -p $(DRC_TEST)
	! $(PYTHON_KLAYOUT) scripts/drc_windows.py --require-all $(OWN_SIGNOFF)/$(TOP_NAME)/drc > $(DRC_TEST)/windows.log 2>&1
	$(call own_expect_fail,$(DRC_TEST)/windows.log,"FAIL [0-9]* of 532 windows not drawn")
	$(PYTHON_KLAYOUT) tests/cases/drc_planted_fault.py --gds $(TOP_BUILD)/9_final.gds --column 2 --row 14 \
	    --output $(DRC_TEST)/sliver.gds
	echo "2 14" > $(DRC_TEST)/window.txt
	! $(PYTHON_KLAYOUT) scripts/drc_stand_in.py --gds $(DRC_TEST)/sliver.gds --windows $(DRC_TEST)/window.txt \
	    --deck $(DRC_DECK) --stock-run $(OWN_SIGNOFF)/$(TOP_NAME) --black-box $(SRAM_MACRO) --black-box-lef $(SRAM_LEF) \
	    --jobs 1 --work $(DRC_TEST)/stand_in > $(DRC_TEST)/stand_in.log 2>&1
	$(call own_expect_fail,$(DRC_TEST)/stand_in.log,"FAIL window 2 14: M2" "DRC STAND-IN FAIL")

# ------------------------------------------------------------------------------
# All own checks
# ------------------------------------------------------------------------------
# Each check runs whatever the others gave. A failing check whose name stands
# as a key in the pending list is counted as open, as sign-off does.
OWN_CHECKS := scan-chains xprop flat-timing ir-total abutment-timing compare-models utilization slvt-share \
              edge-pins lef-pins bench-long
ifneq ($(REV),)
OWN_CHECKS += spare-figures
endif

# $(call own_steps,LOG_DIR,STEPS)
define own_steps
	@mkdir -p $(1)
	@passed=""; open=""; failed=""; \
	for step in $(2); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(1)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    verdict=$$(grep -h -o '^SIGNOFF [A-Z]*' $(1)/$$step.log | tail -1 || true); \
	    case "$$verdict" in "SIGNOFF OPEN") result=OPEN;; "SIGNOFF PARTIAL"|"SIGNOFF ERROR") result=FAIL;; esac; \
	    if [ $$result = FAIL ] && grep -q -E "^$$step([[:space:]]|$$)" $(OWN_PENDING) 2>/dev/null; then result=OPEN; fi; \
	    echo "$$result $$step ($$(( $$(date +%s) - start )) s)$${verdict:+, $$verdict}"; \
	    if [ $$result != PASS ]; then grep -h -E '^(FAIL|SIGNOFF)|\*\*\*' $(1)/$$step.log | head -8 | sed 's/^/    /' || true; fi; \
	    case $$result in PASS) passed="$$passed $$step";; OPEN) open="$$open $$step";; *) failed="$$failed $$step";; esac; \
	done; \
	echo "SUMMARY passed:$${passed:- none}; open:$${open:- none}; failed:$${failed:- none}"; \
	test -z "$$failed"
endef

.PHONY: own-checks
own-checks:
	$(call own_steps,$(OWN_DIR)/logs,$(OWN_CHECKS))

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------
# Every level is rebuilt to GDS, the tile first because the top reads its
# views. The stage stamps are removed first, so no stage is taken from an
# earlier run (FRESH=0 keeps them). Sign-off runs one level at a time.
FRESH          ?= 1
SIGNOFF_LEVELS ?= $(TILE_NAME) $(TOP_NAME)
SIGNOFF_STEPS  ?= rebuild-tile rebuild-top $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(OWN_CHECKS)

.PHONY: rebuild-tile rebuild-top $(addprefix signoff-,$(SIGNOFF_LEVELS))
rebuild-tile: final-tile gds-tile views-tile
rebuild-top: final-top gds-top views-top

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS)

.PHONY: signoff
signoff:
	@if [ "$(FRESH)" = 1 ]; then rm -rf $(TILE_STAMP) $(TOP_STAMP); fi
	$(call own_steps,$(OWN_BUILD)/signoff,$(SIGNOFF_STEPS))

# ------------------------------------------------------------------------------
# Checks on bad inputs
# ------------------------------------------------------------------------------
# Every own check must fail on an input with a known fault and name it. The
# faulty netlist, RTL and constraints are made from the real ones here, the
# small layouts stand in tests/cases.
OWN_TEST := $(OWN_BUILD)/test

# $(call own_expect_fail,LOG,PATTERN...) after a command that must have failed
define own_expect_fail
	for pattern in $(2); do \
	    grep -q -- "$$pattern" $(1) || { echo "not found in $(1): $$pattern"; exit 1; }; \
	done
	echo "failed as expected: $(1)"
endef

.PHONY: test-own-checks
test-own-checks:
	rm -rf $(OWN_TEST) && mkdir -p $(OWN_TEST)

# One tile flop that ignores scan_en breaks the chain
	$(call own_need,$(OWN_TILE_NETLIST))
	sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' $(OWN_TILE_NETLIST) > $(OWN_TEST)/tile_scan_cut.v
	! $(MAKE) --no-print-directory own-scan-tile OWN_SCAN_NETLIST=$(OWN_TEST)/tile_scan_cut.v \
	    OWN_SCAN_DIR=$(OWN_TEST)/scan > $(OWN_TEST)/scan.log 2>&1
	$(call own_expect_fail,$(OWN_TEST)/scan/simulation.log,"SCAN FAIL" "wrong")

# A control output left unknown
	mkdir -p $(OWN_TEST)/rtl
	sed 's/assign scan_en_out = scan_en;/assign scan_en_out = 1'"'"'bx;/' rtl/$(TOP).v > $(OWN_TEST)/rtl/$(TOP).v
	! cmp -s rtl/$(TOP).v $(OWN_TEST)/rtl/$(TOP).v
	! $(MAKE) --no-print-directory own-xprop-rtl OWN_XPROP_DIR=$(OWN_TEST)/xprop \
	    OWN_RTL="$(filter-out rtl/$(TOP).v,$(OWN_RTL)) $(OWN_TEST)/rtl/$(TOP).v" > $(OWN_TEST)/xprop.log 2>&1
	$(call own_expect_fail,$(OWN_TEST)/xprop/simulation.log,"XPROP FAIL" "scan_en_out is x")

# A core clock too fast to meet, and an insertion limit of 1 ps
	! $(MAKE) --no-print-directory flat-timing TXE_CLK_PERIOD_PS=400 \
	    INSERTION_LIMIT_PS=1 OWN_DIR=$(OWN_TEST) > $(OWN_TEST)/flat.log 2>&1
	$(call own_expect_fail,$(OWN_TEST)/flat/func.txt,"FAIL func setup slack at ss" "FAIL insertion delay" "FLAT TIMING FAIL")

# Sign-off results that are missing, or of another layout
	! $(MAKE) --no-print-directory flat-timing OWN_SIGNOFF=$(OWN_TEST)/no_signoff OWN_DIR=$(OWN_TEST) \
	    > $(OWN_TEST)/flat_missing.log 2>&1
	$(call own_expect_fail,$(OWN_TEST)/flat_missing.log,"FAIL missing $(OWN_TEST)/no_signoff/$(TILE_NAME)/report.json")
	! $(MAKE) --no-print-directory flat-timing OWN_TOP_LAYOUT=tests/cases/own_checks_misplaced_pins.def \
	    OWN_DIR=$(OWN_TEST) > $(OWN_TEST)/flat_layout.log 2>&1
	$(call own_expect_fail,$(OWN_TEST)/flat_layout.log,"FAIL sign-off of $(TOP_NAME) in $(OWN_SIGNOFF) was run on another layout")

# A summed drop over the limit, and an SRAM without power at the top
	! $(PYTHON) scripts/ir_total.py --tile tests/cases/ir_total/$(TILE) --top tests/cases/ir_total/$(TOP) \
	    > $(OWN_TEST)/ir_total.log
	$(call own_expect_fail,$(OWN_TEST)/ir_total.log,"FAIL IR drop VDD 2.600%" "PASS IR drop VSS" \
	    "missing: u_bank1.sram\[0\].u_sram.u_ram" "IR TOTAL FAIL")
	! $(PYTHON) scripts/ir_total.py --tile tests/cases/ir_total/$(TILE) --top $(OWN_TEST)/no_signoff \
	    > $(OWN_TEST)/ir_missing.log
	$(call own_expect_fail,$(OWN_TEST)/ir_missing.log,"FAIL IR drop VDD not measured: missing" "IR TOTAL FAIL")

# Ring and scan clocks that fall 0.5 ns before the next rising edge
	sed 's/-period 10000 /-period 10000 -waveform {0 9500} /' constraints/$(TOP)$(MEM_SUFFIX)_func.sdc > $(OWN_TEST)/$(TOP)_func_late_fall.sdc
	sed 's/-period 10000 /-period 10000 -waveform {0 9500} /' constraints/$(TOP)$(MEM_SUFFIX)_shift.sdc > $(OWN_TEST)/$(TOP)_shift_late_fall.sdc
	! cmp -s constraints/$(TOP)$(MEM_SUFFIX)_func.sdc $(OWN_TEST)/$(TOP)_func_late_fall.sdc
	! cmp -s constraints/$(TOP)$(MEM_SUFFIX)_shift.sdc $(OWN_TEST)/$(TOP)_shift_late_fall.sdc
	! $(MAKE) --no-print-directory abutment-timing OWN_DIR=$(OWN_TEST) \
	    ABUTMENT_SDC_func=$(OWN_TEST)/$(TOP)_func_late_fall.sdc ABUTMENT_SDC_shift=$(OWN_TEST)/$(TOP)_shift_late_fall.sdc \
	    > $(OWN_TEST)/abutment.log 2>&1
	$(call own_expect_fail,$(OWN_TEST)/abutment/shift.txt,"FAIL ring_data shift at ss" "FAIL scan shift at ff" \
	    "ABUTMENT TIMING FAIL")

# A sparse tile with mostly SLVT cells, and misplaced abutment pins
	! $(PYTHON) scripts/utilization.py --level $(TILE) --def tests/cases/own_checks_sparse_tile.def \
	    $(addprefix --lef ,$(OWN_KIT_LEFS)) > $(OWN_TEST)/utilization.log
	$(call own_expect_fail,$(OWN_TEST)/utilization.log,"FAIL utilization of $(TILE)")
	! $(PYTHON) scripts/slvt_share.py --level $(TILE) --def tests/cases/own_checks_sparse_tile.def \
	    $(addprefix --lef ,$(OWN_KIT_LEFS)) > $(OWN_TEST)/slvt.log
	$(call own_expect_fail,$(OWN_TEST)/slvt.log,"FAIL SLVT share of $(TILE)")
	! $(PYTHON) scripts/edge_pins.py --def tests/cases/own_checks_misplaced_pins.def > $(OWN_TEST)/edge_pins.log
	$(call own_expect_fail,$(OWN_TEST)/edge_pins.log,"FAIL edge pins" "is on M5" "scan_out\[0\] spans")

# A top abstract with one pin moved by one track
	$(call own_need,$(TOP_BUILD)/views/$(TOP).lef)
	$(PYTHON) tests/cases/lef_moved_pin.py --pin 'ins_data[0]' --dx 0.144 $(TOP_BUILD)/views/$(TOP).lef $(OWN_TEST)/moved_pin.lef
	! $(PYTHON) scripts/lef_pins.py compare --lef $(OWN_TEST)/moved_pin.lef --macro $(TOP) \
	    --reference $(LEF_PINS_REFERENCE)/$(TOP).pins > $(OWN_TEST)/lef_pins.log
	$(call own_expect_fail,$(OWN_TEST)/lef_pins.log,"FAIL only in the reference: pin ins_data\[0\]" "LEF PINS FAIL ($(TOP))")

# Moved arcs of the tile's functional and shift models
	$(MAKE) --no-print-directory test-compare-models OWN_TEST=$(OWN_TEST)

# Inputs that are missing
	! $(PYTHON) scripts/utilization.py --level $(TILE) --def $(OWN_TEST)/none.def \
	    $(addprefix --lef ,$(OWN_KIT_LEFS)) > $(OWN_TEST)/missing.log
	$(call own_expect_fail,$(OWN_TEST)/missing.log,"FAIL utilization")
	echo "every own check failed on its bad input"

.PHONY: test-compare-models
test-compare-models:
	mkdir -p $(OWN_TEST)
	$(call own_need,$(TILE_BUILD)/views/$(TILE)_ss.lib)
	$(PYTHON) tests/cases/shift_model_arc.py --pin op_kind --timing setup_rising --table rise_constraint --ps 15 \
	    $(TILE_BUILD)/views/$(TILE)_ss.lib $(OWN_TEST)/$(TILE)_ss_shifted.lib
	! $(MAKE) --no-print-directory compare-model MODEL_MODE=func MODEL_LEVEL=$(TILE) MODEL_CORNER=ss \
	    MODEL_LIB=$(OWN_TEST)/$(TILE)_ss_shifted.lib MODEL_RUN=$(OWN_TEST)/models > $(OWN_TEST)/models.log 2>&1
	$(call own_expect_fail,$(OWN_TEST)/models/report.txt,"FAIL setup" "op_kind rise" "MODEL COMPARISON FAIL")

# The tile's shift model with a hold arc moved by 15 ps, the latest clock
# tree path 15 ps later, the low pulse 30 ps shorter and the minimum period
# 15 ps longer
	$(call own_need,$(TILE_BUILD)/views/$(TILE)_shift_ss.lib)
	cp $(TILE_BUILD)/views/$(TILE)_shift_ss.lib $(OWN_TEST)/$(TILE)_shift_ss_shifted.lib
	for arc in "scan_in hold_rising rise_constraint 15" "clk max_clock_tree_path cell_rise 15" \
	           "clk min_pulse_width fall_constraint -30" "clk minimum_period rise_constraint 15" \
	           "clk minimum_period fall_constraint 15"; do \
	    set -- $$arc; \
	    $(PYTHON) tests/cases/shift_model_arc.py --pin $$1 --timing $$2 --table $$3 --ps $$4 \
	        $(OWN_TEST)/$(TILE)_shift_ss_shifted.lib $(OWN_TEST)/$(TILE)_shift_ss_shifted.lib; \
	done
	! $(MAKE) --no-print-directory compare-model MODEL_MODE=shift MODEL_LEVEL=$(TILE) MODEL_CORNER=ss \
	    MODEL_LIB=$(OWN_TEST)/$(TILE)_shift_ss_shifted.lib MODEL_RUN=$(OWN_TEST)/shift_models > $(OWN_TEST)/shift_models.log 2>&1
	$(call own_expect_fail,$(OWN_TEST)/shift_models/report.txt,"FAIL hold" "scan_in rise" "FAIL tree_max" \
	    "FAIL pulse_width pulse" "FAIL pulse_width_crpr" "FAIL min_period" "PASS setup" "PASS tree_min" \
	    "MODEL COMPARISON FAIL ($(TILE), shift, ss)")

# Single runs for the bad inputs above
OWN_SCAN_NETLIST ?= $(OWN_TILE_NETLIST)
OWN_SCAN_DIR     ?= $(OWN_DIR)/scan_tile
OWN_XPROP_DIR    ?= $(OWN_BUILD)/xprop_rtl

.PHONY: own-scan-tile own-xprop-rtl
own-scan-tile:
	$(call own_scan_shift,$(OWN_SCAN_DIR),$(TILE),$(OWN_SCAN_NETLIST))

own-xprop-rtl:
	$(call own_xprop,$(OWN_XPROP_DIR),$(OWN_RTL),,$(OWN_RTL_CELLS))
