# ===========================================================================
# power.mk : stage power with the workload's activity
# ===========================================================================

POWER_STAGE   ?= 13_global_route
POWER_DIR      = $(BUILD)/power/$(POWER_STAGE)
POWER_DEF      = $(LAYOUT_DIR)/$(POWER_STAGE).def
POWER_ODB      = $(POWER_DEF:.def=.odb)
# The ECO and finish stages write their extracted wires. Other stages are
# estimated from global routes, which holds for 13_global_route only.
POWER_SPEF_STAGES := 15_eco 16_finish
POWER_SPEF     = $(if $(filter 16_finish,$(POWER_STAGE)),$(ROUTED_SPEF),$(if $(filter $(POWER_SPEF_STAGES),$(POWER_STAGE)),$(POWER_DEF:.def=.spef)))
POWER_LIMITS   = signoff/$(FLOW_NAME).limits.toml

POWER_BENCH    := tb/dru_ref_model.sv tb/dru_stimulus.sv tb/pistachio_dru_tb.sv tb/dru_bench_cells.sv
POWER_TOP      := pistachio_dru_tb
POWER_SCOPE    := $(POWER_TOP)/dut
POWER_TEST      = +test=workload +seed=1 +period_ns=$(BENCH_PERIOD)
POWER_MODELS   := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) \
                  $(PLATFORM)/verilog/stdcell/empty.v

# A dump of the stage's own netlist names every pin (100.00% on release
# 2.0), and one of the RTL or under a wrong scope about 2%, the clock
# tree's. The floor leaves at most 1% of the pins on a guessed activity,
# a small part of the few percent by which the estimate is judged.
POWER_MIN_ANNOTATED := 99

CLEAN_DIRS += $(BUILD)/power

.PHONY: power-report

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

$(POWER_DIR)/netlist.v: $(POWER_DEF) flow/netlist.tcl
	@mkdir -p $(@D)
	@STAGE_ODB=$(abspath $(POWER_ODB)) NETLIST_FILE=$(abspath $@) \
	    $(PNR_CMD) flow/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# The kit models RVT cells only. LVT and SLVT cells have the same functions
# and pins, so the simulated copy names them all RVT.
$(POWER_DIR)/files.f: $(POWER_DIR)/netlist.v
	@sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $< > $(@D)/netlist_rvt.v
	@printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(abspath $(POWER_BENCH) $(@D)/netlist_rvt.v $(MACRO_MODEL)) \
	    $(foreach model,$(POWER_MODELS),'-v $(abspath $(model))') > $@

# ---------------------------------------------------------------------------
# Workload
# ---------------------------------------------------------------------------

POWER_SIM = $(call SIM_RUN,$(POWER_TOP),$(POWER_DIR)/files.f) $(POWER_TEST)

$(POWER_DIR)/sim.sha256: $(POWER_DIR)/files.f FORCE
	$(call content_stamp,$(POWER_DIR)/files.f $(POWER_DIR)/netlist_rvt.v $(POWER_BENCH) $(MACRO_MODEL),$(POWER_SIM) $(SIM_VERSION))

# The dump covers the whole run, reset included, and is kept only if the
# bench ends on its pass line.
$(POWER_DIR)/activity.vcd: $(POWER_DIR)/sim.sha256
	@echo "power: workload on the $(POWER_STAGE) netlist"
	@rm -f $@
	@start=$$(date +%s); \
	$(POWER_SIM) $(call SIM_DUMP,$@) > $(@D)/sim.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $(@D)/sim.log | tail -1); \
	echo "power: workload exit $$status in $$(( $$(date +%s) - start )) s, last line: $$last"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(@D)/sim.log; then \
	    tail -15 $(@D)/sim.log; rm -f $@; \
	    echo "power: the workload did not pass on the $(POWER_STAGE) netlist"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

POWER_ENV = $(LAYOUT_ENV) \
            STAGE_ODB=$(abspath $(POWER_ODB)) \
            STAGE_SPEF=$(abspath $(POWER_SPEF)) \
            ACTIVITY_FILE=$(abspath $(POWER_DIR)/activity.vcd) \
            ACTIVITY_SCOPE=$(POWER_SCOPE) \
            POWER_LIMITS=$(abspath $(POWER_LIMITS)) \
            POWER_DIR=$(abspath $(POWER_DIR)) \
            POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED)

$(POWER_DIR)/report.sha256: $(MACRO_LIB) $(POWER_LIMITS) FORCE
	$(call content_stamp,flow/power_report.tcl flow/setup.tcl $(BUILD_SETTINGS) flow/path_classes.tcl $(SDC_FILES) $(MACRO_LIB) $(POWER_LIMITS),$(PNR_CMD) $(PNR_VERSION) $(POWER_SPEF) $(POWER_SCOPE) $(POWER_MIN_ANNOTATED))

# The dump, the database and the SPEF are followed by their dates
$(POWER_DIR)/summary.txt: $(POWER_DIR)/report.sha256 $(POWER_DIR)/activity.vcd $(POWER_DEF) $(POWER_SPEF)
	@echo "power: report of $(POWER_STAGE)"
	@start=$$(date +%s); \
	$(POWER_ENV) $(PNR_CMD) flow/power_report.tcl > $(@D)/report.log 2>&1 \
	    || { tail -20 $(@D)/report.log; exit 1; }; \
	echo "power: report took $$(( $$(date +%s) - start )) s"

power-report: $(POWER_DIR)/summary.txt
	@cat $<

# ---------------------------------------------------------------------------
# Drop per rail and load per bump
# ---------------------------------------------------------------------------

# The same report with the grid solved on each rail from the build's bump
# feed points, and each bump's share of the load by nearest feed. It serves
# to judge the grid at placement or global route, ahead of sign-off's check.
.PHONY: ir-report
ir-report: $(POWER_DIR)/ir/bump_loads.csv
	@cat $(POWER_DIR)/ir/ir.txt

$(POWER_DIR)/ir/ir.txt: $(POWER_DIR)/report.sha256 $(POWER_DIR)/activity.vcd $(POWER_DEF) $(POWER_SPEF) $(BUMP_SOURCES)
	@echo "power: report and drop of $(POWER_STAGE)"
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POWER_ENV) POWER_DIR=$(abspath $(@D)) IR_SOURCES=$(abspath $(BUMP_SOURCES)) \
	    $(PNR_CMD) flow/power_report.tcl > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }; \
	echo "power: report and drop took $$(( $$(date +%s) - start )) s"

$(POWER_DIR)/ir/bump_loads.csv: $(POWER_DIR)/ir/ir.txt scripts/bump_loads.py
	python3 scripts/bump_loads.py --def $(POWER_DEF) --power $(POWER_DIR)/ir/instances.tsv \
	    --bumps $(LAYOUT_DIR)/bump_map.csv --limits $(POWER_LIMITS) \
	    --macro-lef $(PLATFORM)/lef/fakeregfile_64x64.lef --csv $@

# The finished stage, with its SPEF, for the derivative's own checks
.PHONY: ir-report-finish
ir-report-finish:
	@$(MAKE) --no-print-directory ir-report POWER_STAGE=16_finish
