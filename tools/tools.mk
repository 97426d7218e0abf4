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

# Options of the router that OpenROAD lacks are added by the stage hooks
PNR_HOOK_DIR := tools/hooks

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

# The floor of the free period is 5% under the flow grade's core_clk period
# (760 ps at 800 ps), derived from the grade's constraints.
SYNTH_FLOOR = $(shell echo $$(( $(FLOW_CORE_PERIOD) * 95 / 100 )))
SYNTH_RUN = $(SYNTH_CMD) tools/synth.tcl $(SYNTH_DIR) $(MACRO_LIB) $(FUNC_SDC) $(SYNTH_FLOOR) $(RTL_DEFINES)

$(SYNTH_DIR)/inputs.sha256: $(MACRO_LIB) FORCE
	$(call content_stamp,tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(MACRO_LIB),$(SYNTH_RUN) $(SYNTH_VERSION) $(PLATFORM))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(SYNTH_DIR)"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.txt

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# $(call SIM_RUN,TOP,FILE_LIST) runs a bench in four states. Specify
# blocks are off, so the kit's cells switch without delay. The simulator
# settles a clock tree before the data that it launches, so zero-delay
# scan chains behind clock gates and buffers shift without races.
SIM_RUN = $(SIM_CMD) -nospecify --threads $(THREADS) --top $(1) -f $(2)

# $(call SIM_DUMP,FILE) has a run write every signal of the design, the
# cells' ports included, to a VCD file.
SIM_DUMP = -vcd $(1)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The reference is the RTL written as word-level cells, without scan_out,
# which the RTL ties low and the stitched netlist drives from the chains.
EQUIV_REF_DIR := $(BUILD)/eq_ref
EQUIV_REF     := $(EQUIV_REF_DIR)/$(DESIGN).v
EQUIV_BUDGET  := 3000
EQUIV_LIB_DIR := $(PLATFORM)/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                   $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

# $(call equiv_ref_run,REFERENCE,RTL_FILES) writes the reference of the RTL
equiv_ref_run = $(SYNTH_EXE) ref --top $(DESIGN) $(addprefix -D ,$(RTL_DEFINES)) \
    --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(MACRO_LIB) \
    --remove-port scan_out --findings $(dir $(1))findings.txt -o $(1) $(2)
EQUIV_REF_RUN = $(call equiv_ref_run,$(EQUIV_REF),$(RTL_FILES))

$(EQUIV_REF_DIR)/inputs.sha256: $(MACRO_LIB) FORCE
	$(call content_stamp,$(RTL_FILES) $(MACRO_LIB),$(EQUIV_REF_RUN) $(SYNTH_VERSION))

$(EQUIV_REF): $(EQUIV_REF_DIR)/inputs.sha256
	@echo "equivalence: reference $(EQUIV_REF)"
	@$(EQUIV_REF_RUN) > $(EQUIV_REF_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_REF_DIR)/ref.log; exit 1; }

# $(call equiv_run,NAME,NETLIST[,REFERENCE,STAGES]) proves NETLIST equal to
# the reference (by default that of the RTL, with the hints of its
# synthesis) in $(BUILD)/NAME. The checker refuses inputs in its working folder and paths
# through a link, so it runs in the real folder with its inputs copied into
# in/. Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget.
define equiv_run
$(BUILD)/$(1)/inputs.sha256: $(2) $(or $(3),$(EQUIV_REF)) FORCE
	$$(call content_stamp,$(2) $(or $(3),$(EQUIV_REF)) $(MACRO_LIB) $(or $(4),$(SYNTH_DIR)/stages)/hints.lec tools/equiv.yaml scripts/remove_ports.py,$$(EQUIV_VERSION) $$(EQUIV_LIBERTY) $$(EQUIV_BUDGET))

$(BUILD)/$(1)/equivalent.txt: $(BUILD)/$(1)/inputs.sha256
	@echo "equivalence: $(2)"
	@rm -rf $(BUILD)/$(1)/in $$@
	@mkdir -p $(BUILD)/$(1)/in
	@cp $(or $(3),$(EQUIV_REF)) $(BUILD)/$(1)/in/ref.v
	@cp $(or $(3),$(EQUIV_REF)).boxes $(BUILD)/$(1)/in/ref.v.boxes
	@cp $(MACRO_LIB) $(BUILD)/$(1)/in/
	@cp -r $(or $(4),$(SYNTH_DIR)/stages) $(BUILD)/$(1)/in/stages
	@python3 scripts/remove_ports.py $(2) $(BUILD)/$(1)/in/netlist.v --port scan_out
	@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@LIBERTY@|$$(foreach lib,$$(EQUIV_LIBERTY),'$$(lib)', )'in/$$(notdir $(MACRO_LIB))'|" \
	    tools/equiv.yaml > $(BUILD)/$(1)/job.yaml
	@start=$$$$(date +%s); \
	cd $$$$(realpath $(BUILD)/$(1)) && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$$$?; \
	verdict=$$$$(grep -o 'Verdict: .*' run.log | tail -1 | cut -c1-160); \
	echo "equivalence: $(1) exit $$$$status in $$$$(( $$$$(date +%s) - start )) s: $$$${verdict:-no verdict}"; \
	if [ $$$$status -ne 0 ]; then grep -h 'diagnosis\|Found difference' run.log | head -8; exit 1; fi; \
	echo "$$$$verdict" > equivalent.txt
endef
