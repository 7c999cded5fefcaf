# ==============================================================================
# top.mk : element top level stages and checks
# ==============================================================================

TOP       := txe_top
TOP_BUILD := build/$(TOP)
TOP_FLOW  := flow/$(TOP)
TOP_RTL   := rtl/txe_top.v rtl/txe_ins.v rtl/txe_desc.v rtl/txe_seq.v rtl/txe_agen.v \
             rtl/txe_rxq.v rtl/txe_txq.v rtl/txe_bank.v rtl/txe_sram.v rtl/txe_dist.v \
             rtl/txe_row.v rtl/txe_ring.v rtl/txe_sync.v rtl/txe_reset_sync.v rtl/txe_clock_gate.v
TOP_SDC   := constraints/txe_top_func.sdc
TOP_SETUP := flow/lib/stage.tcl $(TOP_FLOW)/setup.tcl
TOP_STAMP := $(TOP_BUILD)/stamps

# The tile is a hardened block at the top: its abstract and timing views.
TILE_LEF    ?= build/txe_tile/views/txe_tile.lef
TILE_LIB_SS ?= build/txe_tile/views/txe_tile_ss.lib
TILE_LIB_FF ?= build/txe_tile/views/txe_tile_ff.lib
SRAM_LEF    := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB    := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

TOP_VIEWS := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)
$(TOP_BUILD)/%: export TILE_LEF    := $(TILE_LEF)
$(TOP_BUILD)/%: export TILE_LIB_SS := $(TILE_LIB_SS)
$(TOP_BUILD)/%: export TILE_LIB_FF := $(TILE_LIB_FF)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(TOP_STAMP)/1_synth.sha: $(TOP_RTL) $(TOP_SDC) $(TILE_LIB_SS) $(TILE_LEF) tools/synth.tcl FORCE
	$(stamp)
$(TOP_BUILD)/1_synth.v: $(TOP_STAMP)/1_synth.sha
	$(call synthesize,$(TOP_BUILD),$(TOP),$(TOP_SDC),$(TOP_RTL),$(TILE_LIB_SS) $(SRAM_LIB),$(TILE_LEF) $(SRAM_LEF))

$(TOP_STAMP)/2_floorplan.sha: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMP)/2_floorplan.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/floorplan.tcl,2_floorplan)
	cat $(TOP_BUILD)/reports/2_floorplan.txt

$(TOP_STAMP)/3_pdn.sha: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMP)/3_pdn.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/pdn.tcl,3_pdn)

$(TOP_STAMP)/4_scan.sha: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl flow/lib/scan.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/4_scan.odb: $(TOP_STAMP)/4_scan.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/scan.tcl,4_scan)

$(TOP_STAMP)/5_place.sha: $(TOP_BUILD)/4_scan.odb $(TOP_FLOW)/place.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/5_place.odb: $(TOP_STAMP)/5_place.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/place.tcl,5_place)
	grep -A4 '^setup at ss' $(TOP_BUILD)/reports/5_place_timing.txt

.PHONY: synth-top floorplan-top pdn-top scan-top place-top
synth-top:     $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top:       $(TOP_BUILD)/3_pdn.odb
scan-top:      $(TOP_BUILD)/4_scan.odb
place-top:     $(TOP_BUILD)/5_place.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Floorplan and scan targets of the placed top.
TOP_CHECK := $(PYTHON) scripts/check_top_floorplan.py --lef $(SRAM_LEF) --lef $(TILE_LEF) \
             --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             --settings $(TOP_FLOW)/setup.tcl --settings $(TOP_FLOW)/floorplan.tcl

.PHONY: check-top
check-top: $(TOP_BUILD)/5_place.odb
	$(TOP_CHECK) --def $(TOP_BUILD)/5_place.def

# The check must reject a placed top with known faults, each on its own line.
.PHONY: check-top-bad
check-top-bad: $(TOP_BUILD)/5_place.odb
	$(PYTHON) tests/cases/txe_top_floorplan_faults.py $(TOP_BUILD)/5_place.def $(TOP_BUILD)/check_bad.def \
	    > $(TOP_BUILD)/check_bad.faults
	if $(TOP_CHECK) --def $(TOP_BUILD)/check_bad.def > $(TOP_BUILD)/logs/check_bad.log 2>&1; then \
	    echo "check-top passed a faulty layout"; exit 1; fi
	while read -r fault; do \
	    grep -qF "FAIL $$fault" $(TOP_BUILD)/logs/check_bad.log || { echo "check-top missed: $$fault"; exit 1; }; \
	done < $(TOP_BUILD)/check_bad.faults
	echo "check-top rejected all $$(wc -l < $(TOP_BUILD)/check_bad.faults) faults"

.PHONY: early-top
early-top: $(TOP_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_BUILD)/5_place.def

.PHONY: ci-top
ci-top: place-top check-top check-top-bad

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
doc/images/txe_top_placed.png: export TILE_LEF := $(TILE_LEF)
doc/images/txe_top_placed.png: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/5_place.def PICTURE=$(abspath $@) \
	    $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/5_place_picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/5_place_picture.log; exit 1; }

.PHONY: picture-top
picture-top: doc/images/txe_top_placed.png
