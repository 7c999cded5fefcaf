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
# ECO
# ------------------------------------------------------------------------------
# ECO picks a change made on the grade's routed top. Empty, the default, is
# the grade as released; eco1 is the credit clamp of release 1.2, whose top is
# txe_top_eco1 or txe_top_1ghz_eco1 and whose RTL, model and bench are patched
# copies under build/. make eco and make signoff-eco set it themselves.
ECO ?=
ifeq ($(ECO),)
ECO_SUFFIX :=
else ifeq ($(ECO),eco1)
ECO_SUFFIX := _eco1
else
$(error ECO=$(ECO) is not an ECO: leave it empty for the released top, or give eco1)
endif
ECO_NAME := eco1_credit_clamp
ECO_DIR  := eco/$(ECO_NAME)
ECO_SRC  := build/$(ECO_NAME)

# Build folders of the top and of its checks carry both suffixes.
LEVEL_SUFFIX := $(GRADE_SUFFIX)$(ECO_SUFFIX)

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
