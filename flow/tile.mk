# ==============================================================================
# tile.mk : lane tile stages and checks
# ==============================================================================

TILE       := txe_tile
TILE_BUILD := build/$(TILE)
TILE_FLOW  := flow/$(TILE)
TILE_RTL   := rtl/txe_tile.v rtl/txe_lane.v rtl/txe_acc.v rtl/txe_clock_gate.v
TILE_SDC   := constraints/txe_tile_func.sdc
TILE_SETUP := flow/lib/stage.tcl $(TILE_FLOW)/setup.tcl
TILE_STAMP := $(TILE_BUILD)/stamps

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(TILE_STAMP)/1_synth.sha: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(TILE_BUILD)/1_synth.v: $(TILE_STAMP)/1_synth.sha
	$(call synthesize,$(TILE_BUILD),$(TILE),$(TILE_SDC),$(TILE_RTL),,)

$(TILE_STAMP)/2_floorplan.sha: $(TILE_BUILD)/1_synth.v $(TILE_FLOW)/floorplan.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMP)/2_floorplan.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/floorplan.tcl,2_floorplan)

$(TILE_STAMP)/3_pdn.sha: $(TILE_BUILD)/2_floorplan.odb $(TILE_FLOW)/pdn.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/3_pdn.odb: $(TILE_STAMP)/3_pdn.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/pdn.tcl,3_pdn)

$(TILE_STAMP)/4_scan.sha: $(TILE_BUILD)/3_pdn.odb $(TILE_FLOW)/scan.tcl flow/lib/scan.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/4_scan.odb: $(TILE_STAMP)/4_scan.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/scan.tcl,4_scan)

$(TILE_STAMP)/5_place.sha: $(TILE_BUILD)/4_scan.odb $(TILE_FLOW)/place.tcl $(TILE_SETUP) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/5_place.odb: $(TILE_STAMP)/5_place.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/place.tcl,5_place)
	grep -A4 '^setup at ss' $(TILE_BUILD)/reports/5_place_timing.txt

.PHONY: synth-tile floorplan-tile pdn-tile scan-tile place-tile
synth-tile:     $(TILE_BUILD)/1_synth.v
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
pdn-tile:       $(TILE_BUILD)/3_pdn.odb
scan-tile:      $(TILE_BUILD)/4_scan.odb
place-tile:     $(TILE_BUILD)/5_place.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Constraints, endpoints, macros and supplies of the placed tile, in each mode.
.PHONY: constraints-tile
constraints-tile: $(TILE_BUILD)/5_place.odb
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/checks.tcl,5_place_checks_func,MODE=func)
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/checks.tcl,5_place_checks_shift,MODE=shift)
	cat $(TILE_BUILD)/reports/5_place_checks_func.txt $(TILE_BUILD)/reports/5_place_checks_shift.txt

# The floorplan check must refuse a moved pin and a cut chain.
.PHONY: test-check-tile
test-check-tile: $(TILE_BUILD)/5_place.odb
	bash tests/tile_floorplan_check.sh $(TILE_BUILD)/5_place.def

# Floorplan and scan targets of the placed tile.
.PHONY: check-tile
check-tile: $(TILE_BUILD)/5_place.odb
	$(PYTHON) scripts/check_tile_floorplan.py --def $(TILE_BUILD)/5_place.def --settings $(TILE_FLOW)/setup.tcl

# The placed and stitched netlist against the RTL, scan outputs off and
# scan_en held at 0.
.PHONY: equiv-tile
equiv-tile: $(TILE_BUILD)/5_place.odb
	$(call prove_equivalence,$(TILE_BUILD)/equiv,$(TILE),$(addprefix $(CURDIR)/,$(TILE_RTL)),$(TILE_BUILD)/5_place.v,$(TILE_BUILD)/1_synth_stages,scan_out,clk)

.PHONY: early-tile
early-tile: $(TILE_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_BUILD)/5_place.def

.PHONY: ci-tile
ci-tile: place-tile constraints-tile check-tile equiv-tile early-tile

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
doc/images/txe_tile_placed.png: $(TILE_BUILD)/5_place.odb flow/lib/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/5_place.def PICTURE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/lib/picture.tcl > $(TILE_BUILD)/logs/5_place_picture.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/5_place_picture.log; exit 1; }

.PHONY: picture-tile
picture-tile: doc/images/txe_tile_placed.png
