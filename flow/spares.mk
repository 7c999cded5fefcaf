# ==============================================================================
# spares.mk : spare figures of revision B
# ==============================================================================

# Largest distance from a standard cell to the nearest spare of each kind,
# centre to centre. The specification derives it from the group spacing and
# the spread of a group over its two rows.
SPARE_REACH_UM ?= 13

# $(call spare_figures,DEF,LEFS[,OPTIONS])
spare_figures = $(PYTHON) scripts/spare_figures.py --def $(1) $(addprefix --lef ,$(2)) --reach $(SPARE_REACH_UM) $(3)

# On an ECO's top the spares that it took drive its nets (named $(ECO)_*):
# they are counted apart, and the reach of those left is only reported. The
# tile is revision B's as built.
SPARE_TOP_OPTIONS := $(if $(ECO),--used $(ECO)_ --reach-reported)

SPARE_PLACED_DIR := $(OWN_BUILD)/5_place
SPARE_TEST       := $(OWN_BUILD)/test_spares

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# Both levels are reported before the verdict.
.PHONY: spare-figures spare-figures-placed
spare-figures:
	mkdir -p $(OWN_DIR)
	status=0; \
	$(call spare_figures,$(TILE_BUILD)/9_final.def,$(OWN_KIT_LEFS)) | tee $(OWN_DIR)/spares_tile.txt || status=1; \
	$(call spare_figures,$(TOP_BUILD)/9_final.def,$(OWN_TOP_LEFS),$(SPARE_TOP_OPTIONS)) | tee $(OWN_DIR)/spares_top.txt || status=1; \
	exit $$status

spare-figures-placed:
	mkdir -p $(SPARE_PLACED_DIR)
	$(call spare_figures,$(TILE_BUILD)/5_place.def,$(OWN_KIT_LEFS)) | tee $(SPARE_PLACED_DIR)/spares_tile.txt

# ------------------------------------------------------------------------------
# Checks on bad inputs
# ------------------------------------------------------------------------------
# The faulty layouts are made from the placed tile, and the faulty netlist
# from the final one, so both need REV=b.
.PHONY: test-spare-figures
test-spare-figures:
	$(call own_need,$(TILE_BUILD)/5_place.def $(OWN_TILE_NETLIST))
	rm -rf $(SPARE_TEST) && mkdir -p $(SPARE_TEST)

# One group deleted, an XNOR2 missing from another, a NAND2 input on a
# neighbour's tie and an inverter driving a port net. The hole that the
# deleted group leaves is further than any placement of the full set.
	$(PYTHON) tests/cases/spare_faults.py --delete-group 05 --delete-cell spare_02_xnor2_0 \
	    --move-input spare_10_nand2_0/A=spare_11_high --drive-output 'spare_01_inv_0/Y=op_a[0]' \
	    $(TILE_BUILD)/5_place.def $(SPARE_TEST)/faults.def
	! $(call spare_figures,$(SPARE_TEST)/faults.def,$(OWN_KIT_LEFS)) > $(SPARE_TEST)/faults.txt
	$(call own_expect_fail,$(SPARE_TEST)/faults.txt,"FAIL group spare_02 has no XNOR2" \
	    "FAIL net spare_11_high reaches spare_10_nand2_0/A outside its group" \
	    "FAIL spare_10_nand2_0/A is on spare_11_high" "FAIL spare_01_inv_0/Y drives net op_a\[0\]" \
	    "FAIL reach of inverter [0-9.]* um from" "SPARE FIGURES FAIL")

# A component that cannot be read, and a missing layout
	$(PYTHON) tests/cases/spare_faults.py --garble spare_00_inv_0 $(TILE_BUILD)/5_place.def $(SPARE_TEST)/garbled.def
	! $(call spare_figures,$(SPARE_TEST)/garbled.def,$(OWN_KIT_LEFS)) > $(SPARE_TEST)/garbled.txt
	$(call own_expect_fail,$(SPARE_TEST)/garbled.txt,"unparsed component: spare_00_inv_0" "SPARE FIGURES FAIL")
	! $(call spare_figures,$(SPARE_TEST)/none.def,$(OWN_KIT_LEFS)) > $(SPARE_TEST)/missing.txt
	$(call own_expect_fail,$(SPARE_TEST)/missing.txt,"FAIL spare figures of $(SPARE_TEST)/none.def" "SPARE FIGURES FAIL")

# A spare flop under another name, and a chain flop under a spare's name
	sed -e 's/ spare_03_flop_0 (/ kept_03_flop_0 (/' \
	    -e '0,/^\( SDFHx[0-9]_ASAP7_75t_[A-Z]*\) \\[^ ]* *(/s//\1 spare_99_flop_0 (/' \
	    $(OWN_TILE_NETLIST) > $(SPARE_TEST)/scan_renamed.v
	! $(MAKE) --no-print-directory own-scan-tile REV=b OWN_SCAN_NETLIST=$(SPARE_TEST)/scan_renamed.v \
	    OWN_SCAN_DIR=$(SPARE_TEST)/scan > $(SPARE_TEST)/scan.log 2>&1
	$(call own_expect_fail,$(SPARE_TEST)/scan/chains.txt,"FAIL scan chains of $(TILE): spare flop spare_99_flop_0 is in the chain" \
	    "FAIL scan chains of $(TILE): flop kept_03_flop_0 is in no chain and is not a spare")
	echo "the spare figures and the scan check failed on their bad inputs"
