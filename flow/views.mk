# ===========================================================================
# views.mk : hand-off views of the routed block
# ===========================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_SCRATCH := $(BUILD)/handoff_scratch
HANDOFF_SDC_DIR := $(HANDOFF_SCRATCH)/sdc
HANDOFF_CORNERS := ss tt ff

ROUTED_ODB      := $(ROUTED_DEF:.def=.odb)
ROUTED_SPEF     := $(ROUTED_DEF:.def=.spef)

HANDOFF_LEF     := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS    := $(addprefix $(HANDOFF_DIR)/,$(notdir $(SDC_FILES)))
HANDOFF_FILES   := $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

CLEAN_DIRS += $(HANDOFF_DIR) $(HANDOFF_SCRATCH)

.PHONY: views check-views

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The database and the parasitics are written by the routed stage with its DEF.
$(ROUTED_ODB) $(ROUTED_SPEF): $(ROUTED_DEF) ;

$(HANDOFF_SCRATCH)/inputs.sha256: $(ROUTED_ODB) $(ROUTED_SPEF) $(MACRO_LIB) FORCE
	$(call content_stamp,flow/setup.tcl flow/views.tcl flow/timing_view.tcl $(SDC_FILES) $(MACRO_LIB) $(ROUTED_ODB) $(ROUTED_SPEF),$(PNR_CMD) $(PNR_VERSION))

# The models are written from copies of the constraints without
# set_driving_cell, which the model would count into every input arc.
$(HANDOFF_SDC_DIR)/func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	@for file in $(SDC_FILES); do \
	    sed '/^\s*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); \
	done
	@! grep -l 'set_driving_cell' $(@D)/*.sdc

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

$(HANDOFF_LEF) $(HANDOFF_NETLIST) &: $(HANDOFF_SCRATCH)/inputs.sha256
	@echo "views: abstract and netlist"
	@mkdir -p $(HANDOFF_DIR)
	@start=$$(date +%s); \
	$(HANDOFF_ENV) $(PNR_CMD) flow/views.tcl > $(HANDOFF_SCRATCH)/views.log 2>&1 \
	    || { tail -30 $(HANDOFF_SCRATCH)/views.log; exit 1; }; \
	echo "views: abstract and netlist took $$(( $$(date +%s) - start )) s"

# Each corner runs in a session of its own. With two corners loaded, the
# fast model would get the slow clock-to-output.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SCRATCH)/inputs.sha256 $(HANDOFF_SDC_DIR)/func.sdc
	@echo "views: timing model $*"
	@mkdir -p $(HANDOFF_DIR)
	@start=$$(date +%s); \
	$(HANDOFF_ENV) SDC_FILE=$(abspath $(HANDOFF_SDC_DIR)/func.sdc) VIEW_CORNER=$* \
	    $(PNR_CMD) flow/timing_view.tcl > $(HANDOFF_SCRATCH)/timing_view_$*.log 2>&1 \
	    || { tail -30 $(HANDOFF_SCRATCH)/timing_view_$*.log; exit 1; }; \
	echo "views: timing model $* took $$(( $$(date +%s) - start )) s"

# The extraction rules hold a single process model, so every corner's SPEF
# is the routed stage's one extraction.
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_SCRATCH)/inputs.sha256
	@mkdir -p $(@D)
	cp $(ROUTED_SPEF) $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

views: $(HANDOFF_FILES)
	@echo "views: $(HANDOFF_DIR)"
	@for file in $(HANDOFF_FILES); do \
	    printf '  %-26s %10s\n' $$(basename $$file) $$(du -h --apparent-size $$file | cut -f1); \
	done

# ---------------------------------------------------------------------------
# Read-back checks
# ---------------------------------------------------------------------------

CHECK_LEF_CMD  ?= openroad -no_init -no_splash -exit
CHECK_STA_CMD  ?= sta -no_init -no_splash -exit
CHECK_PORT     := redirect_valid

# The abstract is read with the technology LEF alone, and each model in a
# session of its own. The port count is that of the routed DEF.
check-views: views
	@ports=$$(sed -n '/^PINS /{s/^PINS \([0-9]*\) ;.*/\1/p;q}' $(ROUTED_DEF)); \
	failed=0; \
	DESIGN=$(DESIGN) EXPECTED_PORTS=$$ports ABSTRACT_LEF=$(HANDOFF_LEF) \
	    $(CHECK_LEF_CMD) scripts/check_abstract.tcl > $(HANDOFF_SCRATCH)/check_abstract.log 2>&1 || failed=1; \
	grep '^Abstract:' $(HANDOFF_SCRATCH)/check_abstract.log || tail -20 $(HANDOFF_SCRATCH)/check_abstract.log; \
	for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_SCRATCH)/check_timing_view_$$corner.log; \
	    DESIGN=$(DESIGN) VIEW_CORNER=$$corner EXPECTED_PORTS=$$ports CHECK_PORT=$(CHECK_PORT) \
	        TIMING_VIEW=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib CHECK_DIR=$(HANDOFF_SCRATCH) \
	        $(CHECK_STA_CMD) scripts/check_timing_view.tcl > $$log 2>&1 || failed=1; \
	    grep '^Timing view' $$log || tail -20 $$log; \
	done; \
	slow=$$(sed -n 's/.* late \([0-9.]*\) ps.*/\1/p' $(HANDOFF_SCRATCH)/check_timing_view_ss.log); \
	fast=$$(sed -n 's/.* late \([0-9.]*\) ps.*/\1/p' $(HANDOFF_SCRATCH)/check_timing_view_ff.log); \
	if awk -v slow="$$slow" -v fast="$$fast" 'BEGIN { exit !(fast > 0 && fast < slow) }'; then \
	    echo "views: $(CHECK_PORT) clock-to-output $$fast ps at FF against $$slow ps at SS"; \
	else \
	    echo "views: FAIL, $(CHECK_PORT) clock-to-output at FF ($$fast ps) is not below SS ($$slow ps)"; failed=1; \
	fi; \
	exit $$failed
