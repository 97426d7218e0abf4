# ===========================================================================
# tests.mk : equivalence, scan shift and four-state runs
# ===========================================================================

VERIF_DIR   := $(BUILD)/verif2
KIT_MODELS  := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) \
               $(PLATFORM)/verilog/stdcell/empty.v
# The build's defines go into each file list as +define+ lines
TEST_DEFINES := $(addprefix --define ,$(RTL_DEFINES))

CLEAN_DIRS  += $(VERIF_DIR) $(EQUIV_REF_DIR) $(BUILD)/eq_synth $(BUILD)/eq_final
CI_TARGETS  += equiv scan-sim scan-sim-damaged xprop-sim xprop-sim-damaged

.PHONY: equiv equiv-synth equiv-final scan-sim scan-sim-damaged
.PHONY: xprop-sim xprop-sim-rtl xprop-sim-synth xprop-sim-damaged

# ---------------------------------------------------------------------------
# Netlist of the last layout stage
# ---------------------------------------------------------------------------

# The routed and filled design
LAST_STAGE_DEF ?= $(ROUTED_DEF)
FINAL_NETLIST  := $(VERIF_DIR)/final/$(DESIGN).v

$(FINAL_NETLIST): $(LAST_STAGE_DEF) flow/netlist.tcl
	@mkdir -p $(@D)
	@STAGE_ODB=$(abspath $(LAST_STAGE_DEF:.def=.odb)) NETLIST_FILE=$(abspath $@) \
	    $(PNR_CMD) flow/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

$(eval $(call equiv_run,eq_synth,$(SYNTH_NETLIST)))
$(eval $(call equiv_run,eq_final,$(FINAL_NETLIST)))

equiv: equiv-synth equiv-final

equiv-synth: $(BUILD)/eq_synth/equivalent.txt
	@echo "equivalence: synthesized netlist PASS"

equiv-final: $(BUILD)/eq_final/equivalent.txt
	@echo "equivalence: $(notdir $(LAST_STAGE_DEF:.def=)) netlist PASS"

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

SCAN_DIR     := $(VERIF_DIR)/scan
SCAN_RUN      = python3 tests/scan/scan_shift.py --models $(KIT_MODELS) --macro-model $(MACRO_MODEL) \
                   $(TEST_DEFINES)

scan-sim: $(FINAL_NETLIST)
	@$(SCAN_RUN) --netlist $< --out $(SCAN_DIR)/stitched \
	    -- $(call SIM_RUN,scan_shift_tb,$(SCAN_DIR)/stitched/files.f)

# Two damaged copies, one with a flop left out of its chain and one with a
# chain cut by a constant. Each must fail the check itself (exit 1), not
# merely fail to run.
scan-sim-damaged: $(FINAL_NETLIST)
	@for damage in bypass cut; do \
	  mkdir -p $(SCAN_DIR)/$$damage; \
	  python3 tests/scan/damage_chain.py $$damage $< $(SCAN_DIR)/$$damage/damaged.v || exit 2; \
	  $(SCAN_RUN) --netlist $(SCAN_DIR)/$$damage/damaged.v --out $(SCAN_DIR)/$$damage \
	      -- $(call SIM_RUN,scan_shift_tb,$(SCAN_DIR)/$$damage/files.f); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan shift, $$damage chain: exit $$status, expected 1  FAIL"; exit 1; fi; \
	  echo "scan shift, $$damage chain: rejected as expected  PASS"; \
	done

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

XPROP_DIR    := $(VERIF_DIR)/xprop
XPROP_RUN     = python3 tests/xprop/xprop_reset.py --models $(KIT_MODELS) $(TEST_DEFINES)
# The run takes the period of the flow grade: 800 ps for the 16-lane block,
# which is closed at 1.25 GHz, and 847 ps for the 8-lane derivative, which
# is built and signed off at the base grade alone.
XPROP_PERIOD := $(shell awk "BEGIN { printf \"%.3f\", $(FLOW_CORE_PERIOD) / 1000 }")
XPROP_SIM     = $(call SIM_RUN,xprop_reset_tb,$(1)) +period_ns=$(XPROP_PERIOD)

xprop-sim: xprop-sim-rtl xprop-sim-synth

xprop-sim-rtl:
	@$(XPROP_RUN) --sources $(RTL_FILES) $(MACRO_MODEL) --out $(XPROP_DIR)/rtl \
	    -- $(call XPROP_SIM,$(XPROP_DIR)/rtl/files.f)

xprop-sim-synth: $(SYNTH_NETLIST)
	@$(XPROP_RUN) --netlist $< --sources $(MACRO_MODEL) --out $(XPROP_DIR)/synth \
	    -- $(call XPROP_SIM,$(XPROP_DIR)/synth/files.f)

# A copy of the RTL whose redirect register has lost its reset must fail.
XPROP_DAMAGED     := $(XPROP_DIR)/damaged
XPROP_DAMAGED_RTL := $(addprefix $(XPROP_DAMAGED)/rtl/,$(notdir $(RTL_FILES)))

xprop-sim-damaged:
	@rm -rf $(XPROP_DAMAGED) && mkdir -p $(XPROP_DAMAGED)/rtl
	@cp $(RTL_FILES) $(XPROP_DAMAGED)/rtl/
	@sed -i 's/redirect_held <= 1.b0;/redirect_held <= flush_valid | (redirect_held \& ~redirect_fire);/' \
	    $(XPROP_DAMAGED)/rtl/dru_redirect_out.sv
	@if cmp -s $(filter %/dru_redirect_out.sv,$(RTL_FILES)) $(XPROP_DAMAGED)/rtl/dru_redirect_out.sv; then \
	  echo "four-state reset, damaged RTL: the reset line was not found  FAIL"; exit 1; fi
	@$(XPROP_RUN) --sources $(XPROP_DAMAGED_RTL) $(MACRO_MODEL) --out $(XPROP_DAMAGED) \
	    -- $(call XPROP_SIM,$(XPROP_DAMAGED)/files.f); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "four-state reset, damaged RTL: exit $$status, expected 1  FAIL"; exit 1; fi; \
	echo "four-state reset, damaged RTL: rejected as expected  PASS"
