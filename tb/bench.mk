# ===========================================================================
# bench.mk : build and run every testbench run in Verilator
# ===========================================================================

BENCH_DIR      ?= build/tb
BENCH_THREADS  ?= 4
BENCH_PERIOD   ?= $(shell awk "BEGIN { printf \"%.3f\", $(FLOW_CORE_PERIOD) / 1000 }")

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

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) $(BENCH_KIT)
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  --top-module pistachio_dru_tb --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) -v $(BENCH_KIT) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; false)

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
