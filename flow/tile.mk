# ==============================================================================
# tile.mk : lane tile stages and checks
# ==============================================================================

TILE       := txe_tile
TILE_NAME  := $(TILE)$(GRADE_SUFFIX)$(REV_SUFFIX)
TILE_BUILD := build/$(TILE_NAME)
TILE_FLOW  := flow/$(TILE)
TILE_RTL   := rtl/txe_tile.v rtl/txe_lane.v rtl/txe_acc.v rtl/txe_clock_gate.v
TILE_SDC   := constraints/txe_tile_func.sdc
TILE_SETUP := flow/lib/stage.tcl $(TILE_FLOW)/setup.tcl $(PNR_HOOKS)
TILE_LATE  := $(TILE_SETUP) flow/lib/report.tcl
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

# Revision B places its spare groups in this stage.
TILE_PLACE := $(TILE_FLOW)/place$(REV_SUFFIX).tcl $(if $(REV),flow/lib/spares.tcl)

$(TILE_STAMP)/5_place.sha: $(TILE_BUILD)/4_scan.odb $(TILE_PLACE) $(TILE_SETUP) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/5_place.odb: $(TILE_STAMP)/5_place.sha
	$(call place_and_route,$(TILE_BUILD),$(firstword $(TILE_PLACE)),5_place)
	grep -A4 '^setup at ss' $(TILE_BUILD)/reports/5_place_timing.txt

$(TILE_STAMP)/6_cts.sha: $(TILE_BUILD)/5_place.odb $(TILE_FLOW)/cts.tcl $(TILE_LATE) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/6_cts.odb: $(TILE_STAMP)/6_cts.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/cts.tcl,6_cts)
	cat $(TILE_BUILD)/reports/6_cts_clock.txt
	grep -A11 '^== after repair' $(TILE_BUILD)/reports/6_cts_timing.txt

$(TILE_STAMP)/7_route.sha: $(TILE_BUILD)/6_cts.odb $(TILE_FLOW)/route.tcl $(TILE_LATE) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/7_route.odb: $(TILE_STAMP)/7_route.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/route.tcl,7_route)
	cat $(TILE_BUILD)/reports/7_route_summary.txt

$(TILE_STAMP)/8_eco.sha: $(TILE_BUILD)/7_route.odb $(TILE_FLOW)/eco.tcl $(TILE_LATE) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/8_eco.odb: $(TILE_STAMP)/8_eco.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/eco.tcl,8_eco)
	cat $(TILE_BUILD)/reports/8_eco_summary.txt

$(TILE_STAMP)/9_final.sha: $(TILE_BUILD)/8_eco.odb $(TILE_FLOW)/final.tcl $(TILE_LATE) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/9_final.odb: $(TILE_STAMP)/9_final.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/final.tcl,9_final)
	cat $(TILE_BUILD)/reports/9_final_summary.txt

.PHONY: synth-tile floorplan-tile pdn-tile scan-tile place-tile cts-tile route-tile eco-tile final-tile
synth-tile:     $(TILE_BUILD)/1_synth.v
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
pdn-tile:       $(TILE_BUILD)/3_pdn.odb
scan-tile:      $(TILE_BUILD)/4_scan.odb
place-tile:     $(TILE_BUILD)/5_place.odb
cts-tile:       $(TILE_BUILD)/6_cts.odb
route-tile:     $(TILE_BUILD)/7_route.odb
eco-tile:       $(TILE_BUILD)/8_eco.odb
final-tile:     $(TILE_BUILD)/9_final.odb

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
	$(SIGNOFF) run signoff/$(TILE_NAME).toml --early $(TILE_BUILD)/5_place.def

.PHONY: ci-tile
ci-tile: place-tile constraints-tile check-tile equiv-tile early-tile

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
KIT_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# A grade whose layout may use SLVT cells streams their layouts too.
ifneq ($(filter SLVT,$(FLOW_VTS)),)
KIT_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS  += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
endif

# The kit's cells stay instances, under the platform's layer map.
$(TILE_STAMP)/9_final_gds.sha: $(TILE_BUILD)/9_final.odb flow/lib/stream_gds.py FORCE
	$(stamp)
$(TILE_BUILD)/9_final.gds: $(TILE_STAMP)/9_final_gds.sha
	$(PYTHON) flow/lib/stream_gds.py --def $(TILE_BUILD)/9_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --output $@ \
	    > $(TILE_BUILD)/logs/9_final_gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/9_final_gds.log; exit 1; }

# One session for each corner, so that no view takes another corner's delays.
TILE_CORNERS := ss tt ff
TILE_VIEWS   := $(TILE_BUILD)/views/$(TILE).lef $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/$(TILE)_$(corner).lib)

$(TILE_STAMP)/9_final_%_view.sha: $(TILE_BUILD)/9_final.odb $(TILE_FLOW)/views.tcl $(TILE_LATE) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/views/$(TILE)_%.lib: $(TILE_STAMP)/9_final_%_view.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/views.tcl,9_final_view_$*,CORNER=$*)
$(TILE_BUILD)/views/$(TILE).lef: $(TILE_BUILD)/9_final.odb
.SECONDARY: $(foreach corner,$(TILE_CORNERS),$(TILE_STAMP)/9_final_$(corner)_view.sha)

# Shift mode views, from the shift constraints. Each reads the SPEF that the
# functional view of its corner wrote, so it follows that view.
TILE_SHIFT_SDC    := constraints/txe_tile_shift.sdc
TILE_SHIFT_STAMPS := $(foreach corner,$(TILE_CORNERS),$(TILE_STAMP)/9_final_shift_$(corner)_view.sha)
TILE_SHIFT_LIBS   := $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/$(TILE)_shift_$(corner).lib)

$(TILE_SHIFT_STAMPS): $(TILE_STAMP)/9_final_shift_%_view.sha: $(TILE_BUILD)/views/$(TILE)_%.lib $(TILE_BUILD)/9_final.odb \
                      $(TILE_FLOW)/views.tcl $(TILE_LATE) $(TILE_SHIFT_SDC) FORCE
	$(stamp)
$(TILE_SHIFT_LIBS): $(TILE_BUILD)/views/$(TILE)_shift_%.lib: $(TILE_STAMP)/9_final_shift_%_view.sha
	$(call place_and_route,$(TILE_BUILD),$(TILE_FLOW)/views.tcl,9_final_view_shift_$*,MODE=shift CORNER=$*)

.PHONY: gds-tile views-tile
gds-tile:   $(TILE_BUILD)/9_final.gds
views-tile: $(TILE_VIEWS) $(TILE_SHIFT_LIBS)
	cat $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/reports/9_final_clock_$(corner).txt)
	cat $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/reports/9_final_clock_shift_$(corner).txt)

# Setup and hold of each stage from the clock tree on, in both modes.
TILE_TIMED := 6_cts 7_route 8_eco 9_final
.PHONY: modes-tile
modes-tile: $(TILE_BUILD)/9_final.odb
	for stage in $(TILE_TIMED); do for mode in func shift; do \
	    STAGE=$$stage MODE=$$mode BUILD_DIR=$(TILE_BUILD) PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS) $(TILE_FLOW)/modes.tcl \
	        > $(TILE_BUILD)/logs/$${stage}_timing_$$mode.log 2>&1 \
	        || { tail -20 $(TILE_BUILD)/logs/$${stage}_timing_$$mode.log; exit 1; }; \
	done; done
	grep -H -E '^(setup|hold) (wns|tns)' $(foreach stage,$(TILE_TIMED),$(TILE_BUILD)/reports/$(stage)_timing_func.txt $(TILE_BUILD)/reports/$(stage)_timing_shift.txt)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
doc/images/$(TILE_NAME)_placed.png: $(TILE_BUILD)/5_place.odb flow/lib/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/5_place.def PICTURE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/lib/picture.tcl > $(TILE_BUILD)/logs/5_place_picture.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/5_place_picture.log; exit 1; }

doc/images/$(TILE_NAME)_routed.png: $(TILE_BUILD)/9_final.odb flow/lib/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/9_final.def PICTURE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/lib/picture.tcl > $(TILE_BUILD)/logs/9_final_picture.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/9_final_picture.log; exit 1; }

.PHONY: picture-tile
picture-tile: doc/images/$(TILE_NAME)_placed.png doc/images/$(TILE_NAME)_routed.png
