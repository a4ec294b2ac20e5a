# Own checks of the targets that sign-off does not measure, included by the Makefile

-include tools/own.mk

OWN_DIR := $(OUT)/own_checks
TILE_CHECK_STAGE ?= place
TOP_CHECK_STAGE ?= place
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(THREADS)
STA_RUN = sta -no_init -no_splash -exit -threads $(THREADS)

# The scripts print one line an item, with PASS or FAIL and its figure; only
# those lines and the scripts' own complaints are shown.
OWN_SHOW = grep -E ' (PASS|FAIL) |^[a-z_]+:|^  |^Error'

.PHONY: own-checks count-top-buffers check-slvt-tile check-slvt-top check-opfile-area check-opfile-exceptions \
  check-scan-tile check-scan-top check-reset-x check-reset-x-netlist check-ir-total check-flat-timing

# SLVT share of each level
# own_slvt_rules LEVEL,TARGET,STAGE,MACRO_LEFS
define own_slvt_rules
$(2):
	@mkdir -p $(OWN_DIR)/$(1)
	@LEVEL=$(1) DEF_FILE=$(OUT)/$(1)/$(3)/$(1).def LEF_FILES="$(CELL_LEFS) $(4)" \
	  $(OPENROAD_RUN) scripts/check_slvt.tcl > $(OWN_DIR)/$(1)/slvt.log 2>&1; \
	  status=$$$$?; $(OWN_SHOW) $(OWN_DIR)/$(1)/slvt.log; exit $$$$status
endef

$(eval $(call own_slvt_rules,$(TILE),check-slvt-tile,$(TILE_CHECK_STAGE),))
$(eval $(call own_slvt_rules,$(TOP),check-slvt-top,$(TOP_CHECK_STAGE),$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef))

# Cells that the top's layout stages added, by stage, kind and net group. It
# is a report without a limit, so it stays out of OWN_CHECKS.
BUFFER_REPORT := $(OUT)/$(TOP)/finish/reports/buffers_by_stage.rpt

count-top-buffers:
	@mkdir -p $(dir $(BUFFER_REPORT))
	@LAYOUT_DIR=$(OUT)/$(TOP) NETLIST=$(OUT)/$(TOP)/synth/$(TOP).v \
	  LEF_FILES="$(CELL_LEFS) $(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef" \
	  $(OPENROAD_RUN) scripts/count_repair_buffers.tcl > $(BUFFER_REPORT:.rpt=.log) 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(BUFFER_REPORT:.rpt=.log) > $(BUFFER_REPORT); \
	  tail -6 $(BUFFER_REPORT); exit $$status

# operand file: share of the tile's cell area, and no timing exception on its paths
OPFILE_NETLIST ?= $(OUT)/$(TILE)/synth/$(TILE).v
OPFILE_SDC := $(addprefix constraints/$(TILE)$(GRADE_TAG),.sdc .func.sdc .shift.sdc .views.sdc)

check-opfile-area:
	@mkdir -p $(OWN_DIR)/$(TILE)
	@DEF_FILE=$(OUT)/$(TILE)/$(TILE_CHECK_STAGE)/$(TILE).def LEF_FILES="$(CELL_LEFS)" \
	  $(OPENROAD_RUN) scripts/check_opfile_area.tcl > $(OWN_DIR)/$(TILE)/opfile_area.log 2>&1; \
	  status=$$?; $(OWN_SHOW) $(OWN_DIR)/$(TILE)/opfile_area.log; exit $$status

check-opfile-exceptions:
	@mkdir -p $(OWN_DIR)/$(TILE)
	@PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(OPFILE_NETLIST) SDC_FILES="$(OPFILE_SDC)" \
	  $(STA_RUN) scripts/check_opfile_exceptions.tcl > $(OWN_DIR)/$(TILE)/opfile_exceptions.log 2>&1; \
	  status=$$?; $(OWN_SHOW) $(OWN_DIR)/$(TILE)/opfile_exceptions.log; exit $$status

# Netlist simulation: the kit's cell models in all three flavours, and a
# netlist written from each checked stage's DEF
CELL_MODELS := $(OWN_DIR)/models/asap7_cells.v
NETLIST_MODELS := $(CELL_MODELS) tb/models/fakeregfile_128x64.sv

$(CELL_MODELS): scripts/kit_models.sh
	@scripts/kit_models.sh $(PLATFORM_DIR) $@

TILE_STAGE_NETLIST := $(OWN_DIR)/$(TILE)/$(TILE_CHECK_STAGE).v
TOP_STAGE_NETLIST := $(OWN_DIR)/$(TOP)/$(TOP_CHECK_STAGE).v

$(TILE_STAGE_NETLIST): $(OUT)/$(TILE)/$(TILE_CHECK_STAGE)/$(TILE).def scripts/def_netlist.tcl
	@mkdir -p $(@D)
	@LEF_FILES="$(CELL_LEFS)" DEF_FILE=$< NETLIST=$@ $(OPENROAD_RUN) scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -5 $(@D)/netlist.log; exit 1; }

$(TOP_STAGE_NETLIST): $(OUT)/$(TOP)/$(TOP_CHECK_STAGE)/$(TOP).def scripts/def_netlist.tcl
	@mkdir -p $(@D)
	@LEF_FILES="$(CELL_LEFS) $(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef" DEF_FILE=$< NETLIST=$@ \
	  $(OPENROAD_RUN) scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

# Scan shift through every chain, and the order of the flops on it, with the
# chain files that stitching writes. The order probes are generated into the
# level's folder for each run and never kept in the repository.
SCAN_TILE_NETLIST ?= $(TILE_STAGE_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_STAGE_NETLIST)
SCAN_TILE_CHAINS ?= $(OUT)/$(TILE)/$(TILE_CHECK_STAGE)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(OUT)/$(TOP)/$(TOP_CHECK_STAGE)/scan_chains.txt

# scan_show LOG,STATUS: the bench's lines, or the end of the log where it stopped early
scan_show = grep -E '^scan (chain|order)|SCAN' $(1); \
  [ $(2) -eq 0 ] || grep -qE 'SCAN (PASS|FAIL)' $(1) || tail -3 $(1)

check-scan-tile: $(CELL_MODELS) $(SCAN_TILE_NETLIST)
	@test -n "$(SCAN_SIM)" || { echo "check-scan-tile: no simulator command (tools/own.mk)"; exit 1; }
	@mkdir -p $(OWN_DIR)/$(TILE)
	@rm -f $(OWN_DIR)/$(TILE)/scan_order.svh
	@tclsh scripts/scan_shift_args.tcl -probes $(OWN_DIR)/$(TILE)/scan_order.svh -netlist $(SCAN_TILE_NETLIST) \
	  $(SCAN_TILE_CHAINS) > $(OWN_DIR)/$(TILE)/scan_args.txt
	@$(SCAN_SIM) $(SCAN_SIM_INCLUDE) $(OWN_DIR)/$(TILE) $(NETLIST_MODELS) $(SCAN_TILE_NETLIST) tests/scan_shift_tb.sv \
	  $$(cat $(OWN_DIR)/$(TILE)/scan_args.txt) > $(OWN_DIR)/$(TILE)/scan_shift.log 2>&1; \
	  status=$$?; $(call scan_show,$(OWN_DIR)/$(TILE)/scan_shift.log,$$status); \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(OWN_DIR)/$(TILE)/scan_shift.log

check-scan-top: $(CELL_MODELS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
	@test -n "$(SCAN_SIM_TOP)" || { echo "check-scan-top: no simulator command (tools/own.mk)"; exit 1; }
	@mkdir -p $(OWN_DIR)/$(TOP)
	@rm -f $(OWN_DIR)/$(TOP)/scan_order.svh
	@tclsh scripts/scan_shift_args.tcl -probes $(OWN_DIR)/$(TOP)/scan_order.svh -netlist $(SCAN_TILE_NETLIST) \
	  -netlist $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TILE_CHAINS) > $(OWN_DIR)/$(TOP)/scan_args.txt
	@$(SCAN_SIM_TOP) $(SCAN_SIM_INCLUDE) $(OWN_DIR)/$(TOP) $(NETLIST_MODELS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) \
	  tests/scan_shift_tb.sv $$(cat $(OWN_DIR)/$(TOP)/scan_args.txt) > $(OWN_DIR)/$(TOP)/scan_shift.log 2>&1; \
	  status=$$?; $(call scan_show,$(OWN_DIR)/$(TOP)/scan_shift.log,$$status); \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(OWN_DIR)/$(TOP)/scan_shift.log

# Reset from an all-unknown start, on the top's patched RTL and on the
# netlists
RESET_X_RTL = $(addprefix $(TOP_SRC)/,rtl/dsu_pkg.sv $(filter-out rtl/dsu_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.sv)))
RESET_X_TILE_NETLIST ?= $(TILE_STAGE_NETLIST)
RESET_X_TOP_NETLIST ?= $(TOP_STAGE_NETLIST)

check-reset-x: $(TOP_SRC)/applied
	@test -n "$(RESET_X_SIM)" || { echo "check-reset-x: no simulator command (tools/own.mk)"; exit 1; }
	@mkdir -p $(OWN_DIR)/$(TOP)
	@$(RESET_X_SIM) $(RESET_X_RTL) tests/reset_x_tb.sv > $(OWN_DIR)/$(TOP)/reset_x_rtl.log 2>&1; \
	  status=$$?; grep -E '^reset_x|^first unknown|RESET X' $(OWN_DIR)/$(TOP)/reset_x_rtl.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(OWN_DIR)/$(TOP)/reset_x_rtl.log

check-reset-x-netlist: $(CELL_MODELS) $(RESET_X_TILE_NETLIST) $(RESET_X_TOP_NETLIST)
	@test -n "$(RESET_X_SIM_NETLIST)" || { echo "check-reset-x-netlist: no simulator command (tools/own.mk)"; exit 1; }
	@mkdir -p $(OWN_DIR)/$(TOP)
	@$(RESET_X_SIM_NETLIST) $(NETLIST_MODELS) $(RESET_X_TILE_NETLIST) $(RESET_X_TOP_NETLIST) tests/reset_x_tb.sv \
	  > $(OWN_DIR)/$(TOP)/reset_x_netlist.log 2>&1; \
	  status=$$?; grep -E '^reset_x|^first unknown|RESET X' $(OWN_DIR)/$(TOP)/reset_x_netlist.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(OWN_DIR)/$(TOP)/reset_x_netlist.log

# Total static IR drop, from both levels' sign-off reports
TILE_SIGNOFF ?= $(OUT)/signoff/$(TILE)$(GRADE_TAG)
TOP_SIGNOFF ?= $(OUT)/signoff/$(TOP)$(GRADE_TAG)

check-ir-total:
	@tclsh scripts/check_ir_total.tcl $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# Flat timing across the hierarchy, from both levels' final netlists and
# parasitics, one session a mode and corner. The sessions take about 15
# minutes each and run side by side, THREADS each.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_DIR = $(OWN_DIR)/flat_timing
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

$(FLAT_RUNS): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode SDC_FILE=constraints/$(TOP)$(GRADE_TAG).$$mode.sdc \
	    TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	    TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$corner.spef \
	    SRAM_LIB=$(SRAM_LIB) WORK_DIR=$(FLAT_DIR) $(STA_RUN) scripts/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; $(OWN_SHOW) $$log; exit $$status

check-flat-timing:
	@$(MAKE) --no-print-directory -j $(words $(FLAT_RUNS)) -O $(FLAT_RUNS)
.PHONY: $(FLAT_RUNS)

# Every own check; each runs even when an earlier one fails
OWN_CHECKS ?= check-slvt-tile check-slvt-top check-opfile-area check-opfile-exceptions check-scan-tile \
  check-scan-top check-reset-x check-reset-x-netlist check-ir-total check-flat-timing reorder-proof

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"
