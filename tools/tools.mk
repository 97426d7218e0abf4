# ===========================================================================
# tools.mk : tool commands and the synthesis rule
# ===========================================================================

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

# Runs repeat exactly only at a fixed thread count.
THREADS     := 4

SYNTH_EXE   := gatesyn
PNR_EXE     := laypnr
SIM_EXE     := poppy
EQUIV_EXE   := eqcheck

SYNTH_CMD   := $(SYNTH_EXE)
PNR_CMD     := $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
SIM_CMD     := $(SIM_EXE) sim
EQUIV_CMD   := $(EQUIV_EXE) --config

# Versions, read only where a stamp needs them
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version)
PNR_VERSION   = $(shell $(PNR_EXE) --version)
SIM_VERSION   = $(shell $(SIM_EXE) --version)
EQUIV_VERSION = $(shell $(EQUIV_EXE) --version)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_RUN = $(SYNTH_CMD) tools/synth.tcl $(SYNTH_DIR) $(MACRO_LIB) $(FUNC_SDC) $(RTL_DEFINES)

$(SYNTH_DIR)/inputs.sha256: $(MACRO_LIB) FORCE
	$(call content_stamp,tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(MACRO_LIB),$(SYNTH_RUN) $(SYNTH_VERSION) $(PLATFORM))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(SYNTH_DIR)"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.txt
