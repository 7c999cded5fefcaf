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
