# ===========================================================================
# checks.mk : checks of the routed layout
# ===========================================================================

PORT_CLOCK_DIR     := $(BUILD)/portclk
PORT_CLOCK_CORNERS := ss ff
PORT_CLOCK_SCRIPT  := scripts/check_port_clocks.tcl

CI_TARGETS  += port-clocks port-clocks-damaged

CLEAN_DIRS += $(PORT_CLOCK_DIR)

.PHONY: port-clocks port-clocks-damaged

# ---------------------------------------------------------------------------
# Port register clocks
# ---------------------------------------------------------------------------

# $(call port_clock_run,CORNER,LOG,SETTINGS) times the routed stage with its
# extracted wires at one corner, prints the check's table and leaves the
# exit code in the shell variable status.
define port_clock_run
$(LAYOUT_ENV) PORT_CLOCK_CORNER=$(1) $(3) $(PNR_CMD) $(PORT_CLOCK_SCRIPT) > $(2) 2>&1; \
status=$$?; \
sed -n '/^Port clocks: corner/,$$p' $(2); \
grep -q '^Port clocks: corner' $(2) || tail -20 $(2)
endef

# Both corners run before the verdict, so one failing corner still shows the
# other's figures.
port-clocks: $(ROUTED_DEF) $(PORT_CLOCK_SCRIPT)
	@mkdir -p $(PORT_CLOCK_DIR)
	@failed=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
	    start=$$(date +%s); \
	    $(call port_clock_run,$$corner,$(PORT_CLOCK_DIR)/$$corner.log); \
	    echo "port clocks: $$corner exit $$status in $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# One core_clk port register is clocked straight from the clock port, ahead
# of the tree. The target passes only if the check fails on that register.
port-clocks-damaged: $(ROUTED_DEF) $(PORT_CLOCK_SCRIPT)
	@mkdir -p $(PORT_CLOCK_DIR)
	@$(call port_clock_run,ss,$(PORT_CLOCK_DIR)/damaged.log,PORT_CLOCK_DAMAGE=1); \
	victim=$$(sed -n 's/^Port clocks: damaged, \(\S*\) moved.*/\1/p' $(PORT_CLOCK_DIR)/damaged.log); \
	if [ $$status -ne 0 ] && [ -n "$$victim" ] && \
	    grep -qF "FAIL   $$victim" $(PORT_CLOCK_DIR)/damaged.log; then \
	    echo "port clocks: damaged copy fails on $$victim, as it must"; \
	else \
	    echo "port clocks: damaged copy was not caught (exit $$status)"; exit 1; \
	fi
