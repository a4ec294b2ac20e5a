# Top-level testbench: `make bench` builds it with Verilator and runs every run.

TB_BUILD_DIR ?= $(or $(BUILD),build)/tb
TB_PERIOD_NS ?= 1.111
TB_JOBS ?= 4

TB_SOURCES = rtl/dsu_pkg.sv \
  $(filter-out rtl/dsu_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) \
  model/dsu_ref_pkg.sv \
  tb/dsu_tb_pkg.sv \
  tb/dsu_tb.sv \
  $(TB_RTL_CHECKS)

# Checks bound into RTL modules. They stay out of the sign-off bench, which
# must not reach inside the design, so only these RTL runs have them.
TB_RTL_CHECKS = tests/reorder_queue_check.sv

# one entry a run, as the sign-off configuration lists them
TB_RUNS = \
  "+test=directed" \
  "+test=random +seed=1" \
  "+test=random +seed=2" \
  "+test=backpressure +seed=3" \
  "+test=registers +seed=4" \
  "+test=core_reset +seed=5" \
  "+test=cfg_reset +seed=6" \
  "+test=latency +seed=7" \
  "+test=workload +seed=8"

VERILATOR ?= verilator
TB_VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module dsu_tb -j $(TB_JOBS)
TB_COMPILE = $(VERILATOR) $(TB_VERILATOR_FLAGS) --Mdir $(TB_BUILD_DIR)/obj -o Vdsu_tb
TB_SIMULATE = $(TB_BUILD_DIR)/obj/Vdsu_tb

.PHONY: bench bench-build

bench-build: $(TB_BUILD_DIR)/obj/Vdsu_tb

$(TB_BUILD_DIR)/obj/Vdsu_tb: $(TB_SOURCES) tests/cases/directed.hex
	mkdir -p $(TB_BUILD_DIR)
	$(TB_COMPILE) $(TB_SOURCES) > $(TB_BUILD_DIR)/build.log 2>&1 || { tail -40 $(TB_BUILD_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS. The lines that the simulator
# adds after $finish start with "- " and are skipped.
bench: $(TB_BUILD_DIR)/obj/Vdsu_tb
	@mkdir -p $(TB_BUILD_DIR)/runs; \
	failed=0; \
	for run in $(TB_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  log=$(TB_BUILD_DIR)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(TB_SIMULATE) $$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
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

# Output queue bound of the reorder buffer, by k-induction, with covers that
# the queue fills. REORDER_RTL may name a changed copy to see the proof fail.
REORDER_RTL ?= rtl/dsu_reorder.sv
REORDER_PROOF_DIR ?= $(TB_BUILD_DIR)/proof

.PHONY: reorder-proof
reorder-proof:
	@mkdir -p $(REORDER_PROOF_DIR)
	@REORDER_RTL=$(abspath $(REORDER_RTL)) sby -f --prefix $(REORDER_PROOF_DIR)/reorder_queue \
	  tests/reorder_queue.sby prove cover > $(REORDER_PROOF_DIR)/sby.log 2>&1; \
	status=$$?; \
	grep -E 'summary: (successful|engine_0 .* returned|  (failed|reached))|DONE' $(REORDER_PROOF_DIR)/sby.log; \
	[ $$status -eq 0 ] || tail -3 $(REORDER_PROOF_DIR)/sby.log; \
	exit $$status
