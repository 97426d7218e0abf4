# ===========================================================================
# Makefile : lint, synthesis, layout and early checks
# ===========================================================================

SHELL     := /bin/bash
DESIGN    := pistachio_dru

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# LANES=8 selects the 8-lane derivative. It has its own build folder,
# layout settings and sign-off configuration, and only the base grade.
LANES       ?= 16
ifeq ($(LANES),8)
VARIANT     := 8lane
BUILD       := build/8lane
RTL_DEFINES := DRU_LANES_8
else ifeq ($(LANES),16)
VARIANT     := 16lane
BUILD       := build
RTL_DEFINES :=
else
$(error LANES is 8 or 16, not $(LANES))
endif

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

RTL_FILES   := rtl/dru_pkg.sv $(filter-out rtl/dru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Two speed grades share the block: 1250mhz (core_clk 800 ps) and the base
# grade 1180mhz (847 ps). Each grade's periods are set once, in
# constraints/grade_GRADE.sdc, and read from there. The layout flow closes
# the faster grade, and one database is signed off at both.
GRADES      := $(if $(filter 8lane,$(VARIANT)),1180mhz,1250mhz 1180mhz)
FLOW_GRADE  := $(if $(filter 8lane,$(VARIANT)),1180mhz,1250mhz)
MODES       := func shift

# $(call grade_period,GRADE,core|axi) is the grade's period in ps
grade_period = $(shell sed -n 's/^set grade_$(2)_period *\([0-9.]*\).*/\1/p' constraints/grade_$(1).sdc)
# $(call grade_sdc,GRADE,MODE) is the grade's SDC of a mode
grade_sdc    = constraints/$(2)_$(1).sdc

SDC_COMMON  := constraints/common.sdc $(foreach mode,$(MODES),constraints/$(mode).sdc)
# The constraints of one grade: its periods, its mode files and the bodies
grade_sdc_files = constraints/grade_$(1).sdc $(foreach mode,$(MODES),$(call grade_sdc,$(1),$(mode))) $(SDC_COMMON)

SDC_FILES   := $(call grade_sdc_files,$(FLOW_GRADE))
FUNC_SDC    := $(call grade_sdc,$(FLOW_GRADE),func)
SHIFT_SDC   := $(call grade_sdc,$(FLOW_GRADE),shift)
FLOW_CORE_PERIOD := $(call grade_period,$(FLOW_GRADE),core)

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
# Each grade has its own sign-off configuration and design file:
# pistachio_dru_1250mhz for 1.25 GHz and pistachio_dru for the base grade.
# The derivative's are pistachio_dru_8lane, at the base grade.
grade_name      = $(if $(filter 8lane,$(VARIANT)),$(DESIGN)_8lane,$(if $(filter 1180mhz,$(1)),$(DESIGN),$(DESIGN)_$(1)))
grade_config    = signoff/$(call grade_name,$(1)).toml
grade_design    = $(if $(filter 8lane,$(VARIANT)),design_8lane.json,$(if $(filter 1180mhz,$(1)),design.json,design_$(1).json))
FLOW_NAME      := $(call grade_name,$(FLOW_GRADE))
SIGNOFF_CONFIG := $(call grade_config,$(FLOW_GRADE))

CI_TARGETS    := lint synth

# Threads of the sign-off command's groups in CI: the function group and the
# early check
FUNCTION_CORES := 7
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
-include flow/power.mk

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

# The early check runs in each configuration of the build, one after the
# other.
early: $(EARLY_INPUT)
	@$(foreach grade,$(GRADES),signoff run $(call grade_config,$(grade)) --early $(EARLY_INPUT) \
	    -j $(FUNCTION_CORES) --out $(BUILD)/signoff/early_$(grade) || exit 1;)

# ---------------------------------------------------------------------------
# Grades
# ---------------------------------------------------------------------------

# Each grade's design file and limits must give the periods of its grade
# SDC. A copy of the 1.25 GHz design file with the base grade's period must
# fail.
.PHONY: check-grades
grade_limits = signoff/$(call grade_name,$(1)).limits.toml

# The 16-lane block is checked with its damaged 1.25 GHz copy, the
# derivative with a copy of its design file at the 1.25 GHz period.
DAMAGE_GRADE_16lane := sed 's/"period_ns": 0.8,/"period_ns": 0.847,/' design_1250mhz.json
DAMAGE_GRADE_8lane  := sed 's/"period_ns": 0.847,/"period_ns": 0.8,/' design_8lane.json
check-grades:
	@$(foreach grade,$(GRADES),python3 scripts/check_grades.py constraints/grade_$(grade).sdc \
	    $(call grade_design,$(grade)) $(call grade_limits,$(grade)) || exit 1;)
	@mkdir -p $(BUILD)/grades
	@$(DAMAGE_GRADE_$(VARIANT)) > $(BUILD)/grades/damaged.json
	@if python3 scripts/check_grades.py constraints/grade_$(FLOW_GRADE).sdc $(BUILD)/grades/damaged.json \
	    $(call grade_limits,$(FLOW_GRADE)) > $(BUILD)/grades/damaged.log 2>&1; then \
	    echo "grades: FAIL, a design file with the wrong period passed"; exit 1; \
	else echo "grades: design file with the wrong period rejected, as it must be"; fi

CI_TARGETS += check-grades

# ---------------------------------------------------------------------------
# Sign-off groups run in CI
# ---------------------------------------------------------------------------

# Each run empties its own folder, so every group gets one. Coverage joins
# the function group from RTL freeze on.
.PHONY: signoff-function stage-slack signoff
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) \
	    --out $(BUILD)/signoff/function

# Negative slack of the last routed stage passes only while signoff/pending
# lists it. The stage is timed at the flow grade's period, so the key names
# that grade's configuration.
ROUTED_LOG = $(ROUTED_TIMING_LOG)

stage-slack: $(ROUTED_LOG)
	python3 scripts/check_slack.py $(ROUTED_LOG) signoff/pending $(FLOW_NAME):slack:setup/func/SS max
	python3 scripts/check_slack.py $(ROUTED_LOG) signoff/pending $(FLOW_NAME):slack:hold/func/FF min

CI_TARGETS += signoff-function early stage-slack

# The whole sign-off of both grades on the one database, then the project's
# own checks of what it does not measure and the hand-off set. A failing
# step stops nothing: every step runs, and the target fails at the end with
# the failures listed. A release run records the figures of both
# configurations with SIGNOFF_ARGS=--record.
#
# The two configurations run side by side. Each command process took
# 6.2 GB and each mode's constraint audit, one thread for an hour or more,
# 2.3 GB, so the pair needs about 22 GB of the machine's 47 GB. Each run
# gets seven of its 15 cores, so that the two together never oversubscribe
# it. The derivative's one configuration takes 14, and its own checks add
# the drop and bump loads of the finished stage.
SIGNOFF_ARGS  ?=
SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_CORES := $(if $(filter 8lane,$(VARIANT)),14,7)
SIGNOFF_OWN_CHECKS := check-floorplan check-routed port-clocks-tree port-clocks scan-sim xprop-sim equiv \
                      check-spares check-spares-damaged $(if $(filter 8lane,$(VARIANT)),ir-report-finish)
.PHONY: signoff-runs

signoff-runs: route gds
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: $(foreach grade,$(GRADES),$(call grade_name,$(grade)) in $(SIGNOFF_DIR)/$(grade);) from $$(date +%H:%M)"
	@pids=""; \
	$(foreach grade,$(GRADES),signoff run $(call grade_config,$(grade)) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	    --out $(SIGNOFF_DIR)/$(grade) > $(SIGNOFF_DIR)/$(grade).log 2>&1 & pids="$$pids $$!";) \
	status=0; summary=""; set -- $$pids; \
	for grade in $(GRADES); do \
	    wait $$1; code=$$?; shift; [ $$code -eq 0 ] || status=1; summary="$$summary $$grade exit $$code,"; \
	done; \
	for grade in $(GRADES); do cat $(SIGNOFF_DIR)/$$grade.log; done; \
	echo "signoff:$$summary at $$(date +%H:%M)"; \
	exit $$status

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-runs || failed="$$failed signoff-runs"; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory handoff \
	    $(foreach grade,$(GRADES),IR_RUN_DIR_$(grade)=$(SIGNOFF_DIR)/$(grade)) || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every run and check passed"

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

# The 16-lane block and the derivative side by side, each in its own build
# folder and log. Layout, equivalence and simulation take 4 threads and the
# function group 7, and each build runs one job at a time, so the two never
# ask for more than 14 of the 15 cores.
CI_LANES := 16 8

ci:
	@mkdir -p build
	@echo "ci: $(foreach lanes,$(CI_LANES),$(lanes) lanes in build/ci_$(lanes).log;) from $$(date +%H:%M:%S)"
	@pids=""; \
	for lanes in $(CI_LANES); do \
	    ( start=$$(date +%s); $(MAKE) --no-print-directory LANES=$$lanes ci-build > build/ci_$$lanes.log 2>&1; \
	      status=$$?; echo "ci: $$lanes lanes exit $$status in $$(( $$(date +%s) - start )) s" >> build/ci_$$lanes.log; \
	      exit $$status ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for lanes in $(CI_LANES); do echo "=== ci, $$lanes lanes"; cat build/ci_$$lanes.log; done; \
	echo "ci: exit $$status at $$(date +%H:%M:%S)"; \
	exit $$status

.PHONY: ci-build
ci-build: $(CI_TARGETS)

clean:
	rm -rf $(CLEAN_DIRS)

.DELETE_ON_ERROR:
