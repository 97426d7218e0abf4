# ===========================================================================
# Makefile : lint, synthesis, layout and early checks
# ===========================================================================

SHELL     := /bin/bash
BUILD     := build
DESIGN    := pistachio_dru

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# LANES=8 selects the 8-lane build
LANES       ?= 16
RTL_DEFINES := $(if $(filter 8,$(LANES)),DRU_LANES_8)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

RTL_FILES   := rtl/dru_pkg.sv $(filter-out rtl/dru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC    := constraints/func.sdc
SHIFT_SDC   := constraints/shift.sdc

KIT_CELL_MODEL := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODEL    := models/fakeregfile_64x64.sv
KIT_MACRO_LIB  := $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

LINT_DIR      := $(BUILD)/lint
VIEW_DIR      := $(BUILD)/views
SYNTH_DIR     := $(BUILD)/synth
MACRO_LIB     := $(VIEW_DIR)/fakeregfile_64x64.lib
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

CI_TARGETS    := lint synth
CLEAN_DIRS    := $(LINT_DIR) $(VIEW_DIR) $(SYNTH_DIR)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# $(call content_stamp,FILES,WORDS) rewrites the stamp only when the files'
# contents or the words change, so a fresh clone or a touch redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: all lint synth floorplan place early ci clean FORCE
all: synth

include tools/tools.mk
-include tb/bench.mk
-include flow/layout.mk
-include tests/tests.mk
-include flow/checks.mk
-include flow/views.mk

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

# The kit's cell models carry a timescale and specify blocks that the RTL
# lacks, so a default timescale is set and their specify warning is off.
LINT_CMD = verilator --lint-only --timescale 1ps/1ps -Wno-SPECIFYIGN --top-module $(DESIGN)
LINT_SOURCES = $(RTL_FILES) $(MACRO_MODEL) -v $(KIT_CELL_MODEL)

lint: $(LINT_DIR)/lanes16.log $(LINT_DIR)/lanes8.log

$(LINT_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(MACRO_MODEL),$(LINT_CMD) $(KIT_CELL_MODEL))

$(LINT_DIR)/lanes16.log: $(LINT_DIR)/inputs.sha256
	$(LINT_CMD) $(LINT_SOURCES) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

$(LINT_DIR)/lanes8.log: $(LINT_DIR)/inputs.sha256
	$(LINT_CMD) -DDRU_LANES_8 $(LINT_SOURCES) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

# ---------------------------------------------------------------------------
# Macro view
# ---------------------------------------------------------------------------

$(VIEW_DIR)/inputs.sha256: FORCE
	$(call content_stamp,scripts/macro_lib.tcl $(KIT_MACRO_LIB),$(KIT_MACRO_LIB))

$(MACRO_LIB): $(VIEW_DIR)/inputs.sha256
	tclsh scripts/macro_lib.tcl $(KIT_MACRO_LIB) $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# flow/layout.mk gives the floorplan and place rules and sets PLACED_DEF.
# Without a placed design the early check reads the synthesized netlist.
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

# ---------------------------------------------------------------------------
# Sign-off groups run in CI
# ---------------------------------------------------------------------------

# Each run empties its own folder, so every group gets one. Coverage joins
# the function group from RTL freeze on.
.PHONY: signoff-function stage-slack signoff
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Negative slack of the last routed stage passes only while signoff/pending
# lists it.
ROUTED_LOG = $(ROUTED_DEF:.def=.log)

stage-slack: $(ROUTED_DEF)
	python3 scripts/check_slack.py $(ROUTED_LOG) signoff/pending $(DESIGN):slack:setup/func/SS max
	python3 scripts/check_slack.py $(ROUTED_LOG) signoff/pending $(DESIGN):slack:hold/func/FF min

CI_TARGETS += signoff-function early stage-slack

# The whole sign-off, then the project's own checks of what it does not
# measure and the hand-off set. A failing step stops nothing: every step
# runs, and the target fails at the end with the failures listed. A release
# run records the figures with SIGNOFF_ARGS=--record.
#
# Each command process took 6.2 GB and each mode's constraint audit, one
# thread for an hour or more, 2.3 GB. Each run gets seven of the machine's
# 15 cores, so that two runs side by side never oversubscribe it.
SIGNOFF_ARGS  ?=
SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_CORES := 7
SIGNOFF_OWN_CHECKS := check-floorplan check-routed port-clocks scan-sim xprop-sim equiv
.PHONY: signoff-runs

signoff-runs: route gds
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: $(SIGNOFF_DIR)/full, from $$(date +%H:%M)"
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/full > $(SIGNOFF_DIR)/full.log 2>&1; \
	status=$$?; \
	cat $(SIGNOFF_DIR)/full.log; \
	echo "signoff: exit $$status, at $$(date +%H:%M)"; \
	[ $$status -eq 0 ]

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-runs || failed="$$failed signoff-runs"; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory handoff IR_RUN_DIR=$(SIGNOFF_DIR)/full || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every run and check passed"

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

ci: $(CI_TARGETS)

clean:
	rm -rf $(CLEAN_DIRS)

.DELETE_ON_ERROR:
