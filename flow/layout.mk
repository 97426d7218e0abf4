# ===========================================================================
# layout.mk : floorplan and placement rules
# ===========================================================================

LAYOUT_DIR  := $(BUILD)/layout
PLACED_DEF  := $(LAYOUT_DIR)/10_detail_place.def
ROUTED_DEF  := $(LAYOUT_DIR)/16_finish.def
FINAL_GDS   := $(LAYOUT_DIR)/$(DESIGN).gds
LAYOUT_MACROS := fakeregfile_64x64
PICTURE_CMD ?= QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit

CLEAN_DIRS  += $(LAYOUT_DIR)

# Outline, pins, macros and grid of the build
BUILD_SETTINGS := flow/settings_$(VARIANT).tcl
PIN_PLAN       := flow/$(shell sed -n 's/^set pin_plan *//p' $(BUILD_SETTINGS))

# The feed points are a committed include of the sign-off configuration.
# The outline follows the netlist, so every route writes them again and a
# new outline shows as a change of the file.
BUMP_SOURCES := signoff/$(if $(filter 8lane,$(VARIANT)),$(DESIGN)_8lane,$(DESIGN)).bumps.toml

CI_TARGETS  += place check-floorplan-damaged route check-routed

# Parasitics. A build whose settings set open_parasitics is repaired in the
# ECO stage and timed, checked and handed off on SPEF from flow/extract.tcl,
# which equals sign-off's extraction. Both builds do so since release 3.1;
# release 2.1 was built on the layout tool's own extraction.
OPEN_PARASITICS := $(shell sed -n 's/^set open_parasitics *//p' $(BUILD_SETTINGS))
EXTRACT_CMD     ?= openroad -no_init -no_splash -threads $(THREADS) -exit
ECO_SPEF        := $(if $(OPEN_PARASITICS),$(LAYOUT_DIR)/14_detail_route_open.spef)
ROUTED_SPEF     := $(if $(OPEN_PARASITICS),$(LAYOUT_DIR)/16_finish_open.spef,$(ROUTED_DEF:.def=.spef))
# The routed timing that the stage-slack check reads
ROUTED_TIMING_LOG := $(if $(OPEN_PARASITICS),$(LAYOUT_DIR)/16_finish_open_timing.log,$(ROUTED_DEF:.def=.log))

LAYOUT_ENV = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
             NETLIST=$(abspath $(SYNTH_NETLIST)) \
             SDC_FILE=$(abspath $(FUNC_SDC)) \
             MACRO_LIB=$(abspath $(MACRO_LIB)) \
             HOOK_DIR=$(abspath $(PNR_HOOK_DIR)) \
             BUILD_SETTINGS=$(abspath $(BUILD_SETTINGS)) \
             ECO_SPEF=$(if $(ECO_SPEF),$(abspath $(ECO_SPEF)))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Files that a stage reads besides its script
STAGE_INPUTS_pins := $(PIN_PLAN)

# Each stage reads the database of the one before and writes its own with a
# DEF. A stage's stamp holds its script, the shared settings, the
# constraints and the DEF of the stage before, so a run starts again from
# the first stage whose inputs changed.
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(3) FORCE
	$$(call content_stamp,flow/setup.tcl $$(BUILD_SETTINGS) flow/path_classes.tcl flow/$(2).tcl $$(STAGE_INPUTS_$(2)) $$(wildcard $$(PNR_HOOK_DIR)/$(2).tcl) $$(SDC_FILES) $$(MACRO_LIB) $(3),$$(PNR_CMD) $$(PNR_VERSION))

$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).sha256
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV) $$(PNR_CMD) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_pins,pins,$(LAYOUT_DIR)/1_floorplan.def))
$(eval $(call layout_stage,3_macros,macros,$(LAYOUT_DIR)/2_pins.def))
$(eval $(call layout_stage,4_taps,taps,$(LAYOUT_DIR)/3_macros.def))
$(eval $(call layout_stage,5_power_grid,power_grid,$(LAYOUT_DIR)/4_taps.def))
$(eval $(call layout_stage,6_scan_swap,scan_swap,$(LAYOUT_DIR)/5_power_grid.def))
$(eval $(call layout_stage,7_global_place,global_place,$(LAYOUT_DIR)/6_scan_swap.def))
$(eval $(call layout_stage,8_scan_stitch,scan_stitch,$(LAYOUT_DIR)/7_global_place.def))
$(eval $(call layout_stage,8b_spares,spares,$(LAYOUT_DIR)/8_scan_stitch.def))
$(eval $(call layout_stage,9_repair,repair,$(LAYOUT_DIR)/8b_spares.def))
$(eval $(call layout_stage,10_detail_place,detail_place,$(LAYOUT_DIR)/9_repair.def))
$(eval $(call layout_stage,11_clock_tree,clock_tree,$(LAYOUT_DIR)/10_detail_place.def))
$(eval $(call layout_stage,11b_scan_order,scan_order,$(LAYOUT_DIR)/11_clock_tree.def))
$(eval $(call layout_stage,12_tree_repair,tree_repair,$(LAYOUT_DIR)/11b_scan_order.def))
$(eval $(call layout_stage,13_global_route,global_route,$(LAYOUT_DIR)/12_tree_repair.def))
$(eval $(call layout_stage,14_detail_route,detail_route,$(LAYOUT_DIR)/13_global_route.def))
$(eval $(call layout_stage,15_eco,eco,$(LAYOUT_DIR)/14_detail_route.def $(ECO_SPEF)))
$(eval $(call layout_stage,16_finish,finish,$(LAYOUT_DIR)/15_eco.def))

# The finished stage writes its database and its own extraction with the DEF.
$(ROUTED_DEF:.def=.odb) $(ROUTED_DEF:.def=.spef): $(ROUTED_DEF) ;

# A routed stage's SPEF by the open extractor
$(LAYOUT_DIR)/%_open.spef: $(LAYOUT_DIR)/%.def flow/extract.tcl
	@echo "layout: open extraction of $*"
	@EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@).tmp $(EXTRACT_CMD) flow/extract.tcl \
	    > $(LAYOUT_DIR)/$*_open.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$*_open.log; exit 1; }
	@mv $@.tmp $@

$(LAYOUT_DIR)/16_finish_open_timing.log: $(LAYOUT_DIR)/16_finish_open.spef flow/routed_timing.tcl
	@echo "layout: routed timing on the open extraction"
	@$(LAYOUT_ENV) ROUTED_SPEF=$(abspath $<) $(PNR_CMD) flow/routed_timing.tcl > $@.tmp 2>&1 \
	    || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep "^worst slack" $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: bumps check-floorplan check-routed check-floorplan-damaged clock-tree route gds

floorplan: $(LAYOUT_DIR)/6_scan_swap.def

place: $(PLACED_DEF) $(LAYOUT_DIR)/placed.png check-floorplan

$(LAYOUT_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(abspath $@) $(PICTURE_CMD) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

clock-tree: $(LAYOUT_DIR)/12_tree_repair.def

route: $(ROUTED_DEF) $(ROUTED_SPEF) $(ROUTED_TIMING_LOG) $(LAYOUT_DIR)/routed.png $(BUMP_SOURCES)

$(LAYOUT_DIR)/routed.png: $(ROUTED_DEF) flow/picture.tcl
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_FILE=$(abspath $@) $(PICTURE_CMD) flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1

# The cells come from the kit's GDS. The register-file macros have none and
# stay empty cells, which sign-off takes as black boxes.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(ROUTED_DEF) flow/merge_gds.py
	@echo "layout: GDS merge"
	@start=$$(date +%s); \
	klayout -zz -r flow/merge_gds.py \
	    -rd def_file=$(ROUTED_DEF) -rd gds_file=$@ -rd platform=$(PLATFORM) -rd macros=$(LAYOUT_MACROS) \
	    > $(LAYOUT_DIR)/merge_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/merge_gds.log; exit 1; }; \
	echo "layout: GDS merge took $$(( $$(date +%s) - start )) s"

bumps: $(BUMP_SOURCES)

$(BUMP_SOURCES): $(LAYOUT_DIR)/5_power_grid.def scripts/bump_map.py
	python3 scripts/bump_map.py $< --map $(LAYOUT_DIR)/bump_map.csv --sources $@

check-floorplan: $(LAYOUT_DIR)/6_scan_swap.def $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/6_scan_swap.def \
	    --placed $(PLACED_DEF) --setup flow/setup.tcl --settings $(BUILD_SETTINGS)

# The same check with the routed figures added: utilization and the SLVT
# share after hold buffers and post-route repair, and the routed chains in
# the order of their listing.
check-routed: $(LAYOUT_DIR)/6_scan_swap.def $(PLACED_DEF) $(ROUTED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/6_scan_swap.def \
	    --placed $(PLACED_DEF) --setup flow/setup.tcl --settings $(BUILD_SETTINGS) --routed $(ROUTED_DEF) \
	    --chains $(LAYOUT_DIR)/scan_chains.txt

# The first macro is moved against the west die edge, which must fail the
# channel and edge items, and a floorplan with one macro more (63.8% with
# the spares at 16 lanes) must fail the utilization ceiling, so this target
# passes only if both fail.
check-floorplan-damaged: $(LAYOUT_DIR)/6_scan_swap.def $(PLACED_DEF)
	awk '/fakeregfile_64x64/ && !moved { sub(/\( [0-9]+ /, "( 0 "); moved = 1 } { print }' \
	    $(PLACED_DEF) > $(LAYOUT_DIR)/damaged.def
	! python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/6_scan_swap.def \
	    --placed $(LAYOUT_DIR)/damaged.def --setup flow/setup.tcl --settings $(BUILD_SETTINGS)
	awk '/fakeregfile_64x64/ && /^ *- / && !done { print; sub(/^ *- [^ ]+/, "    - damaged_extra_macro"); done = 1 } { print }' \
	    $(LAYOUT_DIR)/6_scan_swap.def > $(LAYOUT_DIR)/damaged_floorplan.def
	! python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/damaged_floorplan.def \
	    --placed $(PLACED_DEF) --setup flow/setup.tcl --settings $(BUILD_SETTINGS)


# ---------------------------------------------------------------------------
# Pin plan
# ---------------------------------------------------------------------------

# A build's plan is written once from its pin regions and then committed,
# so that later netlists keep the pins. The 16-lane plan comes from the
# release 1.1 abstract instead and has no regions.
.PHONY: pin-plan
pin-plan: $(LAYOUT_DIR)/1_floorplan.def
	@grep -q '^set pin_regions' $(BUILD_SETTINGS) || { echo "pin plan: $(BUILD_SETTINGS) has no pin regions"; exit 1; }
	$(LAYOUT_ENV) PIN_PLAN_FILE=$(abspath $(PIN_PLAN)) $(PNR_CMD) flow/pin_plan.tcl > $(LAYOUT_DIR)/pin_plan.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/pin_plan.log; exit 1; }
	@grep "^Pin plan" $(LAYOUT_DIR)/pin_plan.log

# ---------------------------------------------------------------------------
# Congestion map
# ---------------------------------------------------------------------------

# Routing demand of the global routes by 6 um tile, against the tracks of
# M2 to M7, as a text map north up
.PHONY: congestion-map
congestion-map: $(LAYOUT_DIR)/13_global_route.def scripts/congestion_map.py flow/guides.tcl
	@STAGE_ODB=$(abspath $(LAYOUT_DIR)/13_global_route.odb) GUIDE_FILE=$(abspath $(LAYOUT_DIR)/13_global_route.guide) \
	    $(PNR_CMD) flow/guides.tcl > $(LAYOUT_DIR)/guides.log 2>&1 || { tail -5 $(LAYOUT_DIR)/guides.log; exit 1; }
	@python3 scripts/congestion_map.py $(LAYOUT_DIR)/13_global_route.guide $(LAYOUT_DIR)/13_global_route.def \
	    | tee $(LAYOUT_DIR)/congestion_map.txt

# ---------------------------------------------------------------------------
# Scan links
# ---------------------------------------------------------------------------

# Each link of the routed chains with its clock leaves, the hold cells on
# it and the hold slack of its SI pin at FF, summed by kind of link. The
# run fails where the netlist differs from the listing of the chains.
SCAN_LINKS := $(LAYOUT_DIR)/scan_links.txt

.PHONY: scan-links
scan-links: $(ROUTED_DEF) $(ROUTED_SPEF) scripts/scan_links.tcl
	@$(LAYOUT_ENV) STAGE_ODB=$(abspath $(ROUTED_DEF:.def=.odb)) STAGE_SPEF=$(abspath $(ROUTED_SPEF)) \
	    SCAN_LISTING=$(abspath $(LAYOUT_DIR)/scan_chains.txt) SCAN_LINKS_FILE=$(abspath $(SCAN_LINKS)) \
	    $(PNR_CMD) scripts/scan_links.tcl > $(LAYOUT_DIR)/scan_links.log 2>&1; \
	status=$$?; \
	grep -h '^Scan links' $(LAYOUT_DIR)/scan_links.log || tail -5 $(LAYOUT_DIR)/scan_links.log; \
	exit $$status
