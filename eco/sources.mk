# Patched copies of the RTL, the bench and the model, under build/. The
# checkout's rtl/ and tb/ stay as released, and each line's top is built from
# a copy with every patch of that line applied. The patches add no file, so
# the checkout's file lists hold for the copies.

ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv))

# copy_rules FOLDER,PATCHES
define copy_rules
$(1)/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ $(ECO_COPIED) $(2)

$(1)/applied: $(1)/inputs.sha
	@rm -rf $(1)/rtl $(1)/tb $(1)/model $$@
	@mkdir -p $(1)
	@cp -r rtl tb model $(1)/
	@for patch in $(2); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(1) < $$$$patch || { echo "$$$$patch does not apply"; exit 1; }; \
	done
	@touch $$@
endef

# Release 1.2's function (TILE_BUSY), which the grade's tile is built from.
# The patch leaves the tile's modules as they are.
ECO_SRC := $(OUT)/$(TOP)/eco_src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
$(eval $(call copy_rules,$(ECO_SRC),$(ECO_PATCHES)))

# The top of each line: release 1.2's patches, in the grade release 1.4's
# (SINGLE_ISSUE) too, and the mended tile choice, round robin and settings
# load after a core-domain reset of eco/top_fixes/
TOP_SRC := $(OUT)/$(TOP)/top_src
ifeq ($(GRADE),)
TOP_PATCHES := eco/rtl.patch eco/tb.patch eco/top_fixes/rtl.patch eco/top_fixes/tb.patch
else
TOP_PATCHES := eco/rtl.patch eco/tb.patch eco/single_issue/rtl.patch eco/single_issue/tb.patch \
  eco/top_fixes/rtl_1ghz.patch eco/top_fixes/tb_1ghz.patch
endif
$(eval $(call copy_rules,$(TOP_SRC),$(TOP_PATCHES)))

eco-sources: $(ECO_SRC)/applied
top-sources: $(TOP_SRC)/applied
.PHONY: eco-sources top-sources

# Testbench of each line's top, built from its copy: `make top-bench` builds
# it with Verilator and runs every run, as the sign-off configuration lists
# them.
TOP_TB_DIR := $(OUT)/$(TOP)/top_tb
TOP_TB_SOURCES = $(TOP_SRC)/rtl/dsu_pkg.sv \
  $(patsubst %,$(TOP_SRC)/%,$(filter-out rtl/dsu_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))) \
  $(patsubst %,$(TOP_SRC)/%,$(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))) \
  $(patsubst %,$(TOP_SRC)/%,$(sort $(wildcard tb/models/*.sv))) \
  $(TOP_SRC)/model/dsu_ref_pkg.sv \
  $(TOP_SRC)/tb/dsu_tb_pkg.sv \
  $(TOP_SRC)/tb/dsu_tb.sv \
  $(TOP_TB_RTL_CHECKS)

# Checks bound into RTL modules, for these RTL runs alone, as in tb/tb.mk
TOP_TB_RTL_CHECKS = tests/reorder_queue_check.sv $(TOP_SRC)/tb/tile_busy_check.sv

TOP_TB_RUNS = \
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

# At 1.000 ns a cfg_clk edge drifts only 6 ps a cycle against clk, so one
# drain sweep can leave a phase step without a hit (seed 9 leaves step 8).
# The grade runs a second sweep, so that together they reach every step.
ifneq ($(GRADE),)
TOP_TB_RUNS += \
  "+test=tile_busy +seed=10" \
  "+test=single_issue +seed=11"
endif

TOP_TB_JOBS ?= 4
TOP_TB_VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module dsu_tb -j $(TOP_TB_JOBS)

.PHONY: top-bench top-bench-build

top-bench-build: $(TOP_TB_DIR)/obj/Vdsu_tb

$(TOP_TB_DIR)/obj/Vdsu_tb: $(TOP_SRC)/applied tests/reorder_queue_check.sv tests/cases/directed.hex
	@mkdir -p $(TOP_TB_DIR)
	@echo "building the top's bench: $(TOP_TB_DIR)/build.log"
	@$(VERILATOR) $(TOP_TB_VERILATOR_FLAGS) --Mdir $(TOP_TB_DIR)/obj -o Vdsu_tb $(TOP_TB_SOURCES) \
	  > $(TOP_TB_DIR)/build.log 2>&1 || { tail -40 $(TOP_TB_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS, as for make bench.
top-bench: $(TOP_TB_DIR)/obj/Vdsu_tb
	@mkdir -p $(TOP_TB_DIR)/runs; \
	failed=0; \
	for run in $(TOP_TB_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  log=$(TOP_TB_DIR)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(TOP_TB_DIR)/obj/Vdsu_tb $$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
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
