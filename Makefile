# ==============================================================================
# Makefile : Sparrow-TXE builds, checks and hand-off views
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

FLOW_HOME           ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

PYTHON   ?= python3
OPENROAD ?= openroad
SIGNOFF  ?= signoff

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# GRADE picks the design that is built, checked and signed off. Empty, the
# default, is release 1.0.1 at 937.5 MHz; 1ghz is the 1.0 GHz grade. The grade
# sets the core clock's period, which the constraints read from
# TXE_CLK_PERIOD_PS, the thresholds that the layout may use, and the names of
# the sign-off configurations and build folders (txe_tile, txe_top, or
# txe_tile_1ghz, txe_top_1ghz). Modules, ports and views keep their names.
GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX  :=
CLK_PERIOD_PS := 1066.7
CLK_PERIOD_NS := 1.0667
FLOW_VTS      := LVT
else ifeq ($(GRADE),1ghz)
GRADE_SUFFIX  := _1ghz
CLK_PERIOD_PS := 1000
CLK_PERIOD_NS := 1.000
FLOW_VTS      := LVT SLVT
else
$(error GRADE=$(GRADE) is not a grade: leave it empty for release 1.0.1, or give 1ghz)
endif
export TXE_CLK_PERIOD_PS := $(CLK_PERIOD_PS)
export TXE_FLOW_VTS      := $(FLOW_VTS)

# ------------------------------------------------------------------------------
# Memory
# ------------------------------------------------------------------------------
# MEM picks the operand memory. Empty, the default, is four 256x128 SRAMs a
# bank. wide is the wide-memory derivative (release 1.4), with two 256x256
# SRAMs a bank, the credit clamp in its RTL and revision B's spare groups, so
# it sets REV=b. Its top level is txe_top_wide and its tile is revision B's
# txe_tile_revb, unchanged. The constraints and the layout scripts take the
# SRAM's name from TXE_SRAM_MACRO.
MEM ?=
ifeq ($(MEM),)
MEM_SUFFIX :=
SRAM_MACRO := fakeram_256x128
SRAM_COUNT := 8
else ifeq ($(MEM)$(GRADE)$(ECO),wide)
MEM_SUFFIX := _wide
SRAM_MACRO := fakeram7_256x256
SRAM_COUNT := 4
override REV := b
# The ECO stage repairs the instruction port's inputs to 10 ps more hold,
# since flat timing, which counts the tiles' registers in the port budgets'
# mean clock arrival, gave them 6 ps less than sign-off (runs/134).
export TXE_ECO_PORT_HOLD_PS := 10
else
$(error MEM=$(MEM) GRADE=$(GRADE) ECO=$(ECO) is not a memory: leave MEM empty, or give MEM=wide without GRADE and ECO)
endif
export TXE_SRAM_MACRO := $(SRAM_MACRO)

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------
# REV picks the layout revision. Empty, the default, is revision A, so that
# releases 1.0.1 to 1.2 rebuild as released; b is revision B, release 1.0.1
# with spare-cell groups at both levels, made for the 937.5 MHz grade only.
# Its levels, configurations and build folders carry the suffix _revb, while
# modules and views keep their names.
REV ?=
ifeq ($(REV),)
REV_SUFFIX :=
else ifeq ($(REV)$(GRADE),b)
REV_SUFFIX := _revb
else
$(error REV=$(REV) GRADE=$(GRADE) is not a revision: leave REV empty, or give REV=b without GRADE)
endif
export TXE_REV := $(REV)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# ECO picks a change made on the routed top. Empty, the default, is the top
# as released. eco1 is the credit clamp of release 1.2 on revision A, whose
# top is txe_top_eco1 or txe_top_1ghz_eco1. eco2 is the same clamp made in
# metal alone on revision B's spares (release 1.3), whose top is
# txe_top_revb_eco2. Both take the RTL, model and bench patches of eco1's
# folder (ECO_DIR), as patched copies under build/. ECO_LAYOUT_DIR holds the
# layout script of each. make eco and make signoff-eco set ECO themselves.
ECO ?=
ifeq ($(ECO),)
ECO_SUFFIX :=
else ifeq ($(ECO)$(REV),eco1)
ECO_SUFFIX     := _eco1
ECO_LAYOUT_DIR := eco/eco1_credit_clamp
else ifeq ($(ECO)$(REV),eco2b)
ECO_SUFFIX     := _eco2
ECO_LAYOUT_DIR := eco/eco2_credit_clamp_metal
else
$(error ECO=$(ECO) REV=$(REV) is not an ECO: leave ECO empty, give eco1 on revision A or eco2 with REV=b)
endif
ECO_NAME := eco1_credit_clamp

# The ECO that make eco, make signoff-eco and make picture-eco take on each
# revision.
REV_ECO := $(if $(REV),eco2,eco1)
ECO_DIR  := eco/$(ECO_NAME)
ECO_SRC  := build/$(ECO_NAME)

# Build folders of the top and of its checks carry every suffix. The
# derivative's carry its own alone.
LEVEL_SUFFIX := $(if $(MEM),$(MEM_SUFFIX),$(GRADE_SUFFIX)$(REV_SUFFIX)$(ECO_SUFFIX))

# An ECO leaves the tile as released, so its model comparisons are the base's.
# Its four-state run takes the ECO's final netlist, since synthesis of the
# patched RTL is not the layout's netlist.
ifneq ($(ECO),)
MODEL_LEVELS   ?= txe_top
MODEL_PARALLEL ?= 3
OWN_GATE_STAGE ?= 9_final
endif

include tools/tools.mk

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------
# A stage depends on a stamp that holds the hash of its inputs' names and
# contents. The stamp is rewritten only when that hash changes, so a stage is
# redone when an input's content changes and never for its date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

include flow/tile.mk
include flow/top.mk
include flow/ci.mk
include flow/own_checks.mk
include flow/mutants.mk
include flow/bench.mk
include flow/eco.mk
include flow/spares.mk
include flow/wide.mk
include flow/release.mk

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
.PHONY: help
help:
	@echo "synth-tile floorplan-tile pdn-tile scan-tile place-tile   tile stages"
	@echo "cts-tile route-tile eco-tile final-tile                   tile stages after placement"
	@echo "gds-tile views-tile modes-tile                            tile GDS, hand-off views, timing by mode"
	@echo "constraints-tile check-tile equiv-tile early-tile         tile checks"
	@echo "test-check-tile picture-tile                              floorplan check on bad input, picture"
	@echo "ci-tile                                                   tile flow and checks for CI"
	@echo "place-top final-top views-top gds-top handoff             top stages and hand-off views"
	@echo "signoff own-checks path-groups drc-draws drc-stand-in     sign-off, own checks and reports"
	@echo "GRADE=1ghz with any target                                the 1.0 GHz grade (default: release 1.0.1)"
	@echo "REV=b with any target                                     revision B with spare cells (release 1.3)"
	@echo "MEM=wide with any target                                  the wide-memory derivative (release 1.4)"
