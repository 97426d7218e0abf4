# ===========================================================================
# change.mk : revision 2 built on the routed 1.0 database
# ===========================================================================

# The 1.0 sources stay as they are. The change is two patches, applied to a
# copy of rtl/ and tb/ under the build folder, and a layout script that
# edits the finished 1.0 database in place.

ECO_NAME     := saturating_counters
ECO_CHANGE   := eco/$(ECO_NAME)
ECO_BUILD    := $(BUILD)/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(ECO_CHANGE)/rtl.patch $(ECO_CHANGE)/tb.patch
ECO_CONFIG   := signoff/$(DESIGN)_rev2.toml

ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TB       := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_TB))

# Bench runs of revision 2: the 1.0 runs and the saturation run
ECO_BENCH_RUNS := $(BENCH_RUNS) +test=saturate+seed=10

CLEAN_DIRS   += $(ECO_BUILD)

.PHONY: eco-src eco-bench eco-synth

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(BENCH_TB) $(BENCH_CELLS) $(ECO_PATCHES),$(ECO_NAME))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@echo "change: $(ECO_NAME) applied to $(ECO_SRC)"
	@touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_SRC)/applied

eco-src: $(ECO_SRC)/applied

# ---------------------------------------------------------------------------
# Bench on the changed sources
# ---------------------------------------------------------------------------

eco-bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BUILD)/tb \
	  BENCH_RTL="$(ECO_RTL) $(MACRO_MODEL)" BENCH_TB="$(ECO_TB)" \
	  BENCH_RUNS="$(ECO_BENCH_RUNS)"

# ---------------------------------------------------------------------------
# Synthesis of the changed copy
# ---------------------------------------------------------------------------

# The copy goes through the same script from the copy's own folder, so that
# it reads the patched rtl/. Equivalence compares the changed layout with
# this netlist.
ECO_SYNTH_DIR     := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_SYNTH_RUN      = $(SYNTH_CMD) $(abspath tools/synth.tcl) $(abspath $(ECO_SYNTH_DIR)) \
                     $(abspath $(MACRO_LIB)) $(abspath $(FUNC_SDC)) $(RTL_DEFINES)

$(ECO_SYNTH_DIR)/inputs.sha256: $(MACRO_LIB) $(ECO_SRC)/applied FORCE
	$(call content_stamp,tools/synth.tcl $(ECO_RTL) $(SDC_FILES) $(MACRO_LIB),$(ECO_SYNTH_RUN) $(SYNTH_VERSION) $(PLATFORM))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(ECO_SYNTH_DIR)"
	@cd $(ECO_SRC) && $(ECO_SYNTH_RUN) > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -30 $(abspath $(ECO_SYNTH_DIR))/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/counts.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Layout change
# ---------------------------------------------------------------------------

# The script edits the finished 1.0 database, which make builds first. Its
# path is written out, since the checks below name the change's database
# as ROUTED_DEF.
ECO_LAYOUT     := $(ECO_BUILD)/layout
ECO_START_DEF  := $(LAYOUT_DIR)/16_finish.def
ECO_START_ODB  := $(ECO_START_DEF:.def=.odb)
ECO_DEF        := $(ECO_LAYOUT)/eco_finish.def
ECO_GDS        := $(ECO_LAYOUT)/$(DESIGN).gds
ECO_LAYOUT_ENV  = LAYOUT_DIR=$(abspath $(ECO_LAYOUT)) START_ODB=$(abspath $(ECO_START_ODB)) \
                  SDC_FILE=$(abspath $(FUNC_SDC)) MACRO_LIB=$(abspath $(MACRO_LIB)) \
                  HOOK_DIR=$(abspath $(PNR_HOOK_DIR))

.PHONY: eco-layout eco-gds

$(ECO_LAYOUT)/eco_finish.sha256: $(ECO_START_DEF) FORCE
	$(call content_stamp,flow/setup.tcl $(ECO_CHANGE)/eco.tcl $(SDC_FILES) $(MACRO_LIB) $(ECO_START_ODB),$(PNR_CMD) $(PNR_VERSION))

$(ECO_DEF): $(ECO_LAYOUT)/eco_finish.sha256
	@echo "layout: $(ECO_NAME) change"
	@start=$$(date +%s); \
	$(ECO_LAYOUT_ENV) $(PNR_CMD) $(ECO_CHANGE)/eco.tcl > $(ECO_LAYOUT)/eco_finish.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/eco_finish.log; exit 1; }; \
	grep -h '^eco' $(ECO_LAYOUT)/eco_finish.log; \
	echo "layout: $(ECO_NAME) change took $$(( $$(date +%s) - start )) s"

$(ECO_GDS): $(ECO_DEF) flow/merge_gds.py
	@echo "layout: GDS merge of the change"
	@klayout -zz -r flow/merge_gds.py \
	    -rd def_file=$(ECO_DEF) -rd gds_file=$@ -rd platform=$(PLATFORM) -rd macros=$(LAYOUT_MACROS) \
	    > $(ECO_LAYOUT)/merge_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/merge_gds.log; exit 1; }

eco-layout: $(ECO_DEF)

eco-gds: $(ECO_GDS)

# ---------------------------------------------------------------------------
# Own checks of the changed database
# ---------------------------------------------------------------------------

# The checks of the 1.0 layout, run on the change's database and netlist
ECO_VERIF_DIR := $(ECO_BUILD)/verif

.PHONY: eco-check-routed eco-port-clocks eco-scan-sim eco-xprop-sim

eco-check-routed: $(ECO_DEF)
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/6_scan_swap.def \
	    --placed $(PLACED_DEF) --setup flow/setup.tcl --routed $(ECO_DEF)

eco-port-clocks: $(ECO_DEF)
	@$(MAKE) --no-print-directory port-clocks ROUTED_DEF=$(ECO_DEF) PORT_CLOCK_DIR=$(ECO_BUILD)/portclk

eco-scan-sim: $(ECO_DEF)
	@$(MAKE) --no-print-directory scan-sim LAST_STAGE_DEF=$(ECO_DEF) VERIF_DIR=$(ECO_VERIF_DIR)

# The routed netlist of the change is proved equal to the changed RTL
ECO_FINAL_NETLIST := $(ECO_VERIF_DIR)/final/$(DESIGN).v
ECO_EQUIV_REF     := $(ECO_BUILD)/eq_ref/$(DESIGN).v

$(ECO_FINAL_NETLIST): $(ECO_DEF) flow/netlist.tcl
	@mkdir -p $(@D)
	@STAGE_ODB=$(abspath $(ECO_DEF:.def=.odb)) NETLIST_FILE=$(abspath $@) \
	    $(PNR_CMD) flow/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

$(ECO_BUILD)/eq_ref/inputs.sha256: $(MACRO_LIB) $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL) $(MACRO_LIB),$(call equiv_ref_run,$(ECO_EQUIV_REF),$(ECO_RTL)) $(SYNTH_VERSION))

$(ECO_EQUIV_REF): $(ECO_BUILD)/eq_ref/inputs.sha256
	@echo "equivalence: reference $@"
	@$(call equiv_ref_run,$@,$(ECO_RTL)) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(eval $(call equiv_run,eco/eq_final,$(ECO_FINAL_NETLIST),$(ECO_EQUIV_REF),$(ECO_SYNTH_DIR)/stages))

.PHONY: eco-equiv
eco-equiv: $(BUILD)/eco/eq_final/equivalent.txt
	@echo "equivalence: routed netlist of the change PASS"

eco-xprop-sim: $(ECO_SRC)/applied $(ECO_SYNTH_NETLIST)
	@$(XPROP_RUN) --sources $(ECO_RTL) $(MACRO_MODEL) --out $(ECO_VERIF_DIR)/xprop/rtl \
	    -- $(call SIM_RUN,xprop_reset_tb,$(ECO_VERIF_DIR)/xprop/rtl/files.f)
	@$(XPROP_RUN) --netlist $(ECO_SYNTH_NETLIST) --sources $(MACRO_MODEL) --out $(ECO_VERIF_DIR)/xprop/synth \
	    -- $(call SIM_RUN,xprop_reset_tb,$(ECO_VERIF_DIR)/xprop/synth/files.f)

# ---------------------------------------------------------------------------
# Sign-off groups of the change run in CI
# ---------------------------------------------------------------------------

# Each run empties its own folder, so every group gets one.
.PHONY: eco-signoff-function eco-signoff-logic eco-early

eco-signoff-function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function

eco-signoff-logic: $(ECO_SYNTH_NETLIST) $(ECO_DEF)
	signoff run $(ECO_CONFIG) --only equiv,rtl,frozen --out $(BUILD)/signoff/eco_logic

eco-early: $(ECO_DEF)
	signoff run $(ECO_CONFIG) --early $(ECO_DEF) --out $(BUILD)/signoff/eco_early

CI_TARGETS += eco-layout eco-check-routed eco-port-clocks eco-scan-sim eco-xprop-sim eco-equiv \
              eco-signoff-function eco-signoff-logic eco-early

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT)/eco_cells.png

$(ECO_LAYOUT)/eco_cells.png: $(ECO_DEF) scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_DEF) --mark '^eco_cell_' --title "Revision 2 on the 1.0 layout" \
	    --lef $(foreach tag,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM)/lef/$(macro).lef) --picture $@
