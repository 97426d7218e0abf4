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
  +test=saturate+seed=10 \
  +test=held_and_valids+seed=11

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
	  printf '%-26s %-5s %6.2f s\n' $$name $$verdict $$(echo "$$end - $$start" | bc); \
	done; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Comparison with the bench of release 2.1
# ---------------------------------------------------------------------------

# The bench of release 2.1 and this bench run on the RTL of release 2.1 at
# 16 lanes, with the run list of release 2.1, and every line that they
# print must be the same, with and without the model's trace. The damaged
# copy of this bench skips the repair check, and its comparison must fail
# (exit 1), not merely fail to run.
# The release bench, RTL, macro model and run list are test inputs of the
# project's own, kept in tests/cases/release_2.1. They are written from
# commit b38742c by make bench-release-copy, their generator, with the
# checksums of the bench files (bench.sha256) and of the RTL and macro
# model (sources.sha256), so that the comparison needs no history in the
# checkout. The copy is checked against its checksums before it is built.
COMPARE_RELEASE := b38742c
COMPARE_DIR     := $(BUILD)/bench_compare
COMPARE_SOURCE  := tests/cases/release_2.1
COMPARE_RTL     := $(addprefix $(COMPARE_SOURCE)/,$(filter-out $(MACRO_MODEL),$(BENCH_RTL)) $(MACRO_MODEL))
COMPARE_PERIOD  := $(shell awk "BEGIN { printf \"%.3f\", $(FLOW_CORE_PERIOD) / 1000 }")
COMPARE_RUN      = python3 tests/bench_compare.py --runs $(COMPARE_SOURCE)/design.json --period $(COMPARE_PERIOD) \
                   --reference $(COMPARE_DIR)/release/obj/Vpistachio_dru_tb

.PHONY: bench-compare bench-compare-damaged bench-release-copy

$(COMPARE_DIR)/rtl.ok: $(COMPARE_SOURCE)/sources.sha256 $(COMPARE_RTL)
	@mkdir -p $(@D)
	@cd $(COMPARE_SOURCE) && sha256sum --check --quiet sources.sha256 \
	    || { echo "bench comparison: the copy of the release 2.1 RTL differs from its checksums  FAIL"; exit 1; }
	@touch $@

$(COMPARE_DIR)/bench.ok: $(COMPARE_SOURCE)/bench.sha256 $(wildcard $(COMPARE_SOURCE)/*.sv) $(COMPARE_SOURCE)/design.json
	@mkdir -p $(@D)
	@cd $(COMPARE_SOURCE) && sha256sum --check --quiet bench.sha256 \
	    || { echo "bench comparison: the copy of the release 2.1 bench differs from its checksums  FAIL"; exit 1; }
	@touch $@

bench-release-copy:
	@mkdir -p $(COMPARE_SOURCE) && find $(COMPARE_SOURCE) -mindepth 1 -maxdepth 1 ! -name README.rst -exec rm -rf {} +
	@for file in $(BENCH_TB) $(BENCH_CELLS); do git show $(COMPARE_RELEASE):$$file > $(COMPARE_SOURCE)/$$(basename $$file) || exit 1; done
	@git show $(COMPARE_RELEASE):design.json > $(COMPARE_SOURCE)/design.json
	@git ls-tree -r --name-only $(COMPARE_RELEASE) rtl models | while read file; do \
	    mkdir -p $(COMPARE_SOURCE)/$$(dirname $$file); \
	    git show $(COMPARE_RELEASE):$$file > $(COMPARE_SOURCE)/$$file || exit 1; \
	done
	@files=$$(git ls-tree -r --name-only $(COMPARE_RELEASE) rtl models); \
	cd $(COMPARE_SOURCE) && sha256sum $$files > sources.sha256
	@cd $(COMPARE_SOURCE) && sha256sum $(notdir $(BENCH_TB) $(BENCH_CELLS)) design.json > bench.sha256

$(COMPARE_DIR)/release/obj/Vpistachio_dru_tb: $(COMPARE_DIR)/rtl.ok $(COMPARE_DIR)/bench.ok $(wildcard $(COMPARE_SOURCE)/*.sv)
	$(call bench_build,$(COMPARE_DIR)/release,$(COMPARE_RTL) $(addprefix $(COMPARE_SOURCE)/,$(notdir $(BENCH_CELLS) $(BENCH_TB))))

$(COMPARE_DIR)/current/obj/Vpistachio_dru_tb: $(COMPARE_DIR)/rtl.ok $(BENCH_CELLS) $(BENCH_TB)
	$(call bench_build,$(COMPARE_DIR)/current,$(COMPARE_RTL) $(BENCH_CELLS) $(BENCH_TB))

$(COMPARE_DIR)/damaged/obj/Vpistachio_dru_tb: $(COMPARE_DIR)/rtl.ok $(BENCH_CELLS) $(BENCH_TB)
	@rm -rf $(COMPARE_DIR)/damaged/tb && mkdir -p $(COMPARE_DIR)/damaged/tb
	@cp $(BENCH_CELLS) $(BENCH_TB) $(COMPARE_DIR)/damaged/tb/
	@sed -i '/^ *check_repair(o);$$/d' $(COMPARE_DIR)/damaged/tb/dru_ref_model.sv
	@if cmp -s tb/dru_ref_model.sv $(COMPARE_DIR)/damaged/tb/dru_ref_model.sv; then \
	  echo "bench comparison, damaged bench: the repair check was not found  FAIL"; exit 1; fi
	$(call bench_build,$(COMPARE_DIR)/damaged,$(COMPARE_RTL) $(addprefix $(COMPARE_DIR)/damaged/,$(BENCH_CELLS) $(BENCH_TB)))

bench-compare: $(COMPARE_DIR)/release/obj/Vpistachio_dru_tb $(COMPARE_DIR)/current/obj/Vpistachio_dru_tb
	@$(COMPARE_RUN) --candidate $(COMPARE_DIR)/current/obj/Vpistachio_dru_tb --out $(COMPARE_DIR)/current

bench-compare-damaged: $(COMPARE_DIR)/release/obj/Vpistachio_dru_tb $(COMPARE_DIR)/damaged/obj/Vpistachio_dru_tb
	@$(COMPARE_RUN) --candidate $(COMPARE_DIR)/damaged/obj/Vpistachio_dru_tb --out $(COMPARE_DIR)/damaged; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "bench comparison, damaged bench: exit $$status, expected 1  FAIL"; exit 1; fi; \
	echo "bench comparison, damaged bench: rejected as expected  PASS"

# The comparison is of the 16-lane bench, so only that build runs it
ifeq ($(VARIANT),16lane)
CI_TARGETS += bench-compare bench-compare-damaged
endif
