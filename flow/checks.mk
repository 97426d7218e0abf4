# ===========================================================================
# checks.mk : checks of the routed layout
# ===========================================================================

PORT_CLOCK_DIR     := $(BUILD)/portclk
PORT_CLOCK_CORNERS := ss tt ff
PORT_CLOCK_SCRIPT  := scripts/check_port_clocks.tcl

PORT_CLOCK_ENV = $(LAYOUT_ENV) \
                 ROUTED_ODB=$(abspath $(ROUTED_DEF:.def=.odb)) \
                 ROUTED_SPEF=$(abspath $(ROUTED_SPEF))

SPARE_DIR          := $(BUILD)/spares
SPARE_STAGE_DUMP   := $(SPARE_DIR)/8b_spares.dump
SPARE_ROUTED_DUMP  := $(SPARE_DIR)/$(notdir $(ROUTED_DEF:.def=.dump))
SPARE_CHECK         = python3 scripts/check_spares.py --settings $(BUILD_SETTINGS) --stage $(SPARE_STAGE_DUMP)

CI_TARGETS  += port-clocks port-clocks-tree port-clocks-damaged check-spares check-spares-damaged

CLEAN_DIRS += $(PORT_CLOCK_DIR) $(SPARE_DIR)

.PHONY: port-clocks port-clocks-tree port-clocks-damaged check-spares check-spares-damaged spares-picture

# ---------------------------------------------------------------------------
# Clock trees and port register clocks
# ---------------------------------------------------------------------------

# $(call port_clock_run,CORNER,LOG,SETTINGS) checks the routed stage with its
# extracted wires at one corner and leaves the exit code in the shell
# variable status.
define port_clock_run
$(PORT_CLOCK_ENV) PORT_CLOCK_CORNER=$(1) $(3) $(PNR_CMD) $(PORT_CLOCK_SCRIPT) > $(2) 2>&1; \
status=$$?; \
grep -q '^Port clocks: corner' $(2) || tail -20 $(2)
endef

# Every corner runs before the verdict, so one failing corner still shows
# the others' figures.
port-clocks: $(ROUTED_DEF) $(ROUTED_SPEF) $(PORT_CLOCK_SCRIPT)
	@mkdir -p $(PORT_CLOCK_DIR)
	@failed=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
	    start=$$(date +%s); \
	    $(call port_clock_run,$$corner,$(PORT_CLOCK_DIR)/$$corner.log); \
	    sed -n '/^Port clocks: corner/,$$p' $(PORT_CLOCK_DIR)/$$corner.log; \
	    echo "port clocks: $$corner exit $$status in $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# The same check on the clock-tree stage, before routing, with wires
# estimated from the placement
TREE_STAGE_DEF := $(LAYOUT_DIR)/12_tree_repair.def

port-clocks-tree: $(TREE_STAGE_DEF) $(PORT_CLOCK_SCRIPT)
	@mkdir -p $(PORT_CLOCK_DIR)
	@failed=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
	    $(LAYOUT_ENV) ROUTED_ODB=$(abspath $(TREE_STAGE_DEF:.def=.odb)) ROUTED_SPEF= PORT_CLOCK_CORNER=$$corner \
	        $(PNR_CMD) $(PORT_CLOCK_SCRIPT) > $(PORT_CLOCK_DIR)/tree_$$corner.log 2>&1; \
	    status=$$?; \
	    sed -n '/^Port clocks: corner/,$$p' $(PORT_CLOCK_DIR)/tree_$$corner.log; \
	    grep -q '^Port clocks: corner' $(PORT_CLOCK_DIR)/tree_$$corner.log || tail -20 $(PORT_CLOCK_DIR)/tree_$$corner.log; \
	    echo "port clocks, tree stage: $$corner exit $$status"; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------

# $(call port_clock_damage,DAMAGE,CORNER,ROW) checks one damaged copy. It
# passes only if the check fails in ROW on the victim that the copy names.
define port_clock_damage
log=$(PORT_CLOCK_DIR)/damaged_$(1).log; \
start=$$(date +%s); \
$(call port_clock_run,$(2),$$log,PORT_CLOCK_DAMAGE=$(1)); \
victim=$$(sed -n 's/^Port clocks: damaged, \(\S*\) .*/\1/p' $$log); \
grep -h '^Port clocks: damaged\| FAIL ' $$log; \
if [ $$status -eq 1 ] && [ -n "$$victim" ] && \
    grep -F ' FAIL ' $$log | grep -F '$(3)' | grep -qF -- "$$victim"; then \
    echo "port clocks: $(1) damage fails on $$victim at $(2), as it must ($$(( $$(date +%s) - start )) s)"; \
else \
    echo "port clocks: $(1) damage was not caught at $(2) (exit $$status)"; failed=1; \
fi
endef

# port: a core_clk port register clocked from the port, ahead of the tree
# tree: a macro read clock moved onto the port net
# ideal: the clock pins of one register leaf given an ideal latency
# slew: the buffer of that leaf swapped for a BUFx2
port-clocks-damaged: $(ROUTED_DEF) $(ROUTED_SPEF) $(PORT_CLOCK_SCRIPT)
	@mkdir -p $(PORT_CLOCK_DIR)
	@failed=0; \
	$(call port_clock_damage,port,ss,port spread around mean); \
	$(call port_clock_damage,tree,tt,pins without a buffer); \
	$(call port_clock_damage,ideal,tt,pins with ideal latency); \
	$(call port_clock_damage,slew,tt,clock pin slew); \
	exit $$failed

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

# dont_touch is kept only in the databases, so the check reads a dump of
# each that the layout tool writes.
$(SPARE_DIR)/%.dump: $(LAYOUT_DIR)/%.def scripts/spare_dump.tcl
	@mkdir -p $(@D)
	@SPARE_ODB=$(abspath $(LAYOUT_DIR)/$*.odb) SPARE_DUMP=$(abspath $@) $(PNR_CMD) scripts/spare_dump.tcl \
	    > $(SPARE_DIR)/$*_dump.log 2>&1 || { tail -20 $(SPARE_DIR)/$*_dump.log; exit 1; }

check-spares: $(SPARE_STAGE_DUMP) $(SPARE_ROUTED_DUMP) scripts/check_spares.py
	$(SPARE_CHECK) --routed $(SPARE_ROUTED_DUMP)

# $(call spare_damage,DAMAGE,ITEM) checks one damaged copy of the routed
# database. It passes only if the check fails in ITEM on the victim that
# the copy names. Each copy takes as much space as the routed database, so
# it is removed once dumped.
define spare_damage
log=$(SPARE_DIR)/damaged/$(1).log; \
copy=$(abspath $(SPARE_DIR))/damaged/$(1); \
start=$$(date +%s); \
rm -f $$copy.dump $$copy.txt; \
BUILD_SETTINGS=$(abspath $(BUILD_SETTINGS)) SPARE_DAMAGE=$(1) SPARE_ODB=$(abspath $(ROUTED_DEF:.def=.odb)) \
    SPARE_DAMAGED_ODB=$$copy.odb $(PNR_CMD) scripts/spare_damage.tcl > $$log 2>&1 && \
SPARE_ODB=$$copy.odb SPARE_DUMP=$$copy.dump $(PNR_CMD) scripts/spare_dump.tcl >> $$log 2>&1 || tail -20 $$log; \
rm -f $$copy.odb; \
$(SPARE_CHECK) --routed $$copy.dump > $$copy.txt 2>&1; \
status=$$?; \
victim=$$(sed -n 's/^Spares: damaged, \(\S*\) .*/\1/p' $$log); \
grep -h '^Spares: damaged' $$log; \
grep -h ' FAIL$$' $$copy.txt; \
if [ $$status -eq 1 ] && [ -n "$$victim" ] && \
    grep ' FAIL$$' $$copy.txt | grep -F "$(2)" | grep -qF -- "$$victim"; then \
    echo "spares: $(1) damage fails on $$victim in '$(2)', as it must ($$(( $$(date +%s) - start )) s)"; \
else \
    echo "spares: $(1) damage was not caught in '$(2)' (exit $$status)"; failed=1; \
fi
endef

# input: a gate input moved onto a functional net
# group: a full group removed with its nets
# tiehi: a tie-high removed
# dont_touch: dont_touch cleared on a gate
# scan: a spare flop put into a scan chain link
check-spares-damaged: $(SPARE_STAGE_DUMP) $(ROUTED_DEF) scripts/check_spares.py scripts/spare_damage.tcl
	@mkdir -p $(SPARE_DIR)/damaged
	@failed=0; \
	$(call spare_damage,input,spare signal inputs tied to the low net); \
	$(call spare_damage,group,groups of the spare stage kept after routing); \
	$(call spare_damage,tiehi,tie-high present and open); \
	$(call spare_damage,dont_touch,dont_touch on spare gates); \
	$(call spare_damage,scan,spare cells off the scan chains and scan_en); \
	exit $$failed

# The picture is generated into runs/ and committed with the run record.
SPARE_PICTURE      := runs/spares$(if $(filter 8lane,$(VARIANT)),_8lane).png
SPARE_PICTURE_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(PLATFORM)/lef/fakeregfile_64x64.lef

spares-picture: $(ROUTED_DEF) scripts/spares_picture.py
	python3 scripts/spares_picture.py $(ROUTED_DEF) --settings $(BUILD_SETTINGS) --lef $(SPARE_PICTURE_LEFS) \
	    --title "$(DESIGN), $(LANES) lanes, routed" --picture $(SPARE_PICTURE)
