# ==============================================================================
# top.mk : element top level stages and checks
# ==============================================================================

TOP       := txe_top
TOP_NAME  := $(TOP)$(LEVEL_SUFFIX)
TOP_BUILD := build/$(TOP_NAME)
TOP_FLOW  := flow/$(TOP)
TOP_RTL   := rtl/txe_top.v rtl/txe_ins.v rtl/txe_desc.v rtl/txe_seq.v rtl/txe_agen.v \
             rtl/txe_rxq.v rtl/txe_txq.v rtl/txe_bank.v rtl/txe_sram.v rtl/txe_dist.v \
             rtl/txe_row.v rtl/txe_ring.v rtl/txe_sync.v rtl/txe_reset_sync.v rtl/txe_lockup.v rtl/txe_clock_gate.v
# An ECO's top synthesizes its patched copy of the RTL, for the equivalence
# checks, while its layout comes from the ECO script.
ifneq ($(ECO),)
TOP_RTL   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
endif
# The wide-memory derivative takes the clamp's patched copy of the transmit
# queues, and its own bank and SRAM wrapper.
ifneq ($(MEM),)
TOP_RTL   := $(patsubst rtl/txe_txq.v,$(ECO_SRC)/rtl/txe_txq.v,$(patsubst rtl/txe_bank.v,rtl/$(MEM)/txe_bank.v, \
             $(patsubst rtl/txe_sram.v,rtl/$(MEM)/txe_sram.v,$(TOP_RTL))))
endif
# The derivative's constraints name its own SRAM.
TOP_SDC   := constraints/txe_top$(MEM_SUFFIX)_func.sdc
TOP_MODES := $(TOP_SDC) constraints/txe_top$(MEM_SUFFIX)_shift.sdc
export TXE_TOP_CONSTRAINTS := txe_top$(MEM_SUFFIX)
TOP_SETUP := flow/lib/stage.tcl flow/lib/report.tcl flow/lib/clock.tcl $(TOP_FLOW)/setup.tcl $(PNR_HOOKS)
TOP_STAMP := $(TOP_BUILD)/stamps

# The wide-memory derivative has a floorplan of its own.
TOP_FLOORPLAN := $(TOP_FLOW)/floorplan$(MEM_SUFFIX).tcl

# The tile is a hardened block at the top: its abstract and timing views.
TILE_LEF    ?= $(TILE_BUILD)/views/$(TILE).lef
TILE_LIB_SS ?= $(TILE_BUILD)/views/$(TILE)_ss.lib
TILE_LIB_FF ?= $(TILE_BUILD)/views/$(TILE)_ff.lib
TILE_LIB_TT ?= $(TILE_BUILD)/views/$(TILE)_tt.lib
TILE_GDS    ?= $(TILE_BUILD)/9_final.gds
SRAM_LEF    := $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
SRAM_LIB    := $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
SRAM_MODEL  := rtl/macros/$(SRAM_MACRO).v

TOP_VIEWS := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)
$(TOP_BUILD)/%: export TILE_LEF    := $(TILE_LEF)
$(TOP_BUILD)/%: export TILE_LIB_SS := $(TILE_LIB_SS)
$(TOP_BUILD)/%: export TILE_LIB_FF := $(TILE_LIB_FF)
$(TOP_BUILD)/%: export TILE_LIB_TT := $(TILE_LIB_TT)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(TOP_STAMP)/1_synth.sha: $(TOP_RTL) $(TOP_SDC) $(TILE_LIB_SS) $(TILE_LEF) tools/synth.tcl FORCE
	$(stamp)
$(TOP_BUILD)/1_synth.v: $(TOP_STAMP)/1_synth.sha
	$(call synthesize,$(TOP_BUILD),$(TOP),$(TOP_SDC),$(TOP_RTL),$(TILE_LIB_SS) $(SRAM_LIB),$(TILE_LEF) $(SRAM_LEF))

ifeq ($(ECO),)
$(TOP_STAMP)/2_floorplan.sha: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) $(TOP_FLOORPLAN) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMP)/2_floorplan.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOORPLAN),2_floorplan)
	cat $(TOP_BUILD)/reports/2_floorplan.txt

$(TOP_STAMP)/3_pdn.sha: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMP)/3_pdn.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/pdn.tcl,3_pdn)

$(TOP_STAMP)/4_scan.sha: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl flow/lib/scan.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/4_scan.odb: $(TOP_STAMP)/4_scan.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/scan.tcl,4_scan)

# Revision B places its spare groups in this stage.
TOP_PLACE := $(TOP_FLOW)/place$(REV_SUFFIX).tcl $(if $(REV),flow/lib/spares.tcl)

$(TOP_STAMP)/5_place.sha: $(TOP_BUILD)/4_scan.odb $(TOP_PLACE) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/5_place.odb: $(TOP_STAMP)/5_place.sha
	$(call place_and_route,$(TOP_BUILD),$(firstword $(TOP_PLACE)),5_place)
	grep -A4 '^setup at ss' $(TOP_BUILD)/reports/5_place_timing.txt

$(TOP_STAMP)/6_cts.sha: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/cts.tcl flow/lib/scan.tcl $(TOP_SETUP) $(TOP_MODES) FORCE
	$(stamp)
$(TOP_BUILD)/6_cts.odb: $(TOP_STAMP)/6_cts.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/cts.tcl,6_cts)
	cat $(TOP_BUILD)/reports/6_cts_sram_lead.txt $(TOP_BUILD)/reports/6_cts_clock.txt
	grep -A8 '^== after repair$$' $(TOP_BUILD)/reports/6_cts_timing.txt

$(TOP_STAMP)/7_route.sha: $(TOP_BUILD)/6_cts.odb $(TOP_FLOW)/route.tcl $(TOP_SETUP) $(TOP_MODES) FORCE
	$(stamp)
$(TOP_BUILD)/7_route.odb: $(TOP_STAMP)/7_route.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/route.tcl,7_route)
	cat $(TOP_BUILD)/reports/7_route_summary.txt

$(TOP_STAMP)/8_eco.sha: $(TOP_BUILD)/7_route.odb $(TOP_FLOW)/eco.tcl $(TOP_SETUP) $(TOP_MODES) FORCE
	$(stamp)
$(TOP_BUILD)/8_eco.odb: $(TOP_STAMP)/8_eco.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/eco.tcl,8_eco)
	cat $(TOP_BUILD)/reports/8_eco_summary.txt

endif

$(TOP_STAMP)/9_final.sha: $(TOP_BUILD)/8_eco.odb $(TOP_FLOW)/final.tcl $(TOP_SETUP) $(TOP_MODES) FORCE
	$(stamp)
$(TOP_BUILD)/9_final.odb: $(TOP_STAMP)/9_final.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/final.tcl,9_final)
	cat $(TOP_BUILD)/reports/9_final_summary.txt

# Final timing as sign-off takes it, one mode at one corner in each session,
# so that the port budgets count from that corner's reference register.
TOP_TIMED  := func_ss func_ff shift_ss shift_ff
TOP_TIMING := $(foreach scene,$(TOP_TIMED),$(TOP_BUILD)/reports/9_final_timing_$(scene).txt)

$(TOP_STAMP)/9_final_%_timing.sha: $(TOP_BUILD)/9_final.odb $(TOP_FLOW)/corner_timing.tcl $(TOP_SETUP) $(TOP_MODES) FORCE
	$(stamp)
$(TOP_BUILD)/reports/9_final_timing_%.txt: $(TOP_STAMP)/9_final_%_timing.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/corner_timing.tcl,9_final_timing_$*,SCENE=$*)
	head -4 $@
.SECONDARY: $(foreach scene,$(TOP_TIMED),$(TOP_STAMP)/9_final_$(scene)_timing.sha)

.PHONY: synth-top floorplan-top pdn-top scan-top place-top cts-top route-top eco-top final-top
synth-top:     $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top:       $(TOP_BUILD)/3_pdn.odb
scan-top:      $(TOP_BUILD)/4_scan.odb
place-top:     $(TOP_BUILD)/5_place.odb
cts-top:       $(TOP_BUILD)/6_cts.odb
route-top:     $(TOP_BUILD)/7_route.odb
eco-top:       $(TOP_BUILD)/8_eco.odb
final-top:     $(TOP_BUILD)/9_final.odb $(TOP_TIMING)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Floorplan and scan targets of the placed top.
TOP_CHECK := $(PYTHON) scripts/check_top_floorplan.py --lef $(SRAM_LEF) --lef $(TILE_LEF) \
             --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             --settings $(TOP_FLOW)/setup.tcl --settings $(TOP_FLOORPLAN) $(if $(REV),--spares 'spare_*_flop_*')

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

# A trial route of the placed top, which saves no stage, with its overflow and
# router markers counted in the pin channels and register regions.
.PHONY: trial-route
trial-route: export TILE_LEF    := $(TILE_LEF)
trial-route: export TILE_LIB_SS := $(TILE_LIB_SS)
trial-route: export TILE_LIB_FF := $(TILE_LIB_FF)
trial-route:
	$(call own_need,$(TOP_BUILD)/5_place.odb)
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/trial_route.tcl,5_trial_route)
	cat $(TOP_BUILD)/reports/5_trial_route.txt

.PHONY: early-top
early-top: $(TOP_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --early $(TOP_BUILD)/5_place.def

.PHONY: ci-top
ci-top: place-top check-top check-top-bad

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The kit's cells stay instances under the platform's layer map, the tile's
# GDS is copied under its cell, and the SRAM, which has no layout in the kit,
# stays an empty cell.
# The reader takes LEF paths from the DEF's folder, so they are absolute.
TOP_LEFS := $(abspath $(KIT_LEFS) $(SRAM_LEF) $(TILE_LEF))

$(TOP_STAMP)/9_final_gds.sha: $(TOP_BUILD)/9_final.odb $(TILE_GDS) flow/lib/stream_gds.py FORCE
	$(stamp)
$(TOP_BUILD)/9_final.gds: $(TOP_STAMP)/9_final_gds.sha
	$(PYTHON) flow/lib/stream_gds.py --def $(TOP_BUILD)/9_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --block txe_tile=$(TILE_GDS) \
	    --black-box $(SRAM_MACRO) --output $@ \
	    > $(TOP_BUILD)/logs/9_final_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/9_final_gds.log; exit 1; }
	tail -1 $(TOP_BUILD)/logs/9_final_gds.log

# One session for each corner, so that no view takes another corner's delays.
TOP_CORNERS := ss tt ff
TOP_LIBS    := $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views/$(TOP)_$(corner).lib)

$(TOP_STAMP)/9_final_%_view.sha: $(TOP_BUILD)/9_final.odb $(TOP_FLOW)/views.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/views/$(TOP)_%.lib: $(TOP_STAMP)/9_final_%_view.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/views.tcl,9_final_view_$*,CORNER=$*)
$(TOP_BUILD)/views/$(TOP).lef: $(TOP_BUILD)/9_final.odb
.SECONDARY: $(foreach corner,$(TOP_CORNERS),$(TOP_STAMP)/9_final_$(corner)_view.sha)

# Shift mode views, from the shift constraints, with the tile's shift views.
# Each reads the SPEF that the functional view of its corner wrote. The
# layout stages never read them.
TOP_SHIFT_STAMPS := $(foreach corner,$(TOP_CORNERS),$(TOP_STAMP)/9_final_shift_$(corner)_view.sha)
TOP_SHIFT_LIBS   := $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views/$(TOP)_shift_$(corner).lib)
TOP_SHIFT_TILE    = TILE_LIB_SS=$(TILE_BUILD)/views/$(TILE)_shift_ss.lib TILE_LIB_TT=$(TILE_BUILD)/views/$(TILE)_shift_tt.lib \
                    TILE_LIB_FF=$(TILE_BUILD)/views/$(TILE)_shift_ff.lib

$(TOP_SHIFT_STAMPS): $(TOP_STAMP)/9_final_shift_%_view.sha: $(TOP_BUILD)/views/$(TOP)_%.lib $(TOP_BUILD)/9_final.odb \
                     $(TILE_BUILD)/views/$(TILE)_shift_%.lib $(TOP_FLOW)/views.tcl $(TOP_SETUP) $(TOP_MODES) FORCE
	$(stamp)
$(TOP_SHIFT_LIBS): $(TOP_BUILD)/views/$(TOP)_shift_%.lib: $(TOP_STAMP)/9_final_shift_%_view.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/views.tcl,9_final_view_shift_$*,MODE=shift CORNER=$* $(TOP_SHIFT_TILE))

.PHONY: gds-top views-top
gds-top:   $(TOP_BUILD)/9_final.gds
views-top: $(TOP_LIBS) $(TOP_SHIFT_LIBS) $(TOP_BUILD)/views/$(TOP).lef
	cat $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/9_final_clock_$(corner).txt)
	cat $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/9_final_clock_shift_$(corner).txt)

# Constraints of each mode with the sign-off helpers resolved, so that the
# hand-off reads without them.
TOP_MODE_NAMES   := func shift
TOP_HANDOFF_SDCS := $(foreach mode,$(TOP_MODE_NAMES),$(TOP_BUILD)/views/$(TOP)_$(mode).sdc)

$(TOP_STAMP)/9_final_%_sdc.sha: $(TOP_BUILD)/9_final.odb $(TOP_FLOW)/handoff_sdc.tcl $(TOP_SETUP) $(TOP_MODES) FORCE
	$(stamp)
$(TOP_BUILD)/views/$(TOP)_%.sdc: $(TOP_STAMP)/9_final_%_sdc.sha
	$(call place_and_route,$(TOP_BUILD),$(TOP_FLOW)/handoff_sdc.tcl,9_final_sdc_$*,MODE=$*)
.SECONDARY: $(foreach mode,$(TOP_MODE_NAMES),$(TOP_STAMP)/9_final_$(mode)_sdc.sha)

# Everything that chip integration takes, in one folder. The netlist holds the
# top and the tile, with the tile's parasitics beside the top's for flat
# timing, and the SRAM's model is the project's own.
HANDOFF := build/handoff$(LEVEL_SUFFIX)

HANDOFF_LIBS := $(notdir $(TOP_LIBS) $(TOP_SHIFT_LIBS))

.PHONY: handoff
handoff: $(TOP_BUILD)/9_final.gds $(TOP_LIBS) $(TOP_SHIFT_LIBS) $(TOP_BUILD)/views/$(TOP).lef $(TOP_HANDOFF_SDCS) $(TILE_VIEWS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(TOP_BUILD)/9_final.gds $(HANDOFF)/$(TOP).gds
	cat $(TOP_BUILD)/9_final.v $(TILE_BUILD)/9_final.v > $(HANDOFF)/$(TOP).v
	cp $(SRAM_MODEL) $(HANDOFF)/
	cp $(TOP_BUILD)/views/$(TOP).lef $(TOP_LIBS) $(TOP_SHIFT_LIBS) $(HANDOFF)/
	cp $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views/$(TOP)_$(corner).spef) $(HANDOFF)/
	cp $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/$(TILE)_$(corner).spef) $(HANDOFF)/
	cp $(TOP_HANDOFF_SDCS) $(HANDOFF)/
	cat $(TOP_BUILD)/reports/9_final_clock.txt $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/9_final_clock_$(corner).txt) \
	    > $(HANDOFF)/$(TOP)_insertion_delay.txt
	ls -l $(HANDOFF)
	$(call check_handoff,$(HANDOFF)/$(TOP).lef,$(HANDOFF)/$(TOP).gds,$(addprefix $(HANDOFF)/,$(HANDOFF_LIBS)))

# The abstract's pins must equal the layout's, every timing view must be
# there, parse, and have the abstract's signal pins, and the SRAM, which has
# no layout in the kit, must stay an empty cell in the GDS.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# $(call check_handoff,LEF,GDS,LIBERTY_FILES)
define check_handoff
	$(PYTHON_KLAYOUT) scripts/check_handoff.py --lef $(1) --def $(TOP_BUILD)/9_final.def --gds $(2) \
	    --black-box $(SRAM_MACRO) --instances $(SRAM_COUNT) $(addprefix --liberty ,$(3))
endef

# The check must refuse a moved pin, a shape in the SRAM's cell, and a shift
# view without a pin, one cut short and one left out.
CHECK_HANDOFF_BAD := $(TOP_BUILD)/check_handoff

.PHONY: test-check-handoff
test-check-handoff: $(TOP_BUILD)/9_final.gds $(TOP_BUILD)/views/$(TOP).lef $(TOP_LIBS) $(TOP_SHIFT_LIBS)
	rm -rf $(CHECK_HANDOFF_BAD) && mkdir -p $(CHECK_HANDOFF_BAD)
	$(PYTHON_KLAYOUT) tests/cases/handoff_faults.py --lef $(TOP_BUILD)/views/$(TOP).lef --gds $(TOP_BUILD)/9_final.gds \
	    --black-box $(SRAM_MACRO) --lef-out $(CHECK_HANDOFF_BAD)/bad.lef --gds-out $(CHECK_HANDOFF_BAD)/bad.gds
	$(PYTHON) tests/cases/handoff_liberty_faults.py --output $(CHECK_HANDOFF_BAD) $(addprefix --copy ,$(TOP_LIBS)) \
	    --drop-pin $(TOP_BUILD)/views/$(TOP)_shift_ss.lib 'scan_out[3]' --cut $(TOP_BUILD)/views/$(TOP)_shift_tt.lib \
	    --leave-out $(TOP_BUILD)/views/$(TOP)_shift_ff.lib
	! $(call check_handoff,$(CHECK_HANDOFF_BAD)/bad.lef,$(CHECK_HANDOFF_BAD)/bad.gds,$(addprefix $(CHECK_HANDOFF_BAD)/,$(HANDOFF_LIBS))) \
	    > $(CHECK_HANDOFF_BAD)/bad.log
	grep -q '^FAIL pin ' $(CHECK_HANDOFF_BAD)/bad.log
	grep -q '^FAIL $(SRAM_MACRO): 1 shapes' $(CHECK_HANDOFF_BAD)/bad.log
	grep -q '^FAIL $(TOP)_shift_ss.lib: pins that differ .*scan_out\[3\] (Liberty none, LEF output)' $(CHECK_HANDOFF_BAD)/bad.log
	grep -q '^FAIL $(TOP)_shift_tt.lib: does not parse' $(CHECK_HANDOFF_BAD)/bad.log
	grep -q '^FAIL $(TOP)_shift_ff.lib: missing' $(CHECK_HANDOFF_BAD)/bad.log
	test $$(grep -c -E '^PASS $(TOP)_(ss|tt|ff)\.lib: ' $(CHECK_HANDOFF_BAD)/bad.log) = 3
	echo "the hand-off check refused a moved pin, a filled SRAM cell and three faulty shift views"

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# $(call top_picture,DEF,PICTURE,MICRONS_PER_PIXEL,ROUTING,LOG)
define top_picture
	mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(1) PICTURE=$(abspath $(2)) \
	PICTURE_RESOLUTION=$(3) PICTURE_ROUTING=$(4) \
	    $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

doc/images/$(TOP_NAME)_placed.png: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,$(TOP_BUILD)/5_place.def,$@,0.25,0,$(TOP_BUILD)/logs/5_place_picture.log)

doc/images/$(TOP_NAME)_routed.png: $(TOP_BUILD)/9_final.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,$(TOP_BUILD)/9_final.def,$@,0.25,1,$(TOP_BUILD)/logs/9_final_picture.log)

# About 600 pixels wide, for the README.
doc/images/$(TOP_NAME)_small.png: $(TOP_BUILD)/9_final.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,$(TOP_BUILD)/9_final.def,$@,0.45,0,$(TOP_BUILD)/logs/9_final_picture_small.log)

.PHONY: picture-top
picture-top: $(addprefix doc/images/$(TOP_NAME)_,placed.png routed.png small.png)

# Revision B's spare groups, highlighted on each level's final layout.
# $(call spare_picture,DEF,LEFS,PICTURE,MICRONS_PER_PIXEL,LOG)
define spare_picture
	mkdir -p $(dir $(3))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE=$(abspath $(3)) PICTURE_RESOLUTION=$(4) \
	    $(OPENROAD) -no_init -no_splash -exit flow/lib/picture_spares.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

doc/images/$(TILE_NAME)_spares.png: $(TILE_BUILD)/9_final.odb flow/lib/picture_spares.tcl
	$(call spare_picture,$(TILE_BUILD)/9_final.def,,$@,0.05,$(TILE_BUILD)/logs/9_final_picture_spares.log)

doc/images/$(TOP_NAME)_spares.png: $(TOP_BUILD)/9_final.odb flow/lib/picture_spares.tcl
	$(call spare_picture,$(TOP_BUILD)/9_final.def,$(SRAM_LEF) $(TILE_LEF),$@,0.25,$(TOP_BUILD)/logs/9_final_picture_spares.log)

# The trial route's overflowing gcells over the placed top.
doc/images/$(TOP_NAME)_trial_congestion.png: $(TOP_BUILD)/reports/5_trial_congestion.rpt scripts/marker_picture.py
	mkdir -p $(dir $@)
	$(PYTHON_KLAYOUT) scripts/marker_picture.py --def $(TOP_BUILD)/5_place.def --markers $< --output $@ \
	    $(addprefix --lef ,$(KIT_LEFS) $(SRAM_LEF) $(TILE_LEF))

.PHONY: picture-spares
picture-spares: doc/images/$(TILE_NAME)_spares.png doc/images/$(TOP_NAME)_spares.png
