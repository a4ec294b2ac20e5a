# Release 1.2: the TILE_BUSY register, added to the routed top of release 1.1
# by a functional ECO. The RTL and bench changes are patches, applied to
# copies under build/; the checkout's rtl/ and tb/ stay as released.

ECO_DIR := $(OUT)/$(TOP)
ECO_SRC := $(ECO_DIR)/eco_src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv))

# patched copies of the RTL, the bench and the model
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/applied
.PHONY: eco-sources

# The patch adds no file, so the top's file list holds for the copy.
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

# Synthesis of the patched RTL, by the project's synthesis script, in a folder
# of its own so that the released netlist stays as it is
$(ECO_DIR)/eco_synth/inputs.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $(ECO_TOP_RTL) constraints/$(TOP).sdc tools/synth.tcl -- "$(SRAM_LIB)"

$(ECO_DIR)/eco_synth/$(TOP).v: $(ECO_DIR)/eco_synth/inputs.sha
	@echo "synthesis of the patched $(TOP): $(ECO_DIR)/eco_synth/synth.log"
	@rm -rf $(ECO_DIR)/eco_synth/stages $(ECO_DIR)/eco_synth/hints
	@LEVEL=$(TOP) SYNTH_DIR=$(ECO_DIR)/eco_synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(ECO_TOP_RTL)" TOP_RTL=$(ECO_SRC)/rtl/$(TOP).sv BLACK_BOXES="$(TILE)" \
	  MACRO_LIBS="$(SRAM_LIB)" MACRO_LEFS="$(SRAM_LEF)" RTL_PARAMETERS="" \
	  SDC_FILE=$(ROOT)/constraints/$(TOP).sdc SDC_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH_RUN) > $(ECO_DIR)/eco_synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_synth/synth.log; exit 1; }
	@tclsh scripts/cell_count.tcl $@ $(CELL_LEFS) $(SRAM_LEF) > $(ECO_DIR)/eco_synth/cells_by_unit.rpt

eco-synth: $(ECO_DIR)/eco_synth/$(TOP).v
.PHONY: eco-synth

# ECO stages on the routed top, each in a folder of its own with its
# database, DEF, reports and log
# eco_stage_rules STAGE,PREVIOUS_FOLDER,SCRIPT,EXTRA_INPUTS
ECO_LATE_ENV = $(TOP_LATE_ENV) ECO_NETLIST=$(ECO_DIR)/eco_synth/$(TOP).v

define eco_stage_rules
$(ECO_DIR)/eco_$(1)/inputs.sha: $(2)/inputs.sha $(4) FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ $$< $(sort $(wildcard flow/common/*.tcl)) flow/top/settings.tcl flow/top/scan.tcl \
	  flow/eco/eco.tcl $(3) constraints/$(TOP).sdc $(4)

$(ECO_DIR)/eco_$(1)/$(TOP).odb: $(ECO_DIR)/eco_$(1)/inputs.sha | $(2)/$(TOP).odb
	@echo "ECO $(1) of $(TOP): $(ECO_DIR)/eco_$(1)/$(1).log"
	@rm -f $$@ $(ECO_DIR)/eco_$(1)/$(TOP).def
	@mkdir -p $(ECO_DIR)/eco_$(1)/reports
	@LEVEL=$(TOP) STAGE=eco_$(1) STAGE_DIR=$(ECO_DIR)/eco_$(1) INPUT_DB=$(2)/$(TOP).odb \
	  SDC_FILE=$(ROOT)/constraints/$(TOP).sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow \
	  HOOK_DIR=$(PNR_HOOKS) THREADS=$(THREADS) $(ECO_LATE_ENV) \
	  $(PNR_RUN) $(3) > $(ECO_DIR)/eco_$(1)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_$(1)/$(1).log; exit 1; }
	@test -f $(ECO_DIR)/eco_$(1)/$(TOP).def
	@cat $(ECO_DIR)/eco_$(1)/reports/summary.rpt 2>/dev/null || true

eco-$(1): $(ECO_DIR)/eco_$(1)/$(TOP).odb
.PHONY: eco-$(1)
endef

$(eval $(call eco_stage_rules,logic,$(OUT)/$(TOP)/finish,flow/eco/logic.tcl,$(ECO_DIR)/eco_synth/$(TOP).v))
$(eval $(call eco_stage_rules,place,$(ECO_DIR)/eco_logic,flow/eco/place.tcl,))
$(eval $(call eco_stage_rules,route,$(ECO_DIR)/eco_place,flow/eco/route.tcl,))

# The finish is the top's own: fill, database, parasitics, netlist, chain
# file and merged GDS.
$(eval $(call eco_stage_rules,finish,$(ECO_DIR)/eco_route,flow/top/finish.tcl,$(TOP_FINISH_INPUTS)))

# Views of the ECO'd top for chip integration: LEF, and Liberty at each corner
# in a session of its own
ECO_VIEWS := $(addprefix $(ECO_DIR)/eco_abstract/$(TOP),.lef _ss.lib _tt.lib _ff.lib)

$(ECO_DIR)/eco_abstract/inputs.sha: $(ECO_DIR)/eco_finish/inputs.sha FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $< $(sort $(wildcard flow/common/*.tcl)) flow/top/settings.tcl flow/top/abstract.tcl \
	  constraints/$(TOP).sdc constraints/$(TOP).views.sdc

$(ECO_VIEWS) &: $(ECO_DIR)/eco_abstract/inputs.sha | $(ECO_DIR)/eco_finish/$(TOP).odb
	@echo "views of the ECO'd $(TOP): $(ECO_DIR)/eco_abstract/"
	@for corner in slow typical fast; do \
	  LEVEL=$(TOP) STAGE=eco_abstract STAGE_DIR=$(ECO_DIR)/eco_abstract INPUT_DB=$(ECO_DIR)/eco_finish/$(TOP).odb \
	    INPUT_SPEF=$(ECO_DIR)/eco_finish/$(TOP).spef \
	    SDC_FILE=$(ROOT)/constraints/$(TOP).sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow \
	    HOOK_DIR=$(PNR_HOOKS) THREADS=$(THREADS) CORNER=$$corner $(TOP_STAGE_ENV) \
	    $(PNR_RUN) flow/top/abstract.tcl > $(ECO_DIR)/eco_abstract/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_abstract/abstract_$$corner.log; exit 1; }; \
	done

# Mode SDCs of the ECO'd top, written from its finished layout as the base's are
ECO_HANDOFF := $(OUT)/handoff/$(TOP)_eco
ECO_MODES := $(call signoff_modes,$(TOP)_eco)
ECO_MODE_SDCS := $(foreach mode,$(ECO_MODES),$(ECO_HANDOFF)/constraints/$(TOP).$(call mode_name,$(mode)).sdc)

# eco_mode_sdc_rules MODE,SDC_FILES
define eco_mode_sdc_rules
$(ECO_HANDOFF)/constraints/$(TOP).$(1).sdc: $(ECO_DIR)/eco_finish/$(TOP).odb $(2) constraints/$(TOP).sdc \
  scripts/write_mode_sdc.tcl $(SIGNOFF_DIR)/sdc.tcl
	@mkdir -p $$(@D) $(ECO_DIR)/eco_abstract
	@LEVEL=$(TOP) STAGE_DIR=$(ECO_DIR)/eco_abstract INPUT_DB=$(ECO_DIR)/eco_finish/$(TOP).odb \
	  INPUT_SPEF=$(ECO_DIR)/eco_finish/$(TOP).spef MODE_SDC="$(2)" OUTPUT=$$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) $(TOP_LATE_ENV) \
	  $(PNR_RUN) scripts/write_mode_sdc.tcl > $(ECO_DIR)/eco_abstract/sdc_$(1).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_abstract/sdc_$(1).log; exit 1; }
endef

$(foreach mode,$(ECO_MODES),$(eval $(call eco_mode_sdc_rules,$(call mode_name,$(mode)),$(call mode_files,$(mode)))))

# Hand-off of the ECO'd top, read back as the base's is
handoff-eco: $(ECO_VIEWS) $(ECO_DIR)/eco_finish/$(TOP).odb $(ECO_MODE_SDCS)
	@mkdir -p $(ECO_HANDOFF)
	@rm -f $(filter-out $(ECO_MODE_SDCS),$(wildcard $(ECO_HANDOFF)/constraints/*))
	@cp $(ECO_VIEWS) $(ECO_HANDOFF)/
	@cp $(addprefix $(ECO_DIR)/eco_finish/$(TOP),.gds .def .v .spef .sdc) $(ECO_HANDOFF)/
	@cp $(ECO_DIR)/eco_finish/scan_chains.txt $(ECO_HANDOFF)/$(TOP)_scan_chains.txt
	@LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILE=$(ECO_HANDOFF)/$(TOP).lef \
	  LIB_FILES="$(addprefix $(ECO_HANDOFF)/$(TOP),_ss.lib _tt.lib _ff.lib)" NETLIST=$(ECO_HANDOFF)/$(TOP).v \
	  MACRO_LEFS="$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef" MACRO_LIBS="$(SRAM_LIB) $(TILE_ABSTRACT)/$(TILE)_ff.lib" \
	  MODE_SDCS="$(ECO_MODE_SDCS)" timeout 600 $(PNR_RUN) scripts/check_views.tcl \
	  > $(ECO_DIR)/eco_abstract/check_views.log 2>&1; \
	  status=$$?; \
	  grep '^check_views' $(ECO_DIR)/eco_abstract/check_views.log || tail -5 $(ECO_DIR)/eco_abstract/check_views.log; \
	  [ $$status -eq 0 ] && grep -q '^check_views $(TOP) PASS' $(ECO_DIR)/eco_abstract/check_views.log
	@echo "hand-off of the ECO'd $(TOP): $(ECO_HANDOFF)"; ls $(ECO_HANDOFF)
.PHONY: handoff-eco

# picture of the ECO'd top
$(eval $(call picture_rules,$(TOP),eco_finish,$(SRAM_LEF) $(OUT)/$(TILE)/abstract/$(TILE).lef,2400))

# Equivalence of the ECO'd top's layout netlist with the patched RTL. The
# layout keeps the base synthesis's register names, and the check's hints are
# the patched synthesis's, so registers that the two named otherwise are
# renamed in the check's copy of the netlist.
$(ECO_DIR)/eco_equiv_names.txt: $(OUT)/$(TOP)/synth/$(TOP).v $(ECO_DIR)/eco_synth/$(TOP).v scripts/register_map.tcl
	@tclsh scripts/register_map.tcl $(OUT)/$(TOP)/synth/registers.tsv $(ECO_DIR)/eco_synth/registers.tsv > $@.part
	@mv $@.part $@

$(eval $(call equiv_rules,$(TOP),equiv-eco,eco_finish,$(ECO_TOP_RTL),$(TILE),$(SRAM_LIB),$(ECO_DIR)/eco_equiv,$(ECO_DIR)/eco_synth,$(ECO_DIR)/eco_equiv_names.txt))

# Own checks that read the top, run on the ECO'd top, its sign-off reports and
# the patched RTL. The tile's own checks are those of the base run.
$(eval $(call check_floorplan_rules,$(TOP),check-floorplan-eco-final,eco_finish,$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef))

ECO_OWN_CHECKS ?= check-slvt-top check-scan-top check-reset-x check-reset-x-netlist check-ir-total \
  check-flat-timing check-floorplan-eco-final equiv-eco
ECO_OWN_VARIABLES = TOP_CHECK_STAGE=eco_finish TILE_CHECK_STAGE=finish OWN_DIR=$(OUT)/own_checks_eco \
  TOP_SIGNOFF=$(OUT)/signoff/$(TOP)_eco \
  RESET_X_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(patsubst tb/%,$(ECO_SRC)/tb/%,$(RESET_X_RTL)))"

eco-own-checks: $(ECO_SRC)/applied
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_OWN_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO'd top failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO'd top passed"
.PHONY: eco-own-checks

# the column of the ECO'd top, with the cells that the ECO added highlighted
$(ECO_DIR)/eco_finish/column.png: $(ECO_DIR)/eco_finish/$(TOP).odb flow/eco/picture.tcl flow/common/palette.py
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_DIR)/eco_finish/$(TOP).def IMAGE=$(ECO_DIR)/eco_finish/column_rgb.png \
	  ADDED_CELLS=$(ECO_DIR)/eco_route/added_cells.txt PIXELS=900 \
	  LEF_FILES="$(CELL_LEFS) $(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef" \
	  openroad -gui -no_init -no_splash -exit flow/eco/picture.tcl > $(ECO_DIR)/eco_finish/column_picture.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/eco_finish/column_picture.log; exit 1; }
	@klayout -zz -rd source=$(ECO_DIR)/eco_finish/column_rgb.png -rd target=$@ -r flow/common/palette.py \
	  >> $(ECO_DIR)/eco_finish/column_picture.log 2>&1

eco-picture: $(ECO_DIR)/eco_finish/column.png
.PHONY: eco-picture

# Worst paths through the cells that the ECO added, at SS and FF, one corner a
# session, for the run record
ECO_PATHS := $(addprefix $(ECO_DIR)/eco_finish/reports/eco_paths_,SS.rpt FF.rpt)

$(ECO_PATHS) &: $(ECO_DIR)/eco_finish/$(TOP).odb flow/eco/paths.tcl
	@for corner in slow fast; do \
	  LEVEL=$(TOP) STAGE_DIR=$(ECO_DIR)/eco_finish INPUT_DB=$(ECO_DIR)/eco_finish/$(TOP).odb \
	    INPUT_SPEF=$(ECO_DIR)/eco_finish/$(TOP).spef ADDED_CELLS=$(ECO_DIR)/eco_route/added_cells.txt \
	    SDC_FILE=$(ROOT)/constraints/$(TOP).sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow \
	    THREADS=$(THREADS) CORNER=$$corner $(TOP_STAGE_ENV) \
	    $(PNR_RUN) flow/eco/paths.tcl > $(ECO_DIR)/eco_finish/paths_$$corner.log 2>&1 \
	    || { tail -10 $(ECO_DIR)/eco_finish/paths_$$corner.log; exit 1; }; \
	done

eco-paths: $(ECO_PATHS)
.PHONY: eco-paths

# the patched bench
-include eco/bench.mk
