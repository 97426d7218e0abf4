# ===========================================================================
# views.mk : hand-off set of the routed block
# ===========================================================================

# The set is taken from the finished database of the layout flow. The
# layout, abstract, netlist, parasitics and grid are one for both grades;
# each grade gets its own SDC per mode, Liberty per corner and IR result,
# named DESIGN_GRADE_*.
HANDOFF_DIR        := $(BUILD)/handoff
HANDOFF_LAYOUT_DEF := $(ROUTED_DEF)
HANDOFF_LAYOUT_GDS := $(FINAL_GDS)
HANDOFF_SCRATCH     := $(HANDOFF_DIR)_scratch
HANDOFF_LAYOUT_ODB  := $(HANDOFF_LAYOUT_DEF:.def=.odb)
HANDOFF_LAYOUT_SPEF := $(ROUTED_SPEF)
HANDOFF_CORNERS     := ss tt ff
HANDOFF_MODES       := $(MODES)

HANDOFF_ODB      := $(HANDOFF_DIR)/$(DESIGN).odb
HANDOFF_DEF      := $(HANDOFF_DIR)/$(DESIGN).def
HANDOFF_GDS      := $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_LEF      := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_NETLIST  := $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_SPEF     := $(HANDOFF_DIR)/$(DESIGN).spef
HANDOFF_BUMPS    := $(HANDOFF_DIR)/$(DESIGN)_bumps.csv
HANDOFF_GRID_FLOORPLAN := $(HANDOFF_DIR)/grid/$(DESIGN)_floorplan.odb
HANDOFF_GRID     := $(HANDOFF_DIR)/grid/power_grid.tcl $(HANDOFF_GRID_FLOORPLAN) $(HANDOFF_DIR)/grid/bump_map.py
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.csv

# Files of one grade
handoff_libs   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(corner).lib)
handoff_sdcs   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(mode).sdc)
handoff_ir     = $(HANDOFF_DIR)/$(DESIGN)_$(1)_ir.csv
handoff_ir_map = $(HANDOFF_DIR)/ir_drop_125_$(1).png
handoff_bump_currents = $(HANDOFF_DIR)/$(DESIGN)_$(1)_bump_currents.csv

HANDOFF_LIBS     := $(foreach grade,$(GRADES),$(call handoff_libs,$(grade)))
HANDOFF_SDCS     := $(foreach grade,$(GRADES),$(call handoff_sdcs,$(grade)))
HANDOFF_IRS      := $(foreach grade,$(GRADES),$(call handoff_ir,$(grade)) $(call handoff_ir_map,$(grade)))
# The derivative's bumps are new to the chip, so its set adds their currents
ifeq ($(VARIANT),8lane)
HANDOFF_IRS      += $(foreach grade,$(GRADES),$(call handoff_bump_currents,$(grade)))
endif
HANDOFF_FILES    := $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) \
                    $(HANDOFF_LIBS) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_BUMPS) $(HANDOFF_GRID) \
                    $(HANDOFF_IRS)

HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
              ROUTED_ODB=$(abspath $(HANDOFF_LAYOUT_ODB)) ROUTED_SPEF=$(abspath $(HANDOFF_LAYOUT_SPEF))

CLEAN_DIRS += $(HANDOFF_DIR) $(HANDOFF_SCRATCH)

# Read-back checks of each build
HANDOFF_CHECKS_16lane := check-dropin check-abstract check-netlist check-gds check-timing-views check-sdc \
                         check-sdc-damaged check-bumps check-grid check-grid-damaged check-views-damaged-release \
                         check-crossings
HANDOFF_CHECKS_8lane  := check-dropin check-abstract check-netlist check-gds check-timing-views check-sdc \
                         check-sdc-damaged check-bumps check-grid check-grid-damaged check-views-damaged \
                         check-views-damaged-release check-crossings
HANDOFF_CHECKS        := $(HANDOFF_CHECKS_$(VARIANT))

CI_TARGETS += check-dropin check-abstract check-netlist check-sdc check-sdc-damaged check-bumps check-grid \
              check-grid-damaged check-views-damaged check-crossings

.PHONY: handoff views check-views check-dropin dropin-digest check-abstract check-netlist check-timing-views
.PHONY: check-sdc check-sdc-damaged check-bumps check-grid check-grid-damaged check-gds check-views-damaged
.PHONY: check-views-damaged-release check-crossings

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The database and the parasitics are the routed stage's (flow/layout.mk).

$(HANDOFF_SCRATCH)/inputs.sha256: $(HANDOFF_LAYOUT_ODB) $(HANDOFF_LAYOUT_SPEF) $(MACRO_LIB) FORCE
	$(call content_stamp,flow/setup.tcl $(BUILD_SETTINGS) flow/views.tcl flow/timing_view.tcl flow/sdc_view.tcl $(MACRO_LIB) $(HANDOFF_LAYOUT_ODB) $(HANDOFF_LAYOUT_SPEF),$(PNR_CMD) $(PNR_VERSION))

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

$(HANDOFF_ODB): $(HANDOFF_LAYOUT_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DEF): $(HANDOFF_LAYOUT_DEF)
	@mkdir -p $(@D)
	cp $< $@

# The register-file macros have no layout and stay empty cells in the GDS.
$(HANDOFF_GDS): $(HANDOFF_LAYOUT_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF) $(HANDOFF_NETLIST) &: $(HANDOFF_SCRATCH)/inputs.sha256
	@echo "views: abstract and netlist"
	@mkdir -p $(HANDOFF_DIR)
	@start=$$(date +%s); \
	$(HANDOFF_ENV) $(PNR_CMD) flow/views.tcl > $(HANDOFF_SCRATCH)/views.log 2>&1 \
	    || { tail -30 $(HANDOFF_SCRATCH)/views.log; exit 1; }; \
	echo "views: abstract and netlist took $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Timing, for each grade
# ---------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF_SPEF): $(HANDOFF_LAYOUT_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# $(call handoff_grade,GRADE) gives the grade's rules:
# - the models are written from copies of the grade's constraints without
#   set_driving_cell, which the model would count into every input arc;
# - each corner's model runs in a session of its own, since with two
#   corners loaded the fast model would get the slow clock-to-output;
# - each mode's SDC is resolved on the routed block.
define handoff_grade
$(HANDOFF_SCRATCH)/sdc_$(1)/func_$(1).sdc: $(call grade_sdc_files,$(1))
	@mkdir -p $$(@D)
	@for file in $(call grade_sdc_files,$(1)); do \
	    sed '/^\s*set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); \
	done
	@! grep -l 'set_driving_cell' $$(@D)/*.sdc

$(HANDOFF_DIR)/$(DESIGN)_$(1)_%.lib: $(HANDOFF_SCRATCH)/inputs.sha256 $(HANDOFF_SCRATCH)/sdc_$(1)/func_$(1).sdc
	@echo "views: timing model $(1) $$*"
	@mkdir -p $(HANDOFF_DIR)
	@start=$$$$(date +%s); \
	$$(HANDOFF_ENV) SDC_FILE=$$(abspath $(HANDOFF_SCRATCH)/sdc_$(1)/func_$(1).sdc) VIEW_CORNER=$$* \
	    VIEW_LIBRARY=$(DESIGN)_$(1)_$$* VIEW_FILE=$$(abspath $$@) \
	    $$(PNR_CMD) flow/timing_view.tcl > $(HANDOFF_SCRATCH)/timing_view_$(1)_$$*.log 2>&1 \
	    || { tail -30 $(HANDOFF_SCRATCH)/timing_view_$(1)_$$*.log; exit 1; }; \
	echo "views: timing model $(1) $$* took $$$$(( $$$$(date +%s) - start )) s"

$(HANDOFF_DIR)/$(DESIGN)_$(1)_%.sdc: $(HANDOFF_SCRATCH)/inputs.sha256 $(call grade_sdc_files,$(1))
	@echo "views: constraints $(1) $$*"
	@mkdir -p $(HANDOFF_DIR)
	@start=$$$$(date +%s); \
	$$(HANDOFF_ENV) SDC_FILE=$$(abspath constraints/$$*_$(1).sdc) VIEW_MODE=$$* SDC_VIEW=$$(abspath $$@) \
	    $$(PNR_CMD) flow/sdc_view.tcl > $(HANDOFF_SCRATCH)/sdc_view_$(1)_$$*.log 2>&1 \
	    || { tail -30 $(HANDOFF_SCRATCH)/sdc_view_$(1)_$$*.log; exit 1; }; \
	echo "views: constraints $(1) $$* took $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_grade,$(grade))))

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The map is taken from the routed DEF, so it shows the straps of the
# layout that is handed off.
$(HANDOFF_BUMPS): $(HANDOFF_LAYOUT_DEF) scripts/bump_map.py
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	python3 scripts/bump_map.py $(HANDOFF_LAYOUT_DEF) --map $@ --sources $(HANDOFF_SCRATCH)/bumps.toml

# The grid script is the flow's grid stage written out with the build's M8
# and M9 straps, and runs alone on the floorplan database of the set, which
# is that of the taps stage (check-grid).
$(HANDOFF_DIR)/grid/power_grid.tcl: flow/power_grid.tcl $(BUILD_SETTINGS) scripts/grid_script.py
	@mkdir -p $(@D)
	python3 scripts/grid_script.py flow/power_grid.tcl $(BUILD_SETTINGS) --design $(DESIGN) > $@.tmp
	@mv $@.tmp $@

$(HANDOFF_GRID_FLOORPLAN): $(LAYOUT_DIR)/4_taps.def
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/4_taps.odb $@

$(HANDOFF_DIR)/grid/%: scripts/%
	@mkdir -p $(@D)
	cp $< $@

# The IR view of a grade reads the voltage files of a sign-off output
# folder of that grade's configuration. By default that is a run of the ir
# check alone, 9 to 13 minutes long, and make signoff passes each grade's
# whole run as IR_RUN_DIR_GRADE instead.
IR_FACTOR  := 1.25

# The grid is linear with fixed load currents, so the drop at 1.25 times
# the peak power is the sign-off's drop times 1.25.
define handoff_ir_rules
IR_OWN_DIR_$(1) := $(BUILD)/signoff/ir_$(1)
IR_RUN_DIR_$(1) ?= $$(IR_OWN_DIR_$(1))

ifeq ($$(IR_RUN_DIR_$(1)),$$(IR_OWN_DIR_$(1)))
$$(IR_OWN_DIR_$(1))/report.json: $(HANDOFF_LAYOUT_DEF) $(MACRO_LIB)
	signoff run $(call grade_config,$(1)) --only ir -j $(FUNCTION_CORES) --out $$(IR_OWN_DIR_$(1))
endif

$(call handoff_ir,$(1)) $(call handoff_ir_map,$(1)) &: $$(IR_RUN_DIR_$(1))/report.json $(HANDOFF_BUMPS) scripts/ir_view.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/ir_view.py $$(IR_RUN_DIR_$(1)) --def $(HANDOFF_LAYOUT_DEF) --bumps $(HANDOFF_BUMPS) \
	    --factor $(IR_FACTOR) --table $(call handoff_ir,$(1)) --picture $(call handoff_ir_map,$(1))

$(call handoff_bump_currents,$(1)): $$(IR_RUN_DIR_$(1))/report.json $(HANDOFF_BUMPS) $(BUMP_SOURCES) scripts/bump_currents.py
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_SCRATCH)
	python3 scripts/bump_currents.py $$(IR_RUN_DIR_$(1)) --bumps $(HANDOFF_BUMPS) --sources $(BUMP_SOURCES) \
	    --factor $(IR_FACTOR) --table $$@
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_ir_rules,$(grade))))

# ---------------------------------------------------------------------------
# Set and manifest
# ---------------------------------------------------------------------------

views: $(HANDOFF_FILES)

# The manifest is written only once every read-back has passed.
handoff: $(HANDOFF_MANIFEST)
	@echo "handoff: $(HANDOFF_DIR)"
	@column -t -s, $(HANDOFF_MANIFEST) | cut -c1-100

$(HANDOFF_MANIFEST): $(HANDOFF_FILES) check-views
	@{ echo "file,bytes,sha256"; \
	  for file in $(HANDOFF_FILES); do \
	    printf '%s,%s,%s\n' $${file#$(HANDOFF_DIR)/} $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $@.tmp
	@mv $@.tmp $@

# ---------------------------------------------------------------------------
# Read-back checks
# ---------------------------------------------------------------------------

CHECK_LEF_CMD ?= openroad -no_init -no_splash -exit
CHECK_STA_CMD ?= sta -no_init -no_splash -threads $(THREADS) -exit
CHECK_ENV      = DESIGN=$(DESIGN) MACRO_LIB=$(abspath $(MACRO_LIB)) \
                 HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF))
ROUTED_PORTS   = $$(sed -n '/^PINS /{s/^PINS \([0-9]*\) ;.*/\1/p;q}' $(HANDOFF_LAYOUT_DEF))

check-views: $(HANDOFF_CHECKS)

# The abstract's SIZE and PIN sections and the bump map must equal those of
# the build's reference release, so that the chip's floorplan takes the
# block as a drop-in. The 16-lane digest, runs/abstract_1.1.digest, was
# written by the same script from the abstract and bump map that the
# release run of c36cb1c built, and is kept as it was. The derivative's is
# written by make LANES=8 dropin-digest from its own set, and release 3.0's
# from the set of the finished DEF 4ab0cae7. A copy of the abstract with
# redirect_valid moved north by 0.144 um must fail.
DROPIN_DIGEST_16lane := runs/abstract_1.1.digest
DROPIN_DIGEST_8lane  := runs/abstract_3.0_8lane.digest
DROPIN_DIGEST        := $(DROPIN_DIGEST_$(VARIANT))

ifeq ($(VARIANT),8lane)
dropin-digest: $(HANDOFF_LEF) $(HANDOFF_BUMPS) $(HANDOFF_DEF) scripts/compare_abstract.py
	python3 scripts/compare_abstract.py digest $(HANDOFF_LEF) $(HANDOFF_BUMPS) \
	    "by make LANES=8 dropin-digest, the set of the finished DEF of sha256 $$(sha256sum $(HANDOFF_DEF) | cut -c1-64)" \
	    > $(DROPIN_DIGEST).tmp
	@mv $(DROPIN_DIGEST).tmp $(DROPIN_DIGEST)
	@grep -c '^pin ' $(DROPIN_DIGEST) | sed 's|^|dropin digest: $(DROPIN_DIGEST) with |; s|$$| pins|'
else
dropin-digest:
	@echo "dropin digest: the 16-lane reference is release 1.1's and is not written again"; exit 1
endif

check-dropin: $(HANDOFF_LEF) $(HANDOFF_BUMPS) scripts/compare_abstract.py $(DROPIN_DIGEST)
	@python3 scripts/compare_abstract.py compare $(HANDOFF_LEF) $(HANDOFF_BUMPS) $(DROPIN_DIGEST)
	@mkdir -p $(DAMAGED_DIR)
	@awk '/^  PIN redirect_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = $$3 + 0.144; $$5 = $$5 + 0.144; pin = 0 } { print }' \
	    $(HANDOFF_LEF) > $(DAMAGED_DIR)/dropin.lef
	@if python3 scripts/compare_abstract.py compare $(DAMAGED_DIR)/dropin.lef $(HANDOFF_BUMPS) $(DROPIN_DIGEST) \
	    > $(DAMAGED_DIR)/dropin.log 2>&1; then \
	    echo "abstract damaged: FAIL, an abstract with redirect_valid moved passed"; exit 1; \
	else echo "abstract damaged: abstract with redirect_valid moved rejected, as it must be"; \
	    grep -m 1 "changed" $(DAMAGED_DIR)/dropin.log; fi

# The abstract is read with the technology LEF alone.
check-abstract: $(HANDOFF_LEF)
	@DESIGN=$(DESIGN) EXPECTED_PORTS=$(ROUTED_PORTS) ABSTRACT_LEF=$(HANDOFF_LEF) \
	    $(CHECK_LEF_CMD) scripts/check_abstract.tcl > $(HANDOFF_SCRATCH)/check_abstract.log 2>&1; \
	status=$$?; \
	grep '^Abstract:' $(HANDOFF_SCRATCH)/check_abstract.log || tail -20 $(HANDOFF_SCRATCH)/check_abstract.log; \
	exit $$status

# The macros have no layout, so they must come out as empty cells. Every
# component must sit at its DEF location and orientation, for which the
# cell sizes are read from the LEFs that the GDS merge reads.
CELL_LEFS := $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
             $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM)/lef/$(macro).lef)

define check_gds
masters=$$(echo $(LAYOUT_MACROS) | tr ' ' '|'); \
python3 scripts/check_gds.py $(1) --top $(DESIGN) --lef $(HANDOFF_LEF) --macros $(LAYOUT_MACROS) \
    --count $$(grep -cE "^\s*- \S+ ($$masters) " $(HANDOFF_LAYOUT_DEF)) --def $(HANDOFF_DEF) --cell-lef $(CELL_LEFS)
endef

check-gds: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_DEF)
	@$(call check_gds,$(HANDOFF_GDS))

check-netlist: $(HANDOFF_NETLIST)
	@if grep -qE '^\s*(TAPCELL|FILLER|DECAP)' $<; then \
	    echo "netlist: FAIL, $< holds tap, filler or decap cells"; exit 1; \
	fi
	@echo "netlist: $$(grep -cE '^\s+[A-Za-z][A-Za-z0-9_]* +\S+ +\(' $<) instances, no taps, fillers or decaps  PASS"

# Each model is compared with the flat hand-off netlist at its corner, timed
# with the grade's hand-off SDC less its driving cells, as the model was
# written, and at the grade's periods.
$(HANDOFF_SCRATCH)/func_flat_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_%_func.sdc
	sed '/^set_driving_cell/d' $< > $@

define timing_view_checks
$(HANDOFF_SCRATCH)/flat_$(1)_%.txt: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SCRATCH)/func_flat_$(1).sdc \
                                    scripts/flat_port_timing.tcl scripts/port_timing.tcl
	@$$(CHECK_ENV) VIEW_CORNER=$$* SDC_FILE=$(HANDOFF_SCRATCH)/func_flat_$(1).sdc FIGURES_FILE=$$@.tmp \
	    $$(CHECK_STA_CMD) scripts/flat_port_timing.tcl > $(HANDOFF_SCRATCH)/flat_$(1)_$$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_SCRATCH)/flat_$(1)_$$*.log; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach grade,$(GRADES),$(eval $(call timing_view_checks,$(grade))))

# $(call view_env,GRADE,CORNER,MODEL,DIR) sets up check_timing_view.tcl
view_env = DESIGN=$(DESIGN) VIEW_CORNER=$(2) VIEW_LIBRARY=$(DESIGN)_$(1)_$(2) EXPECTED_PORTS=$(ROUTED_PORTS) \
    VIEW_CORE_PERIOD=$(call grade_period,$(1),core) VIEW_AXI_PERIOD=$(call grade_period,$(1),axi) \
    TIMING_VIEW=$(3) CHECK_DIR=$(4) FLAT_FIGURES=$(HANDOFF_SCRATCH)/flat_$(1)_$(2).txt

check-timing-views: $(HANDOFF_LIBS) \
                    $(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SCRATCH)/flat_$(grade)_$(corner).txt))
	@failed=0; \
	$(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS), \
	    log=$(HANDOFF_SCRATCH)/check_timing_view_$(grade)_$(corner).log; \
	    $(call view_env,$(grade),$(corner),$(HANDOFF_DIR)/$(DESIGN)_$(grade)_$(corner).lib,$(HANDOFF_SCRATCH)) \
	        $(CHECK_STA_CMD) scripts/check_timing_view.tcl > $$log 2>&1 || failed=1; \
	    grep '^Timing view' $$log | sed 's/^/$(grade): /' || tail -20 $$log;) \
	    slow=$$(sed -n 's/.* clock-to-output \([0-9.]*\) ps$$/\1/p' $(HANDOFF_SCRATCH)/check_timing_view_$(grade)_ss.log); \
	    fast=$$(sed -n 's/.* clock-to-output \([0-9.]*\) ps$$/\1/p' $(HANDOFF_SCRATCH)/check_timing_view_$(grade)_ff.log); \
	    if awk -v slow="$$slow" -v fast="$$fast" 'BEGIN { exit !(fast > 0 && fast < slow) }'; then \
	        echo "views: $(grade) redirect_valid clock-to-output $$fast ps at FF against $$slow ps at SS"; \
	    else \
	        echo "views: FAIL, $(grade) redirect_valid clock-to-output at FF ($$fast ps) is not below SS ($$slow ps)"; failed=1; \
	    fi;) \
	exit $$failed

# Each SDC is read in a fresh session on the hand-off netlist and SPEF, and
# its clocks must have the grade's periods (shift: 10 ns).
# $(call sdc_periods,GRADE,MODE) lists the clocks and periods expected
sdc_periods = $(if $(filter shift,$(2)),core_clk 10000 axi_clk 10000,core_clk $(call grade_period,$(1),core) axi_clk $(call grade_period,$(1),axi))

check-sdc: $(HANDOFF_SDCS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)
	@failed=0; \
	$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES), \
	    log=$(HANDOFF_SCRATCH)/check_sdc_$(grade)_$(mode).log; \
	    $(CHECK_ENV) VIEW_MODE=$(mode) SDC_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(grade)_$(mode).sdc \
	        CLOCK_PERIODS="$(call sdc_periods,$(grade),$(mode))" \
	        $(CHECK_STA_CMD) scripts/check_sdc.tcl > $$log 2>&1 || failed=1; \
	    grep '^SDC' $$log | sed 's/^/$(grade): /' || tail -20 $$log;)) \
	exit $$failed

# Two damaged inputs, each of which must fail: a copy of the flow grade's
# functional SDC with one port misspelt, and a functional SDC with another
# grade's core_clk period. The 16-lane block reads its base grade's SDC as
# if it were the 1.25 GHz grade's. The derivative has one grade, so its
# copy gets the 1.25 GHz period (800 ps).
DAMAGED_SDC_GRADE  := $(filter-out $(FLOW_GRADE),$(GRADES))
DAMAGED_PERIOD_SDC := $(if $(DAMAGED_SDC_GRADE),$(HANDOFF_DIR)/$(DESIGN)_$(DAMAGED_SDC_GRADE)_func.sdc,$(HANDOFF_SCRATCH)/damaged_period.sdc)

$(HANDOFF_SCRATCH)/damaged_period.sdc: $(HANDOFF_DIR)/$(DESIGN)_$(FLOW_GRADE)_func.sdc
	@mkdir -p $(@D)
	sed 's/^\(create_clock -name core_clk -period \)[0-9.]*/\1$(call grade_period,1250mhz,core)/' $< > $@
	@grep -q '^create_clock -name core_clk -period $(call grade_period,1250mhz,core) ' $@

check-sdc-damaged: $(HANDOFF_DIR)/$(DESIGN)_$(FLOW_GRADE)_func.sdc $(DAMAGED_PERIOD_SDC) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)
	@sed 's/get_ports {redirect_valid}/get_ports {redirect_vaild}/' $< > $(HANDOFF_SCRATCH)/damaged.sdc
	@failed=0; \
	log=$(HANDOFF_SCRATCH)/check_sdc_damaged.log; \
	$(CHECK_ENV) VIEW_MODE=func SDC_FILE=$(HANDOFF_SCRATCH)/damaged.sdc \
	    CLOCK_PERIODS="$(call sdc_periods,$(FLOW_GRADE),func)" \
	    $(CHECK_STA_CMD) scripts/check_sdc.tcl > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "redirect_vaild' not found" $$log; then \
	    echo "SDC damaged: misspelt port rejected, as it must be"; \
	    grep -m 2 "FAIL" $$log; \
	else \
	    echo "SDC damaged: FAIL, the misspelt port was not caught (exit $$status)"; failed=1; \
	fi; \
	log=$(HANDOFF_SCRATCH)/check_sdc_damaged_period.log; \
	$(CHECK_ENV) VIEW_MODE=func SDC_FILE=$(DAMAGED_PERIOD_SDC) \
	    CLOCK_PERIODS="$(call sdc_periods,$(FLOW_GRADE),func)" \
	    $(CHECK_STA_CMD) scripts/check_sdc.tcl > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "core_clk has a period of" $$log; then \
	    echo "SDC damaged: SDC with the wrong grade's period rejected, as it must be"; \
	    grep -m 1 "core_clk has a period" $$log; \
	else \
	    echo "SDC damaged: FAIL, an SDC with the wrong period was not caught (exit $$status)"; failed=1; \
	fi; \
	exit $$failed

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# The worst paths between core_clk and axi_clk on the hand-off netlist and
# SPEF, with each grade's functional SDC, at every corner. Setup at every
# corner and hold at FF must keep the margin, and every figure must meet the
# clock window that the integration notes publish for the build and grade
# (section 4.1, and section 10.5 for the derivative): how far a rising
# axi_clk edge may lead and lag the coincident core_clk edge at the pins.
# Two damaged runs at the flow grade must fail: axi_clk arriving 60 ps late
# at its source (setup at SS), and a lead 40 ps wider than published (hold
# at FF).
CROSSING_CORNERS := ss tt ff
CROSSING_MARGIN  := 15
CROSSING_DELAY   := 60
CROSSING_WIDEN   := 40
CROSSING_DIR     := $(HANDOFF_SCRATCH)/crossings

# Published window, lead and lag in ps, by build and grade
CROSSING_WINDOW_16lane_1250mhz := 49 25
CROSSING_WINDOW_16lane_1180mhz := 49 72
CROSSING_WINDOW_8lane_1180mhz  := 44 50
crossing_lead = $(word 1,$(CROSSING_WINDOW_$(VARIANT)_$(1)))
crossing_lag  = $(word 2,$(CROSSING_WINDOW_$(VARIANT)_$(1)))
crossing_env  = $(CHECK_ENV) VIEW_CORNER=$(2) SDC_FILE=$(3) CROSSING_MARGIN=$(CROSSING_MARGIN) \
                CROSSING_LEAD=$(4) CROSSING_LAG=$(call crossing_lag,$(1))

# Each STA session is a target of its own, so that a sub-make runs
# CROSSING_JOBS of them side by side (about 1.7 GB and two and a half cores
# each at 16 lanes); each writes its log and its exit status, which
# check-crossings then reads. The figures do not depend on the order.
CROSSING_JOBS    := 4
crossing_grade_runs = $(foreach grade,$(GRADES),$(foreach corner,$(CROSSING_CORNERS),$(grade)_$(corner)))
crossing_sessions   = $(addprefix crossing-session-,$(crossing_grade_runs) damaged damaged_window)

.PHONY: crossing-sessions $(crossing_sessions)
crossing-sessions: $(crossing_sessions)

# $(call crossing_run,NAME,ENV) runs one session into NAME.log and NAME.status
crossing_run = $(2) $(CHECK_STA_CMD) scripts/clock_crossings.tcl > $(CROSSING_DIR)/$(1).log 2>&1; \
	echo $$? > $(CROSSING_DIR)/$(1).status

define crossing_grade_session
crossing-session-$(1)_$(2):
	@$$(call crossing_run,$(1)_$(2),$$(call crossing_env,$(1),$(2),$$(call grade_sdc,$(1),func),$$(call crossing_lead,$(1))))
endef
$(foreach grade,$(GRADES),$(foreach corner,$(CROSSING_CORNERS),$(eval $(call crossing_grade_session,$(grade),$(corner)))))

crossing-session-damaged:
	@$(call crossing_run,damaged,$(call crossing_env,$(FLOW_GRADE),ss,$(CROSSING_DIR)/damaged.sdc,$(call crossing_lead,$(FLOW_GRADE))))

crossing-session-damaged_window:
	@$(call crossing_run,damaged_window,$(call crossing_env,$(FLOW_GRADE),ff,$(FUNC_SDC),$(crossing_wide_lead)))

crossing_wide_lead = $(shell echo $$(( $(call crossing_lead,$(FLOW_GRADE)) + $(CROSSING_WIDEN) )))

check-crossings: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(foreach grade,$(GRADES),$(call grade_sdc,$(grade),func)) \
                 scripts/clock_crossings.tcl
	@mkdir -p $(CROSSING_DIR)
	@rm -f $(CROSSING_DIR)/*.log $(CROSSING_DIR)/*.status
	@printf 'source %s\nset_clock_latency -source %s [get_clocks axi_clk]\n' $(abspath $(FUNC_SDC)) $(CROSSING_DELAY) \
	    > $(CROSSING_DIR)/damaged.sdc
	@$(MAKE) --no-print-directory -j $(CROSSING_JOBS) crossing-sessions
	@failed=0; \
	$(foreach grade,$(GRADES), \
	for corner in $(CROSSING_CORNERS); do \
	    log=$(CROSSING_DIR)/$(grade)_$$corner.log; \
	    [ "$$(cat $(CROSSING_DIR)/$(grade)_$$corner.status 2>/dev/null)" = 0 ] || failed=1; \
	    [ $$(grep -c '^Crossings' $$log) -ge 4 ] || { tail -20 $$log; failed=1; }; \
	    echo "$(grade), window lead $(call crossing_lead,$(grade)) ps, lag $(call crossing_lag,$(grade)) ps:"; \
	    grep '^Crossings' $$log; \
	done;) \
	log=$(CROSSING_DIR)/damaged.log; \
	status=$$(cat $(CROSSING_DIR)/damaged.status 2>/dev/null); \
	if [ "$$status" = 1 ] && grep -qE '^Crossings SS: axi_clk +to core_clk +setup .* FAIL' $$log; then \
	    echo "crossings damaged: axi_clk $(CROSSING_DELAY) ps late rejected, as it must be"; \
	    grep -E '^Crossings SS: axi_clk +to core_clk +setup' $$log; \
	else echo "crossings damaged: FAIL, axi_clk $(CROSSING_DELAY) ps late was not caught (exit $$status)"; failed=1; fi; \
	wide=$(crossing_wide_lead); \
	log=$(CROSSING_DIR)/damaged_window.log; \
	status=$$(cat $(CROSSING_DIR)/damaged_window.status 2>/dev/null); \
	if [ "$$status" = 1 ] && grep -qE '^Crossings FF: axi_clk +to core_clk +hold .* FAIL under \+'$$wide' ps \(axi_clk lead window\)' $$log; then \
	    echo "crossings damaged: a lead of $$wide ps rejected, as it must be"; \
	    grep -E '^Crossings FF: axi_clk +to core_clk +hold' $$log; \
	else echo "crossings damaged: FAIL, a lead of $$wide ps was not caught (exit $$status)"; failed=1; fi; \
	exit $$failed

# ---------------------------------------------------------------------------
# Grid script
# ---------------------------------------------------------------------------

# The set's grid script must build the grid of the set's database without
# the flow. It runs in an empty temporary folder on a copy of the set's
# floorplan, with PATH alone in its environment and HOME empty, and its VDD
# and VSS wires, vias and via definitions must equal those of the database.
GRID_CHECK_DIR := $(HANDOFF_SCRATCH)/grid

# $(call grid_shapes,DATABASE,LIST) lists the VDD and VSS shapes of a
# database, both paths absolute
grid_shapes = GRID_DB=$(1) SHAPES_FILE=$(2) $(PNR_CMD) scripts/grid_shapes.tcl

# $(call grid_run,SCRIPT,NAME) runs a grid script as the chip would and
# lists what it built in GRID_CHECK_DIR/NAME.txt
define grid_run
folder=$$(mktemp -d); \
cp $(1) $$folder/power_grid.tcl && cp $(HANDOFF_GRID_FLOORPLAN) $$folder/ \
    && ( cd $$folder && env -i PATH="$$PATH" HOME= $(PNR_CMD) -db $(notdir $(HANDOFF_GRID_FLOORPLAN)) power_grid.tcl ) \
    > $(GRID_CHECK_DIR)/$(2).log 2>&1 \
    && $(call grid_shapes,$$folder/$(DESIGN)_grid.odb,$(abspath $(GRID_CHECK_DIR))/$(2).txt) \
    >> $(GRID_CHECK_DIR)/$(2).log 2>&1; \
status=$$?; \
rm -rf $$folder
endef

$(GRID_CHECK_DIR)/routed.txt: $(HANDOFF_ODB) scripts/grid_shapes.tcl
	@mkdir -p $(@D)
	@$(call grid_shapes,$(abspath $(HANDOFF_ODB)),$(abspath $@).tmp) > $(GRID_CHECK_DIR)/routed.log 2>&1 \
	    || { tail -20 $(GRID_CHECK_DIR)/routed.log; exit 1; }
	@mv $@.tmp $@

check-grid: $(HANDOFF_GRID) $(GRID_CHECK_DIR)/routed.txt scripts/compare_grid.py
	@$(call grid_shapes,$(abspath $(HANDOFF_GRID_FLOORPLAN)),$(abspath $(GRID_CHECK_DIR))/floorplan.txt) \
	    > $(GRID_CHECK_DIR)/floorplan.log 2>&1 || { tail -20 $(GRID_CHECK_DIR)/floorplan.log; exit 1; }
	@if [ -s $(GRID_CHECK_DIR)/floorplan.txt ]; then \
	    echo "grid: FAIL, $(HANDOFF_GRID_FLOORPLAN) already holds VDD or VSS shapes"; exit 1; fi
	@$(call grid_run,$(HANDOFF_DIR)/grid/power_grid.tcl,built); \
	if [ $$status -ne 0 ]; then tail -20 $(GRID_CHECK_DIR)/built.log; exit 1; fi
	@grep -h '^Power grid' $(GRID_CHECK_DIR)/built.log
	@python3 scripts/compare_grid.py $(GRID_CHECK_DIR)/built.txt $(GRID_CHECK_DIR)/routed.txt

# A copy of the script with the first M8 strap 0.1 um narrower must fail.
check-grid-damaged: $(HANDOFF_GRID) $(GRID_CHECK_DIR)/routed.txt scripts/compare_grid.py
	@awk '!done && /-layer M8 -width / { for (i = 1; i < NF; i++) if ($$i == "-width") { \
	    $$(i + 1) = sprintf("%.3f", $$(i + 1) - 0.1); done = 1; break } } { print }' \
	    $(HANDOFF_DIR)/grid/power_grid.tcl > $(GRID_CHECK_DIR)/damaged.tcl
	@if cmp -s $(HANDOFF_DIR)/grid/power_grid.tcl $(GRID_CHECK_DIR)/damaged.tcl; then \
	    echo "grid damaged: FAIL, $(HANDOFF_DIR)/grid/power_grid.tcl has no M8 strap to narrow"; exit 1; fi
	@$(call grid_run,$(GRID_CHECK_DIR)/damaged.tcl,damaged); \
	if [ $$status -ne 0 ]; then tail -20 $(GRID_CHECK_DIR)/damaged.log; exit 1; fi
	@python3 scripts/compare_grid.py $(GRID_CHECK_DIR)/damaged.txt $(GRID_CHECK_DIR)/routed.txt \
	    > $(GRID_CHECK_DIR)/compare_damaged.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -qE '^grid: FAIL, (VDD|VSS) M8:' $(GRID_CHECK_DIR)/compare_damaged.log; then \
	    echo "grid damaged: script with the first M8 strap narrower rejected, as it must be"; \
	    grep -m 1 -E '^grid: FAIL, (VDD|VSS) M8:' $(GRID_CHECK_DIR)/compare_damaged.log; \
	else echo "grid damaged: FAIL, a script with the first M8 strap narrower was not caught (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------
# Bumps and damaged copies
# ---------------------------------------------------------------------------

# Sign-off feeds the grid at the committed feed points of the build
# (flow/layout.mk), which must lie on the routed straps.
check-bumps: $(HANDOFF_BUMPS)
	python3 scripts/check_bumps.py --map $(HANDOFF_BUMPS) --routed $(HANDOFF_SCRATCH)/bumps.toml \
	    --committed $(BUMP_SOURCES)

# Three damaged copies, each of which must fail its check: the netlist with
# a filler cell, the abstract without the pin redirect_valid, and the feed
# points without the first VDD point.
DAMAGED_DIR := $(HANDOFF_SCRATCH)/damaged

check-views-damaged: $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_BUMPS)
	@mkdir -p $(DAMAGED_DIR)
	@sed '0,/^\s*BUFx/s//  FILLERxp5_ASAP7_75t_R filler_damaged (); BUFx/' $(HANDOFF_NETLIST) > $(DAMAGED_DIR)/netlist.v
	@awk '/^  PIN redirect_valid$$/ { skip = 1 } !skip { print } /^  END redirect_valid$$/ { skip = 0 }' \
	    $(HANDOFF_LEF) > $(DAMAGED_DIR)/abstract.lef
	@sed '/^sources.VDD/s/\["M9", [0-9.]*, [0-9.]*\], //' $(BUMP_SOURCES) > $(DAMAGED_DIR)/bumps.toml
	@failed=0; \
	if $(MAKE) -s check-netlist HANDOFF_NETLIST=$(DAMAGED_DIR)/netlist.v > $(DAMAGED_DIR)/netlist.log 2>&1; then \
	    echo "views damaged: FAIL, a netlist with a filler cell passed"; failed=1; \
	else echo "views damaged: netlist with a filler cell rejected, as it must be"; fi; \
	if DESIGN=$(DESIGN) EXPECTED_PORTS=$(ROUTED_PORTS) ABSTRACT_LEF=$(DAMAGED_DIR)/abstract.lef \
	    $(CHECK_LEF_CMD) scripts/check_abstract.tcl > $(DAMAGED_DIR)/abstract.log 2>&1; then \
	    echo "views damaged: FAIL, an abstract without redirect_valid passed"; failed=1; \
	else echo "views damaged: abstract without redirect_valid rejected, as it must be"; fi; \
	if python3 scripts/check_bumps.py --map $(HANDOFF_BUMPS) --routed $(HANDOFF_SCRATCH)/bumps.toml \
	    --committed $(DAMAGED_DIR)/bumps.toml > $(DAMAGED_DIR)/bumps.log 2>&1; then \
	    echo "views damaged: FAIL, feed points without one VDD point passed"; failed=1; \
	else echo "views damaged: feed points without one VDD point rejected, as they must be"; fi; \
	exit $$failed

# Two more damaged copies need the GDS and the flat timing figures, which
# only the release run builds: the GDS with the first SDFHx1 moved 0.27 um
# to the east, and the SS model with the clock-to-output tables of
# redirect_valid scaled by 1.5.
check-views-damaged-release: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_DEF) $(HANDOFF_DIR)/$(DESIGN)_$(FLOW_GRADE)_ss.lib \
                             $(HANDOFF_SCRATCH)/flat_$(FLOW_GRADE)_ss.txt
	@mkdir -p $(DAMAGED_DIR)
	@python3 scripts/shift_gds_instance.py $(HANDOFF_GDS) $(DAMAGED_DIR)/layout.gds \
	    --cell SDFHx1_ASAP7_75t_R --dx 0.27
	@python3 scripts/scale_lib_arc.py $(HANDOFF_DIR)/$(DESIGN)_$(FLOW_GRADE)_ss.lib $(DAMAGED_DIR)/timing_ss.lib \
	    --pin redirect_valid --related core_clk --factor 1.5
	@failed=0; \
	log=$(DAMAGED_DIR)/layout.log; \
	{ $(call check_gds,$(DAMAGED_DIR)/layout.gds); } > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "placement differs from the DEF for 1 of" $$log; then \
	    echo "views damaged: GDS with one flop moved rejected, as it must be"; \
	    grep -m 1 "FAIL, instance" $$log; \
	else echo "views damaged: FAIL, a GDS with one flop moved was not caught (exit $$status)"; failed=1; fi; \
	log=$(DAMAGED_DIR)/timing_ss.log; \
	$(call view_env,$(FLOW_GRADE),ss,$(DAMAGED_DIR)/timing_ss.lib,$(DAMAGED_DIR)) \
	    $(CHECK_STA_CMD) scripts/check_timing_view.tcl > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -qE "^Timing view ss: redirect_valid +late .* FAIL" $$log; then \
	    echo "views damaged: SS model with a slow redirect_valid rejected, as it must be"; \
	    grep -E "redirect_valid +late" $$log; \
	else echo "views damaged: FAIL, an SS model with a slow redirect_valid was not caught (exit $$status)"; failed=1; fi; \
	exit $$failed
