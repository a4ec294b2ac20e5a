# Release 1.4: SINGLE_ISSUE, added to the 1 GHz grade's routed top by a
# metal-only ECO on its spare cells. The RTL and bench changes are patches
# applied over release 1.2's, to a copy under the grade's build folder.
# Every target here runs as make grade-TARGET.

SINGLE_DIR := $(OUT)/$(TOP)
SINGLE_SRC := $(SINGLE_DIR)/single_issue_src
SINGLE_PATCHES := eco/rtl.patch eco/tb.patch eco/single_issue/rtl.patch eco/single_issue/tb.patch

single_issue_grade_only = @test -n "$(GRADE)" || { echo "$@: run it as make grade-$@"; exit 1; }

# patched copies of the RTL, the bench and the model
$(SINGLE_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $(ECO_COPIED) $(SINGLE_PATCHES)

$(SINGLE_SRC)/applied: $(SINGLE_SRC)/inputs.sha
	@rm -rf $(SINGLE_SRC)/rtl $(SINGLE_SRC)/tb $(SINGLE_SRC)/model $@
	@mkdir -p $(SINGLE_SRC)
	@cp -r rtl tb model $(SINGLE_SRC)/
	@for patch in $(SINGLE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(SINGLE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

single-issue-sources: $(SINGLE_SRC)/applied
	$(single_issue_grade_only)
.PHONY: single-issue-sources

SINGLE_TOP_RTL := $(patsubst rtl/%,$(SINGLE_SRC)/rtl/%,$(TOP_RTL))

# Testbench of release 1.4, built from the patched copies
SINGLE_TB_DIR := $(SINGLE_DIR)/single_issue_tb
SINGLE_TB_SOURCES = $(patsubst $(ECO_SRC)/%,$(SINGLE_SRC)/%,$(filter-out $(ECO_TB_RTL_CHECKS),$(ECO_TB_SOURCES))) \
  $(SINGLE_TB_RTL_CHECKS)
SINGLE_TB_RTL_CHECKS = tests/reorder_queue_check.sv $(SINGLE_SRC)/tb/tile_busy_check.sv

# one entry a run, as designs/vaquita_dsu_1ghz_eco.json lists them
SINGLE_TB_RUNS = \
  "+test=directed" \
  "+test=random +seed=1" \
  "+test=random +seed=2" \
  "+test=backpressure +seed=3" \
  "+test=registers +seed=4" \
  "+test=core_reset +seed=5" \
  "+test=cfg_reset +seed=6" \
  "+test=latency +seed=7" \
  "+test=workload +seed=8" \
  "+test=tile_busy +seed=9" \
  "+test=tile_busy +seed=10" \
  "+test=single_issue +seed=11"

$(SINGLE_TB_DIR)/obj/Vdsu_tb: $(SINGLE_SRC)/applied tests/reorder_queue_check.sv tests/cases/directed.hex
	@mkdir -p $(SINGLE_TB_DIR)
	@echo "building the release 1.4 bench: $(SINGLE_TB_DIR)/build.log"
	@$(VERILATOR) $(ECO_TB_VERILATOR_FLAGS) --Mdir $(SINGLE_TB_DIR)/obj -o Vdsu_tb $(SINGLE_TB_SOURCES) \
	  > $(SINGLE_TB_DIR)/build.log 2>&1 || { tail -40 $(SINGLE_TB_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS, as for make bench.
single-issue-bench: $(SINGLE_TB_DIR)/obj/Vdsu_tb
	$(single_issue_grade_only)
	@mkdir -p $(SINGLE_TB_DIR)/runs; \
	failed=0; \
	for run in $(SINGLE_TB_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  log=$(SINGLE_TB_DIR)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(SINGLE_TB_DIR)/obj/Vdsu_tb $$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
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
.PHONY: single-issue-bench

# Synthesis of the patched RTL, by the project's synthesis script, in a folder
# of its own. Its netlist is the sign-off's reference for the ECO'd top, and
# its register list tells the logic step which registers are new.
$(SINGLE_DIR)/single_issue_synth/inputs.sha: $(SINGLE_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $(SINGLE_TOP_RTL) constraints/$(TOP)$(GRADE_TAG).sdc tools/synth.tcl -- "$(SRAM_LIB)"

$(SINGLE_DIR)/single_issue_synth/$(TOP).v: $(SINGLE_DIR)/single_issue_synth/inputs.sha
	@echo "synthesis of the release 1.4 $(TOP): $(SINGLE_DIR)/single_issue_synth/synth.log"
	@rm -rf $(SINGLE_DIR)/single_issue_synth/stages $(SINGLE_DIR)/single_issue_synth/hints
	@LEVEL=$(TOP) SYNTH_DIR=$(SINGLE_DIR)/single_issue_synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(SINGLE_TOP_RTL)" TOP_RTL=$(SINGLE_SRC)/rtl/$(TOP).sv BLACK_BOXES="$(TILE)" \
	  MACRO_LIBS="$(SRAM_LIB)" MACRO_LEFS="$(SRAM_LEF)" RTL_PARAMETERS="" \
	  SDC_FILE=$(ROOT)/constraints/$(TOP)$(GRADE_TAG).sdc SDC_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH_RUN) > $(SINGLE_DIR)/single_issue_synth/synth.log 2>&1 \
	  || { tail -20 $(SINGLE_DIR)/single_issue_synth/synth.log; exit 1; }
	@tclsh scripts/cell_count.tcl $@ $(CELL_LEFS) $(SRAM_LEF) > $(SINGLE_DIR)/single_issue_synth/cells_by_unit.rpt

single-issue-synth: $(SINGLE_DIR)/single_issue_synth/$(TOP).v
	$(single_issue_grade_only)
.PHONY: single-issue-synth

# ECO stages on the grade's routed top, each in a folder of its own with its
# database, DEF, reports and log
# single_issue_stage_rules STAGE,PREVIOUS_FOLDER,SCRIPT,EXTRA_INPUTS
define single_issue_stage_rules
$(SINGLE_DIR)/single_issue_$(1)/inputs.sha: $(2)/inputs.sha $(4) FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ $$< $(sort $(wildcard flow/common/*.tcl)) flow/top/settings.tcl $(GRADE_SETTINGS_top) \
	  flow/top/scan.tcl $(3) constraints/$(TOP)$(GRADE_TAG).sdc $(4)

$(SINGLE_DIR)/single_issue_$(1)/$(TOP).odb: $(SINGLE_DIR)/single_issue_$(1)/inputs.sha | $(2)/$(TOP).odb
	@echo "ECO $(1) of $(TOP): $(SINGLE_DIR)/single_issue_$(1)/$(1).log"
	@rm -f $$@ $(SINGLE_DIR)/single_issue_$(1)/$(TOP).def
	@mkdir -p $(SINGLE_DIR)/single_issue_$(1)/reports
	@LEVEL=$(TOP) STAGE=single_issue_$(1) STAGE_DIR=$(SINGLE_DIR)/single_issue_$(1) INPUT_DB=$(2)/$(TOP).odb \
	  SDC_FILE=$(ROOT)/constraints/$(TOP)$(GRADE_TAG).sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow \
	  HOOK_DIR=$(PNR_HOOKS) THREADS=$(THREADS) $(TOP_LATE_ENV) \
	  $(PNR_RUN) $(3) > $(SINGLE_DIR)/single_issue_$(1)/$(1).log 2>&1 \
	  || { tail -20 $(SINGLE_DIR)/single_issue_$(1)/$(1).log; exit 1; }
	@test -f $(SINGLE_DIR)/single_issue_$(1)/$(TOP).def
	@cat $(SINGLE_DIR)/single_issue_$(1)/reports/summary.rpt 2>/dev/null || true

single-issue-$(1): $(SINGLE_DIR)/single_issue_$(1)/$(TOP).odb
.PHONY: single-issue-$(1)
endef

# The ECO must be metal-only against release 1.3's grade, so the rebuilt
# grade is held to that release's sums before the logic step starts from it.
$(SINGLE_DIR)/single_issue_base.sha: FORCE
	@$(MAKE) --no-print-directory handoff-tile handoff-top
	@$(MAKE) --no-print-directory check-release-sums
	@scripts/stamp $@ $(RELEASE_SUMS)

$(eval $(call single_issue_stage_rules,logic,$(OUT)/$(TOP)/finish,flow/eco/spare_logic.tcl,$(SINGLE_DIR)/single_issue_synth/$(TOP).v $(SINGLE_DIR)/single_issue_base.sha))
$(eval $(call single_issue_stage_rules,route,$(SINGLE_DIR)/single_issue_logic,flow/eco/spare_route.tcl,))

# The finish is the top's own: fill (none is added, the spares keep their
# places), database, parasitics, netlist, chain file and merged GDS.
$(eval $(call single_issue_stage_rules,finish,$(SINGLE_DIR)/single_issue_route,flow/top/finish.tcl,$(TOP_FINISH_INPUTS)))

# Views of the ECO'd top for chip integration: LEF, and Liberty at each corner
# in a session of its own
SINGLE_VIEWS := $(addprefix $(SINGLE_DIR)/single_issue_abstract/$(TOP),.lef _ss.lib _tt.lib _ff.lib)

$(SINGLE_DIR)/single_issue_abstract/inputs.sha: $(SINGLE_DIR)/single_issue_finish/inputs.sha FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $< $(sort $(wildcard flow/common/*.tcl)) flow/top/settings.tcl $(GRADE_SETTINGS_top) \
	  flow/top/abstract.tcl constraints/$(TOP)$(GRADE_TAG).sdc constraints/$(TOP)$(GRADE_TAG).views.sdc

$(SINGLE_VIEWS) &: $(SINGLE_DIR)/single_issue_abstract/inputs.sha | $(SINGLE_DIR)/single_issue_finish/$(TOP).odb
	@echo "views of the release 1.4 $(TOP): $(SINGLE_DIR)/single_issue_abstract/"
	@for corner in slow typical fast; do \
	  LEVEL=$(TOP) STAGE=single_issue_abstract STAGE_DIR=$(SINGLE_DIR)/single_issue_abstract \
	    INPUT_DB=$(SINGLE_DIR)/single_issue_finish/$(TOP).odb INPUT_SPEF=$(SINGLE_DIR)/single_issue_finish/$(TOP).spef \
	    SDC_FILE=$(ROOT)/constraints/$(TOP)$(GRADE_TAG).sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow \
	    HOOK_DIR=$(PNR_HOOKS) THREADS=$(THREADS) CORNER=$$corner $(TOP_STAGE_ENV) \
	    $(PNR_RUN) flow/top/abstract.tcl > $(SINGLE_DIR)/single_issue_abstract/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(SINGLE_DIR)/single_issue_abstract/abstract_$$corner.log; exit 1; }; \
	done

# Mode SDCs of the ECO'd top, written from its finished layout as the base's are
SINGLE_HANDOFF := $(OUT)/handoff/$(TOP)_single_issue
SINGLE_MODES := $(call signoff_modes,$(TOP)$(GRADE_TAG)_eco)
SINGLE_MODE_SDCS := $(foreach mode,$(SINGLE_MODES),$(SINGLE_HANDOFF)/constraints/$(TOP).$(call mode_name,$(mode)).sdc)

# single_issue_mode_sdc_rules MODE,SDC_FILES
define single_issue_mode_sdc_rules
$(SINGLE_HANDOFF)/constraints/$(TOP).$(1).sdc: $(SINGLE_DIR)/single_issue_finish/$(TOP).odb $(2) \
  constraints/$(TOP)$(GRADE_TAG).sdc scripts/write_mode_sdc.tcl $(SIGNOFF_DIR)/sdc.tcl
	@mkdir -p $$(@D) $(SINGLE_DIR)/single_issue_abstract
	@LEVEL=$(TOP) STAGE_DIR=$(SINGLE_DIR)/single_issue_abstract INPUT_DB=$(SINGLE_DIR)/single_issue_finish/$(TOP).odb \
	  INPUT_SPEF=$(SINGLE_DIR)/single_issue_finish/$(TOP).spef MODE_SDC="$(2)" OUTPUT=$$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) $(TOP_LATE_ENV) \
	  $(PNR_RUN) scripts/write_mode_sdc.tcl > $(SINGLE_DIR)/single_issue_abstract/sdc_$(1).log 2>&1 \
	  || { tail -20 $(SINGLE_DIR)/single_issue_abstract/sdc_$(1).log; exit 1; }
endef

$(foreach mode,$(SINGLE_MODES),$(eval $(call single_issue_mode_sdc_rules,$(call mode_name,$(mode)),$(call mode_files,$(mode)))))

# Hand-off of the ECO'd top, read back as the base's is
handoff-single-issue: $(SINGLE_VIEWS) $(SINGLE_DIR)/single_issue_finish/$(TOP).odb $(SINGLE_MODE_SDCS)
	$(single_issue_grade_only)
	@mkdir -p $(SINGLE_HANDOFF)
	@rm -f $(filter-out $(SINGLE_MODE_SDCS),$(wildcard $(SINGLE_HANDOFF)/constraints/*))
	@cp $(SINGLE_VIEWS) $(SINGLE_HANDOFF)/
	@cp $(addprefix $(SINGLE_DIR)/single_issue_finish/$(TOP),.gds .def .v .spef .sdc) $(SINGLE_HANDOFF)/
	@cp $(SINGLE_DIR)/single_issue_finish/scan_chains.txt $(SINGLE_HANDOFF)/$(TOP)_scan_chains.txt
	@LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILE=$(SINGLE_HANDOFF)/$(TOP).lef \
	  LIB_FILES="$(addprefix $(SINGLE_HANDOFF)/$(TOP),_ss.lib _tt.lib _ff.lib)" NETLIST=$(SINGLE_HANDOFF)/$(TOP).v \
	  MACRO_LEFS="$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef" MACRO_LIBS="$(SRAM_LIB) $(TILE_ABSTRACT)/$(TILE)_ff.lib" \
	  MODE_SDCS="$(SINGLE_MODE_SDCS)" timeout 600 $(PNR_RUN) scripts/check_views.tcl \
	  > $(SINGLE_DIR)/single_issue_abstract/check_views.log 2>&1; \
	  status=$$?; \
	  grep '^check_views' $(SINGLE_DIR)/single_issue_abstract/check_views.log \
	    || tail -5 $(SINGLE_DIR)/single_issue_abstract/check_views.log; \
	  [ $$status -eq 0 ] && grep -q '^check_views $(TOP) PASS' $(SINGLE_DIR)/single_issue_abstract/check_views.log
	@echo "hand-off of the release 1.4 $(TOP): $(SINGLE_HANDOFF)"; ls $(SINGLE_HANDOFF)
.PHONY: handoff-single-issue

# Equivalence of the ECO'd top's layout netlist with the patched RTL. The
# layout keeps the base synthesis's register names and the spare flops
# theirs, so the check's copy of the netlist is renamed: registers that the
# two syntheses named otherwise, and the spare flops by the fixed table.
SINGLE_SPARE_TABLE := eco/single_issue/spare_registers.txt

$(SINGLE_DIR)/single_issue_equiv_names.txt: $(OUT)/$(TOP)/synth/$(TOP).v $(SINGLE_DIR)/single_issue_synth/$(TOP).v \
  scripts/register_map.tcl $(SINGLE_SPARE_TABLE)
	@tclsh scripts/register_map.tcl $(OUT)/$(TOP)/synth/registers.tsv $(SINGLE_DIR)/single_issue_synth/registers.tsv \
	  $(SINGLE_SPARE_TABLE) > $@.part
	@mv $@.part $@

$(eval $(call equiv_rules,$(TOP),single-issue-equiv,single_issue_finish,$(SINGLE_TOP_RTL),$(TILE),$(SRAM_LIB),$(SINGLE_DIR)/single_issue_equiv,$(SINGLE_DIR)/single_issue_synth,$(SINGLE_DIR)/single_issue_equiv_names.txt))

# Own checks that read the top, run on the ECO'd top, its sign-off reports and
# the patched RTL. The tile's are those of the grade's own run.
$(eval $(call check_floorplan_rules,$(TOP),check-floorplan-single-issue-final,single_issue_finish,$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef))

SINGLE_OWN_CHECKS ?= check-slvt-top check-scan-top check-reset-x check-reset-x-netlist check-ir-total \
  check-flat-timing check-floorplan-single-issue-final single-issue-equiv
SINGLE_OWN_VARIABLES = TOP_CHECK_STAGE=single_issue_finish TILE_CHECK_STAGE=finish OWN_DIR=$(OUT)/own_checks_eco \
  TOP_SIGNOFF=$(OUT)/signoff/$(TOP)$(GRADE_TAG)_eco \
  RESET_X_RTL="$(patsubst rtl/%,$(SINGLE_SRC)/rtl/%,$(patsubst tb/%,$(SINGLE_SRC)/tb/%,$(RESET_X_RTL)))"

single-issue-own-checks: $(SINGLE_SRC)/applied
	$(single_issue_grade_only)
	@failed=""; \
	for check in $(SINGLE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SINGLE_OWN_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the grade's ECO'd top failed:$$failed"; exit 1; fi; \
	echo "own checks of the grade's ECO'd top passed"
.PHONY: single-issue-own-checks

# Worst paths through the spare cells that the ECO uses, at SS and FF, one
# corner a session, for the run record
SINGLE_PATHS := $(addprefix $(SINGLE_DIR)/single_issue_finish/reports/eco_paths_,SS.rpt FF.rpt)

$(SINGLE_PATHS) &: $(SINGLE_DIR)/single_issue_finish/$(TOP).odb flow/eco/paths.tcl
	@for corner in slow fast; do \
	  LEVEL=$(TOP) STAGE_DIR=$(SINGLE_DIR)/single_issue_finish INPUT_DB=$(SINGLE_DIR)/single_issue_finish/$(TOP).odb \
	    INPUT_SPEF=$(SINGLE_DIR)/single_issue_finish/$(TOP).spef \
	    ADDED_CELLS=$(SINGLE_DIR)/single_issue_logic/reports/spares_used.rpt \
	    SDC_FILE=$(ROOT)/constraints/$(TOP)$(GRADE_TAG).sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow \
	    THREADS=$(THREADS) CORNER=$$corner $(TOP_STAGE_ENV) \
	    $(PNR_RUN) flow/eco/paths.tcl > $(SINGLE_DIR)/single_issue_finish/paths_$$corner.log 2>&1 \
	    || { tail -10 $(SINGLE_DIR)/single_issue_finish/paths_$$corner.log; exit 1; }; \
	done

single-issue-paths: $(SINGLE_PATHS)
	$(single_issue_grade_only)
.PHONY: single-issue-paths

# the ECO'd grade top, with the ECO's nets and spares highlighted
$(SINGLE_DIR)/single_issue_finish/eco_nets.png: $(SINGLE_DIR)/single_issue_finish/$(TOP).odb flow/eco/spare_picture.tcl \
  flow/common/palette.py
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(SINGLE_DIR)/single_issue_finish/$(TOP).def \
	  IMAGE=$(SINGLE_DIR)/single_issue_finish/eco_nets_rgb.png PIXELS=2400 \
	  CHANGES=$(SINGLE_DIR)/single_issue_logic/reports/changes.rpt \
	  USED_CELLS=$(SINGLE_DIR)/single_issue_logic/reports/spares_used.rpt \
	  LEF_FILES="$(CELL_LEFS) $(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef" \
	  openroad -gui -no_init -no_splash -exit flow/eco/spare_picture.tcl \
	  > $(SINGLE_DIR)/single_issue_finish/eco_nets_picture.log 2>&1 \
	  || { tail -5 $(SINGLE_DIR)/single_issue_finish/eco_nets_picture.log; exit 1; }
	@klayout -zz -rd source=$(SINGLE_DIR)/single_issue_finish/eco_nets_rgb.png -rd target=$@ -r flow/common/palette.py \
	  >> $(SINGLE_DIR)/single_issue_finish/eco_nets_picture.log 2>&1

single-issue-picture: $(SINGLE_DIR)/single_issue_finish/eco_nets.png
	$(single_issue_grade_only)
.PHONY: single-issue-picture
