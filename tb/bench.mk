# ===========================================================================
# bench.mk : build and run every testbench run in Verilator
# ===========================================================================

BENCH_DIR      ?= $(BUILD)/tb
BENCH_THREADS  ?= 4

# The 8-lane derivative is signed off at the base grade, the 16-lane block
# at the flow grade
BENCH_GRADE    := $(if $(filter 8,$(LANES)),1180mhz,$(FLOW_GRADE))
BENCH_PERIOD   ?= $(shell awk "BEGIN { printf \"%.3f\", $(call grade_period,$(BENCH_GRADE),core) / 1000 }")
BENCH_DEFINES  := $(addprefix -D,$(RTL_DEFINES))

BENCH_RTL      := rtl/dru_pkg.sv $(filter-out rtl/dru_pkg.sv,$(sort $(wildcard rtl/*.sv))) models/fakeregfile_64x64.sv
BENCH_TB       := tb/dru_ref_model.sv tb/dru_stimulus.sv tb/pistachio_dru_tb.sv
BENCH_BIN      := $(BENCH_DIR)/obj/Vpistachio_dru_tb

# Cells come from the kit, except the set/reset flop whose UDP model races
BENCH_CELLS    := tb/dru_bench_cells.sv
BENCH_KIT      := $(KIT_CELL_MODEL)

# One line per run, plusargs separated by spaces
BENCH_RUNS     := \
  +test=workload \
  +test=random+seed=1 \
  +test=random+seed=2 \
  +test=stalls+seed=3 \
  +test=errors+seed=4 \
  +test=redirects+seed=5 \
  +test=ftq+seed=6 \
  +test=core_reset+seed=7 \
  +test=axi_reset+seed=8 \
  +test=axi+seed=9 \
  +test=saturate+seed=10

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

BENCH_VERILATOR = verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --top-module pistachio_dru_tb

# $(call bench_build,DIR,SOURCES,DEFINES) builds a bench in DIR/obj
define bench_build
	@mkdir -p $(1)/obj
	$(BENCH_VERILATOR) $(3) --Mdir $(1)/obj $(2) -v $(BENCH_KIT) > $(1)/build.log 2>&1 \
	  || (tail -30 $(1)/build.log; false)
endef

# A change of the lane count rebuilds the bench
$(BENCH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB),$(BENCH_VERILATOR) $(BENCH_DEFINES) $(BENCH_KIT))

$(BENCH_BIN): $(BENCH_DIR)/inputs.sha256
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB),$(BENCH_DEFINES))

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

.PHONY: bench
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/test=//'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/runs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/runs/$$name.log | tail -1); \
	  total=$$((total + 1)); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/runs/$$name.log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf '%-22s %-5s %6.2f s\n' $$name $$verdict $$(echo "$$end - $$start" | bc); \
	done; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
