# Testbench of release 1.2, built from the patched copies in $(ECO_SRC):
# `make eco-bench` builds it with Verilator and runs every run.

ECO_TB_DIR := $(ECO_DIR)/eco_tb
ECO_TB_JOBS ?= 4

# The lists come from the checkout, because the RTL patch adds no file.
ECO_TB_SOURCES = $(ECO_SRC)/rtl/dsu_pkg.sv \
  $(patsubst %,$(ECO_SRC)/%,$(filter-out rtl/dsu_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))) \
  $(patsubst %,$(ECO_SRC)/%,$(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))) \
  $(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard tb/models/*.sv))) \
  $(ECO_SRC)/model/dsu_ref_pkg.sv \
  $(ECO_SRC)/tb/dsu_tb_pkg.sv \
  $(ECO_SRC)/tb/dsu_tb.sv \
  $(ECO_TB_RTL_CHECKS)

# Checks bound into RTL modules, for these RTL runs alone, as in tb/tb.mk
ECO_TB_RTL_CHECKS = tests/reorder_queue_check.sv $(ECO_SRC)/tb/tile_busy_check.sv

# one entry a run, as designs/vaquita_dsu_eco.json lists them
ECO_TB_RUNS = \
  "+test=directed" \
  "+test=random +seed=1" \
  "+test=random +seed=2" \
  "+test=backpressure +seed=3" \
  "+test=registers +seed=4" \
  "+test=core_reset +seed=5" \
  "+test=cfg_reset +seed=6" \
  "+test=latency +seed=7" \
  "+test=workload +seed=8" \
  "+test=tile_busy +seed=9"

ECO_TB_VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module dsu_tb -j $(ECO_TB_JOBS)

.PHONY: eco-bench eco-bench-build

eco-bench-build: $(ECO_TB_DIR)/obj/Vdsu_tb

$(ECO_TB_DIR)/obj/Vdsu_tb: $(ECO_SRC)/applied tests/reorder_queue_check.sv tests/cases/directed.hex
	@mkdir -p $(ECO_TB_DIR)
	@echo "building the patched bench: $(ECO_TB_DIR)/build.log"
	@$(VERILATOR) $(ECO_TB_VERILATOR_FLAGS) --Mdir $(ECO_TB_DIR)/obj -o Vdsu_tb $(ECO_TB_SOURCES) \
	  > $(ECO_TB_DIR)/build.log 2>&1 || { tail -40 $(ECO_TB_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS, as for make bench.
eco-bench: $(ECO_TB_DIR)/obj/Vdsu_tb
	@mkdir -p $(ECO_TB_DIR)/runs; \
	failed=0; \
	for run in $(ECO_TB_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  log=$(ECO_TB_DIR)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_TB_DIR)/obj/Vdsu_tb $$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-32s %-5s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
