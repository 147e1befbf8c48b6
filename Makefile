# Pawpaw-FDM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := all

DESIGN_TOP := pawpaw_fdm
CONFIG := signoff/$(DESIGN_TOP).toml

# Every tool and check runs on 8 threads, so that runs repeat and others can
# share the machine.
THREADS := 8
SIGNOFF = signoff run $(CONFIG) -j $(THREADS)

# Build folder
# build is a link to a cache outside the work tree, which CI sees too.
BUILD := build
BUILD_CACHE ?= /var/cache/pawpaw_fdm/build

# Sources, as design.json lists them
read_design = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call read_design,design["files"])
MACROS := $(call read_design,macro["name"] for macro in design["macros"])
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL files)
endif

# Constraints
SDC_FUNC := constraints/$(DESIGN_TOP).func.sdc
SDC_SHIFT := constraints/$(DESIGN_TOP).shift.sdc
SDC_SHARED := constraints/$(DESIGN_TOP).common.sdc constraints/$(DESIGN_TOP).crossings.sdc constraints/scan_chains.tcl

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v

# Top-level units, in pipeline order, for the reports
UNITS := u_ingress u_decode u_reasm u_queue0 u_queue1 u_egress u_regs u_reg_bank

# Layout results; flow/layout.mk names its own
FLOORPLAN_DB ?= $(BUILD)/layout/2_6_scan_swap.odb
PLACED_DEF ?= $(BUILD)/layout/3_place.def
PLACED_NETLIST ?=
FINAL_DEF ?= $(BUILD)/layout/6_final.def

comma := ,
space := $(subst x,,x) $(subst x,,x)

# Content stamps
# $(call stamp,NAME) names a file that holds a hash of the files in STAMP_FILES_NAME
# and of the text in STAMP_TEXT_NAME. It is rewritten only when that hash changes, so
# a stage that depends on it reruns when its inputs change and not when they are
# merely touched. Inputs that are built themselves are made first.
stamp = $(BUILD)/stamps/$(1).sha

.SECONDEXPANSION:
$(BUILD)/stamps/%.sha: export STAMP_TEXT = $(STAMP_TEXT_$*)
$(BUILD)/stamps/%.sha: FORCE $$(STAMP_FILES_$$*) | $(BUILD)/stamps
	@{ printf '%s\n' "$$STAMP_TEXT"; sha256sum $(STAMP_FILES_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(BUILD):
	mkdir -p $(BUILD_CACHE)
	ln -sfn $(BUILD_CACHE) $@

$(BUILD)/stamps: | $(BUILD)
	mkdir -p $@

include tools/tools.mk
-include flow/layout.mk
include $(sort $(wildcard checks/*.mk))

.PHONY: all synth floorplan place eq early early-synth bench mutants function model signoff ci design-check views
all: synth eq signoff

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACED_DEF)

eq: $(BUILD)/eq/pass

# Sign-off runs, each with its own folder
design-check: | $(BUILD)
	$(SIGNOFF) --only lock,design --out $(BUILD)/signoff_design

bench: | $(BUILD)
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants: | $(BUILD)
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff_mutants

# Everything the sign-off judges on the RTL alone, as CI runs it from RTL freeze
function: | $(BUILD)
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_function

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

BUMPS ?= $(BUILD)/layout/bumps.toml

# The whole sign-off: the command on the final layout, then the project's own
# checks of what it does not measure, the hand-off views and their read-back.
# Every part runs even when an earlier one fails, and the target fails if any did.
OWN_CHECKS := check-scan check-xprop check-xprop-netlist check-clocks check-cells check-power
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(BUMPS)
	status=0; \
	$(SIGNOFF) -D bumps=$(BUMPS) --out $(BUILD)/signoff || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory views region-map report-hold-cells report-gate-enables || status=1; \
	$(MAKE) --no-print-directory check-views-top || status=1; \
	$(MAKE) --no-print-directory bench-read-gate bench-read-gate-case || status=1; \
	$(MAKE) --no-print-directory bench-reset-edge bench-reset-edge-case || status=1; \
	$(MAKE) --no-print-directory bench-powerup-start bench-powerup-start-case || status=1; \
	$(MAKE) --no-print-directory bench-flush-count bench-flush-count-case || status=1; \
	$(MAKE) --no-print-directory bench-seeds bench-seeds-case || status=1; \
	exit $$status

model:
	$(MAKE) -C model

ci:
	bash .ci/run
