# ==============================================================================
# tools.mk : team tools, their fixed options and rules
# ==============================================================================

THREADS      ?= 4
SYNTH_EFFORT ?= high
EQUIV_WALL_S ?= 1800

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

PNR_FLAGS   := -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS   := tools/pnr_hooks.tcl
EQUIV_FLAGS :=

KIT_LIB := $(PLATFORM_DIR)/lib/NLDM

# Slow-corner views for the reference and the equivalence checker: LVT, and the
# RVT sequential library for the instantiated clock gate.
EQUIV_LIBS := $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
              $(KIT_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
              $(KIT_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
              $(KIT_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
              $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# A grade whose layout may use SLVT cells gives the checker their views too.
ifneq ($(filter SLVT,$(FLOW_VTS)),)
EQUIV_LIBS += $(foreach kind,INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz \
                  OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(kind))
endif

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,BUILD,TOP,SDC,RTL,MACRO_LIBS,MACRO_LEFS)
# Writes BUILD/1_synth.v, the inner stages that guide the equivalence checker
# in BUILD/1_synth_stages, and reports.
define synthesize
	mkdir -p $(1)/logs $(1)/reports
	rm -rf $(1)/1_synth_stages
	DESIGN=$(2) SDC_FILE=$(3) RTL_FILES="$(4)" MACRO_LIBS="$(5)" MACRO_LEFS="$(6)" \
	NETLIST=$(1)/1_synth.v STAGES_DIR=$(1)/1_synth_stages REPORTS_DIR=$(1)/reports \
	THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) --run-record $(1)/reports/1_synth.run.json tools/synth.tcl > $(1)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(1)/logs/1_synth.log; exit 1; }
	grep -E 'FLOW-040' $(1)/logs/1_synth.log || true
endef

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# $(call place_and_route,BUILD,SCRIPT,LOG[,ENVIRONMENT])
define place_and_route
	mkdir -p $(1)/logs $(1)/reports
	$(4) BUILD_DIR=$(1) PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS) $(2) > $(1)/logs/$(3).log 2>&1 \
	    || { tail -30 $(1)/logs/$(3).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
	$(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# $(call simulate_zero_delay,FILE_LIST,TOP,SEED,LOG)
# Gate netlists run on the kit's cell models with their specify blocks off,
# so every cell switches in zero time and registers start unknown.
define simulate_zero_delay
	$(SIM) sim -nospecify --threads $(THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# $(call prove_equivalence,DIR,TOP,RTL,NETLIST,STAGES,SCAN_OUTPUTS,CLOCKS)
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real path of DIR with its inputs one folder below. Scan
# outputs are taken off both designs and scan_en is held at 0, which compares
# the scan netlist in functional mode. Only exit 0 is a proof.
define prove_equivalence
	@mkdir -p $(1)
	@work=$$(realpath $(1)); \
	rm -rf $$work/in && mkdir -p $$work/in; \
	$(SYNTH) ref --top $(2) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(6)) \
	    --findings $$work/in/ref.findings -o $$work/in/ref.v $(3) > $$work/ref.log 2>&1 \
	    || { tail -20 $$work/ref.log; exit 1; }; \
	touch $$work/in/ref.v.boxes; \
	$(PYTHON) tools/remove_ports.py $(4) $$work/in/net.v $(6); \
	cp -r $(5) $$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(call yaml_list,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $$work/in/ref.findings; \
	      then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call yaml_list,$(7))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $$work/job.yaml; \
	cd $$work; \
	status=0; $(EQUIV) --config job.yaml $(EQUIV_FLAGS) > run.log 2>&1 || status=$$?; \
	grep -m1 'Verdict' run.log || tail -20 run.log; \
	if [ $$status != 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
endef

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# ------------------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------------------
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

# ------------------------------------------------------------------------------
# Bench run that may fail
# ------------------------------------------------------------------------------
# $(call simulate_bench,FILE_LIST,TOP,PLUSARGS,LOG)
# Runs one bench run and never fails itself, so that a run expected to catch
# a planted fault can be judged by the verdict line in LOG.
define simulate_bench
$(SIM) sim -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1 || true
endef
