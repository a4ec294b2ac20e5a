# Vaquita-DSU build: synthesis and layout of the tile partition and the top

THREADS ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
# ENGINES overrides the tile's RTL default, for cell counts only
# (make synth-tile ENGINES=4 BUILD=build/engines_4)
ENGINES ?=

# Speed grade. Left empty, make builds the 900 MHz line. GRADE=1ghz builds the
# 1 GHz grade from constraint files and settings of its own (constraints/
# LEVEL_1ghz*.sdc, flow/LEVEL/settings_1ghz.tcl); make grade-TARGET runs
# TARGET so, in a build folder of its own.
GRADE ?=
GRADE_TAG := $(if $(GRADE),_$(GRADE))
GRADE_SETTINGS_tile := $(if $(GRADE),flow/tile/settings$(GRADE_TAG).tcl)
GRADE_SETTINGS_top := $(if $(GRADE),flow/top/settings$(GRADE_TAG).tcl)
ifneq ($(GRADE),)
export GRADE
TB_PERIOD_NS ?= 1.0
endif

TILE := dsu_tile
TOP := vaquita_dsu
ROOT := $(CURDIR)
OUT := $(ROOT)/$(BUILD)

include tools/tools.mk
include eco/sources.mk

# the 1 GHz grade, under $(BUILD)/1ghz
grade-%: FORCE
	@$(MAKE) --no-print-directory GRADE=1ghz BUILD=$(BUILD)/1ghz $*

.DELETE_ON_ERROR:
.PHONY: all FORCE synth-tile synth-top abstract-tile ci-flow finish-tile
all: place-top
FORCE:

# kit files outside the cell libraries
SRAM := fakeregfile_128x64
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# RTL of each level; the top reads the tile as a black box
TILE_RTL := $(shell tclsh scripts/rtl_files.tcl rtl $(TILE) 2>/dev/null)
TOP_RTL := $(shell tclsh scripts/rtl_files.tcl rtl $(TOP) $(TILE) 2>/dev/null)

# Synthesis
# synth_rules LEVEL,TARGET,RTL,BLACK_BOXES,MACRO_LIBS,MACRO_LEFS,PARAMETERS[,TOP_FILE]
define synth_rules
$(OUT)/$(1)/synth/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ $(3) constraints/$(1)$(GRADE_TAG).sdc tools/synth.tcl -- "$(7)" "$(5)"

$(OUT)/$(1)/synth/$(1).v: $(OUT)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1): $(OUT)/$(1)/synth/synth.log"
	@rm -rf $(OUT)/$(1)/synth/stages $(OUT)/$(1)/synth/hints
	@LEVEL=$(1) SYNTH_DIR=$(OUT)/$(1)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(3)" TOP_RTL=$(if $(8),$(8),rtl/$(1).sv) BLACK_BOXES="$(4)" \
	  MACRO_LIBS="$(5)" MACRO_LEFS="$(6)" RTL_PARAMETERS="$(7)" \
	  SDC_FILE=$(ROOT)/constraints/$(1)$(GRADE_TAG).sdc SDC_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH_RUN) > $(OUT)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/synth/synth.log; exit 1; }
	@tclsh scripts/cell_count.tcl $$@ $(CELL_LEFS) $(6) > $(OUT)/$(1)/synth/cells_by_unit.rpt
	@cat $(OUT)/$(1)/synth/cells_by_unit.rpt

$(2): $(OUT)/$(1)/synth/$(1).v
endef

# The tile is as released: from rtl/ in the 900 MHz line, and in the grade
# from release 1.2's copy, whose patch leaves the tile's modules as they are.
# The top of each line is built from its own patched copy (eco/sources.mk).
ifneq ($(GRADE),)
TILE_SYNTH_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))
$(OUT)/$(TILE)/synth/inputs.sha: $(ECO_SRC)/applied
else
TILE_SYNTH_RTL = $(TILE_RTL)
endif
TOP_SYNTH_RTL = $(patsubst rtl/%,$(TOP_SRC)/rtl/%,$(TOP_RTL))
TOP_SYNTH_FILE = $(TOP_SRC)/rtl/$(TOP).sv
$(OUT)/$(TOP)/synth/inputs.sha: $(TOP_SRC)/applied

$(eval $(call synth_rules,$(TILE),synth-tile,$(TILE_SYNTH_RTL),,,,$(if $(ENGINES),ENGINES=$(ENGINES))))
$(eval $(call synth_rules,$(TOP),synth-top,$(TOP_SYNTH_RTL),$(TILE),$(SRAM_LIB),$(SRAM_LEF),,$(TOP_SYNTH_FILE)))

# Layout stages
# Each stage reads the previous checkpoint and writes its own .odb and .def,
# reports and log under build/LEVEL/STAGE.
# stage_rules LEVEL,FLOW,STAGE,PREVIOUS,PREVIOUS_RESULT,EXTRA_INPUTS,EXTRA_ENVIRONMENT
define stage_rules
$(OUT)/$(1)/$(3)/inputs.sha: $(OUT)/$(1)/$(4)/inputs.sha $(6) FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ $$< $(sort $(wildcard flow/common/*.tcl)) flow/$(2)/settings.tcl $(GRADE_SETTINGS_$(2)) flow/$(2)/$(3).tcl constraints/$(1)$(GRADE_TAG).sdc $(6)

$(OUT)/$(1)/$(3)/$(1).odb: $(OUT)/$(1)/$(3)/inputs.sha | $(5)
	@echo "$(3) of $(1): $(OUT)/$(1)/$(3)/$(3).log"
	@rm -f $$@ $(OUT)/$(1)/$(3)/$(1).def
	@mkdir -p $(OUT)/$(1)/$(3)/reports
	@LEVEL=$(1) STAGE=$(3) STAGE_DIR=$(OUT)/$(1)/$(3) INPUT_DB=$(OUT)/$(1)/$(4)/$(1).odb \
	  NETLIST=$(OUT)/$(1)/synth/$(1).v SDC_FILE=$(ROOT)/constraints/$(1)$(GRADE_TAG).sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow HOOK_DIR=$(PNR_HOOKS) THREADS=$(THREADS) $(7) \
	  $(PNR_RUN) flow/$(2)/$(3).tcl > $(OUT)/$(1)/$(3)/$(3).log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/$(3)/$(3).log; exit 1; }
	@test -f $(OUT)/$(1)/$(3)/$(1).def
	@cat $(OUT)/$(1)/$(3)/reports/summary.rpt 2>/dev/null || true

$(3)-$(2): $(OUT)/$(1)/$(3)/$(1).odb
.PHONY: $(3)-$(2)
endef

# Layout picture, drawn from the stage's DEF by OpenROAD and stored with a
# palette by KLayout, so that it stays small
# picture_rules LEVEL,STAGE,EXTRA_LEFS,PIXELS
define picture_rules
$(OUT)/$(1)/$(2)/$(1).png: $(OUT)/$(1)/$(2)/$(1).odb flow/common/picture.tcl flow/common/palette.py
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(OUT)/$(1)/$(2)/$(1).def IMAGE=$(OUT)/$(1)/$(2)/$(1)_rgb.png \
	  PIXELS=$(4) LEF_FILES="$(CELL_LEFS) $(3)" openroad -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(OUT)/$(1)/$(2)/picture.log 2>&1
	@klayout -zz -rd source=$(OUT)/$(1)/$(2)/$(1)_rgb.png -rd target=$$@ -r flow/common/palette.py \
	  >> $(OUT)/$(1)/$(2)/picture.log 2>&1
endef

$(eval $(call stage_rules,$(TILE),tile,floorplan,synth,$(OUT)/$(TILE)/synth/$(TILE).v,,))
$(eval $(call stage_rules,$(TILE),tile,pdn,floorplan,$(OUT)/$(TILE)/floorplan/$(TILE).odb,,))
$(eval $(call stage_rules,$(TILE),tile,gpl,pdn,$(OUT)/$(TILE)/pdn/$(TILE).odb,,))
$(eval $(call stage_rules,$(TILE),tile,place,gpl,$(OUT)/$(TILE)/gpl/$(TILE).odb,,))
$(eval $(call picture_rules,$(TILE),place,,760))
place-tile: $(OUT)/$(TILE)/place/$(TILE).png $(OUT)/$(TILE)/place/scan_chains.txt

# Clock tree, routing and finish repair timing with the slow and fast
# libraries in one session.
TILE_LATE_ENV := CORNERS="slow fast"
$(eval $(call stage_rules,$(TILE),tile,cts,place,$(OUT)/$(TILE)/place/$(TILE).odb,,$(TILE_LATE_ENV)))
$(eval $(call stage_rules,$(TILE),tile,route,cts,$(OUT)/$(TILE)/cts/$(TILE).odb,,$(TILE_LATE_ENV)))
$(eval $(call stage_rules,$(TILE),tile,finish,route,$(OUT)/$(TILE)/route/$(TILE).odb,flow/common/gds.py,$(TILE_LATE_ENV)))
$(eval $(call picture_rules,$(TILE),finish,,760))

# Scan chain order of a stitched stage, for the shift simulation
# chain_rules LEVEL,STAGE
define chain_rules
$(OUT)/$(1)/$(2)/scan_chains.txt: $(OUT)/$(1)/$(2)/$(1).odb scripts/scan_chains.tcl
	@DEF_FILE=$(OUT)/$(1)/$(2)/$(1).def CHAIN_FILE=$$@.part LEF_FILES="$(CELL_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/scan_chains.tcl > $(OUT)/$(1)/$(2)/scan_chains.log 2>&1 \
	  || { grep -v '^\[INFO' $(OUT)/$(1)/$(2)/scan_chains.log; exit 1; }
	@mv $$@.part $$@
	@grep '^chain' $(OUT)/$(1)/$(2)/scan_chains.log
endef

$(eval $(call chain_rules,$(TILE),place))
$(eval $(call chain_rules,$(TILE),finish))
scan-chains-tile: $(OUT)/$(TILE)/finish/scan_chains.txt
finish-tile: $(OUT)/$(TILE)/finish/$(TILE).png $(OUT)/$(TILE)/finish/scan_chains.txt
.PHONY: scan-chains-tile

# CI: the tile from synthesis through global placement. The stage stops on
# an endpoint without a timing check, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(OUT)/$(TILE)/gpl/$(TILE).odb \
	  || { echo "ci-flow: FAILED (the stage's log is named above)"; exit 1; }; \
	echo "ci-flow: passed in $$(($$(date +%s) - start)) s"

# Tile views for the top, from the finished tile: LEF, and Liberty at each
# corner in a session of its own
TILE_VIEWS := $(addprefix $(OUT)/$(TILE)/abstract/$(TILE),.lef _ss.lib _tt.lib _ff.lib)

$(OUT)/$(TILE)/abstract/inputs.sha: $(OUT)/$(TILE)/finish/inputs.sha FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $< $(sort $(wildcard flow/common/*.tcl)) $(GRADE_SETTINGS_tile) flow/tile/abstract.tcl constraints/$(TILE)$(GRADE_TAG).sdc constraints/$(TILE)$(GRADE_TAG).views.sdc

$(TILE_VIEWS) &: $(OUT)/$(TILE)/abstract/inputs.sha | $(OUT)/$(TILE)/finish/$(TILE).odb
	@echo "views of $(TILE): $(OUT)/$(TILE)/abstract/"
	@for corner in slow typical fast; do \
	  LEVEL=$(TILE) STAGE=abstract STAGE_DIR=$(OUT)/$(TILE)/abstract INPUT_DB=$(OUT)/$(TILE)/finish/$(TILE).odb \
	    INPUT_SPEF=$(OUT)/$(TILE)/finish/$(TILE).spef \
	    SDC_FILE=$(ROOT)/constraints/$(TILE)$(GRADE_TAG).sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow \
	    HOOK_DIR=$(PNR_HOOKS) THREADS=$(THREADS) CORNER=$$corner \
	    $(PNR_RUN) flow/tile/abstract.tcl > $(OUT)/$(TILE)/abstract/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(OUT)/$(TILE)/abstract/abstract_$$corner.log; exit 1; }; \
	done

abstract-tile: $(TILE_VIEWS)

# Mode SDCs of the hand-off, one for each mode in the level's sign-off
# configuration. Each is written from the finished layout's timing session,
# where the sign-off helper has resolved the clock references to registers,
# so the file is read without the helper. The session holds the slow and fast
# corners, as the finish does, so the reference register is the one nearest
# the mean arrival at both.
# mode_sdc_rules LEVEL,MODE,SDC_FILES,EXTRA_ENVIRONMENT
define mode_sdc_rules
$(OUT)/handoff/$(1)/constraints/$(1).$(2).sdc: $(OUT)/$(1)/finish/$(1).odb $(3) constraints/$(1)$(GRADE_TAG).sdc \
  scripts/write_mode_sdc.tcl $(SIGNOFF_DIR)/sdc.tcl
	@mkdir -p $$(@D) $(OUT)/$(1)/abstract
	@LEVEL=$(1) STAGE_DIR=$(OUT)/$(1)/abstract INPUT_DB=$(OUT)/$(1)/finish/$(1).odb \
	  INPUT_SPEF=$(OUT)/$(1)/finish/$(1).spef MODE_SDC="$(3)" OUTPUT=$$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) $(4) \
	  $(PNR_RUN) scripts/write_mode_sdc.tcl > $(OUT)/$(1)/abstract/sdc_$(2).log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/abstract/sdc_$(2).log; exit 1; }
endef

# sign-off modes of a level, each as NAME=SDC[,SDC...]
comma := ,
signoff_modes = $(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
  print(*(mode["name"] + "=" + ",".join(mode["sdc"]) for mode in modes))' signoff/$(1).toml)
mode_name = $(firstword $(subst =, ,$(1)))
mode_files = $(subst $(comma), ,$(lastword $(subst =, ,$(1))))

# Hand-off views of the tile, with the mode SDCs alone in constraints/. The
# views are then read back, from the paths below unless make is given others.
HANDOFF := $(OUT)/handoff/$(TILE)
HANDOFF_TILE_LEF ?= $(HANDOFF)/$(TILE).lef
HANDOFF_TILE_LIBS ?= $(addprefix $(HANDOFF)/$(TILE),_ss.lib _tt.lib _ff.lib)
HANDOFF_TILE_NETLIST ?= $(HANDOFF)/$(TILE).v
TILE_MODES := $(call signoff_modes,$(TILE)$(GRADE_TAG))
TILE_MODE_SDCS := $(foreach mode,$(TILE_MODES),$(HANDOFF)/constraints/$(TILE).$(call mode_name,$(mode)).sdc)
HANDOFF_TILE_SDCS ?= $(TILE_MODE_SDCS)
$(foreach mode,$(TILE_MODES),$(eval $(call mode_sdc_rules,$(TILE),$(call mode_name,$(mode)),$(call mode_files,$(mode)),$(TILE_LATE_ENV))))

handoff-tile: $(TILE_VIEWS) $(OUT)/$(TILE)/finish/$(TILE).odb $(OUT)/$(TILE)/finish/scan_chains.txt $(TILE_MODE_SDCS)
	@mkdir -p $(HANDOFF)
	@rm -f $(filter-out $(TILE_MODE_SDCS),$(wildcard $(HANDOFF)/constraints/*))
	@cp $(TILE_VIEWS) $(HANDOFF)/
	@cp $(addprefix $(OUT)/$(TILE)/finish/$(TILE),.gds .v .spef .sdc) $(HANDOFF)/
	@cp $(OUT)/$(TILE)/finish/scan_chains.txt $(HANDOFF)/$(TILE)_scan_chains.txt
	@LEVEL=$(TILE) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILE=$(HANDOFF_TILE_LEF) LIB_FILES="$(HANDOFF_TILE_LIBS)" \
	  NETLIST=$(HANDOFF_TILE_NETLIST) MODE_SDCS="$(HANDOFF_TILE_SDCS)" timeout 600 $(PNR_RUN) scripts/check_views.tcl \
	  > $(OUT)/$(TILE)/abstract/check_views.log 2>&1; \
	  status=$$?; \
	  grep '^check_views' $(OUT)/$(TILE)/abstract/check_views.log || tail -5 $(OUT)/$(TILE)/abstract/check_views.log; \
	  [ $$status -eq 0 ] && grep -q '^check_views $(TILE) PASS' $(OUT)/$(TILE)/abstract/check_views.log
	@echo "hand-off of $(TILE): $(HANDOFF)"; ls $(HANDOFF)
.PHONY: handoff-tile

# Feed points of the tile's IR analysis at the top's M6 crossings. The file is
# committed for the sign-off configuration, and make signoff fails when the
# finished tile would give other points.
TILE_IR_SOURCES := signoff/$(TILE).ir_sources.toml
$(OUT)/$(TILE)/finish/ir_sources.toml: $(OUT)/$(TILE)/finish/$(TILE).odb scripts/tile_ir_sources.tcl flow/top/settings.tcl
	@LEF_FILES="$(CELL_LEFS)" DEF_FILE=$(OUT)/$(TILE)/finish/$(TILE).def TOP_SETTINGS=flow/top/settings.tcl OUTPUT=$@ \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/tile_ir_sources.tcl

tile-ir-sources: $(OUT)/$(TILE)/finish/ir_sources.toml
	@cp $< $(TILE_IR_SOURCES)
	@echo "wrote $(TILE_IR_SOURCES)"

check-tile-ir-sources: $(OUT)/$(TILE)/finish/ir_sources.toml
	@cmp -s $< $(TILE_IR_SOURCES) && echo "tile IR feed points PASS, $(TILE_IR_SOURCES) matches the finished tile" \
	  || { echo "tile IR feed points FAIL, $(TILE_IR_SOURCES) differs from $<: run make tile-ir-sources"; exit 1; }
.PHONY: tile-ir-sources check-tile-ir-sources

# Feed points of the top's IR analysis, nine under each bump pad, from the bump
# and M9 settings and the floorplan's die. The file is committed for the
# sign-off configuration, and make signoff fails when the settings would give
# other points.
TOP_IR_SOURCES := signoff/$(TOP).ir_sources.toml
TOP_IR_SETTINGS ?= flow/top/settings.tcl
$(OUT)/$(TOP)/floorplan/ir_sources.toml: $(OUT)/$(TOP)/floorplan/$(TOP).odb FORCE
	@DEF_FILE=$(OUT)/$(TOP)/floorplan/$(TOP).def TOP_SETTINGS=$(TOP_IR_SETTINGS) OUTPUT=$@.part \
	  tclsh scripts/top_ir_sources.tcl
	@mv $@.part $@

top-ir-sources: $(OUT)/$(TOP)/floorplan/ir_sources.toml
	@cp $< $(TOP_IR_SOURCES)
	@echo "wrote $(TOP_IR_SOURCES)"

check-top-ir-sources: $(OUT)/$(TOP)/floorplan/ir_sources.toml
	@cmp -s $< $(TOP_IR_SOURCES) && echo "top IR feed points PASS, $(TOP_IR_SOURCES) matches the settings" \
	  || { echo "top IR feed points FAIL, $(TOP_IR_SOURCES) differs from $<: run make top-ir-sources"; exit 1; }
.PHONY: top-ir-sources check-top-ir-sources

# Top stages, from the tile's abstract
TILE_ABSTRACT := $(OUT)/$(TILE)/abstract
TOP_STAGE_ENV := MACRO_LEFS="$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef" \
  MACRO_LIBS_SS="$(SRAM_LIB) $(TILE_ABSTRACT)/$(TILE)_ss.lib" \
  MACRO_LIBS_TT="$(SRAM_LIB) $(TILE_ABSTRACT)/$(TILE)_tt.lib" \
  MACRO_LIBS_FF="$(SRAM_LIB) $(TILE_ABSTRACT)/$(TILE)_ff.lib"
TOP_FLOORPLAN_INPUTS += $(OUT)/$(TILE)/abstract/inputs.sha

-include flow/top/top.mk

$(eval $(call stage_rules,$(TOP),top,floorplan,synth,$(OUT)/$(TOP)/synth/$(TOP).v $(TILE_VIEWS),$(TOP_FLOORPLAN_INPUTS),$(TOP_STAGE_ENV)))
$(eval $(call stage_rules,$(TOP),top,pdn,floorplan,$(OUT)/$(TOP)/floorplan/$(TOP).odb,$(TOP_PDN_INPUTS),$(TOP_STAGE_ENV)))
$(eval $(call stage_rules,$(TOP),top,place,pdn,$(OUT)/$(TOP)/pdn/$(TOP).odb,$(TOP_PLACE_INPUTS),$(TOP_STAGE_ENV)))
$(eval $(call picture_rules,$(TOP),place,$(SRAM_LEF) $(OUT)/$(TILE)/abstract/$(TILE).lef,2400))
place-top: $(OUT)/$(TOP)/place/$(TOP).png

# Top: scan stitching and clock trees, routing and finish, repaired at the
# slow and fast corners in one session. The finish merges the routed tile's
# GDS.
TOP_LATE_ENV := $(TOP_STAGE_ENV) CORNERS="slow fast" TILE_GDS=$(OUT)/$(TILE)/finish/$(TILE).gds
TOP_CTS_INPUTS += flow/top/scan.tcl flow/top/clock_report.tcl
TOP_FINISH_INPUTS += flow/top/scan.tcl flow/top/clock_report.tcl flow/top/merge_gds.py
$(eval $(call stage_rules,$(TOP),top,cts,place,$(OUT)/$(TOP)/place/$(TOP).odb,$(TOP_CTS_INPUTS),$(TOP_LATE_ENV)))
$(eval $(call stage_rules,$(TOP),top,route,cts,$(OUT)/$(TOP)/cts/$(TOP).odb,,$(TOP_LATE_ENV)))
$(eval $(call stage_rules,$(TOP),top,finish,route,$(OUT)/$(TOP)/route/$(TOP).odb,$(TOP_FINISH_INPUTS),$(TOP_LATE_ENV)))
$(eval $(call picture_rules,$(TOP),finish,$(SRAM_LEF) $(OUT)/$(TILE)/abstract/$(TILE).lef,2400))
finish-top: $(OUT)/$(TOP)/finish/$(TOP).png

# Top views for chip integration, from the finished top: LEF, and Liberty at
# each corner in a session of its own
TOP_VIEWS := $(addprefix $(OUT)/$(TOP)/abstract/$(TOP),.lef _ss.lib _tt.lib _ff.lib)

$(OUT)/$(TOP)/abstract/inputs.sha: $(OUT)/$(TOP)/finish/inputs.sha FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $< $(sort $(wildcard flow/common/*.tcl)) flow/top/settings.tcl $(GRADE_SETTINGS_top) flow/top/abstract.tcl constraints/$(TOP)$(GRADE_TAG).sdc constraints/$(TOP)$(GRADE_TAG).views.sdc

$(TOP_VIEWS) &: $(OUT)/$(TOP)/abstract/inputs.sha | $(OUT)/$(TOP)/finish/$(TOP).odb
	@echo "views of $(TOP): $(OUT)/$(TOP)/abstract/"
	@for corner in slow typical fast; do \
	  LEVEL=$(TOP) STAGE=abstract STAGE_DIR=$(OUT)/$(TOP)/abstract INPUT_DB=$(OUT)/$(TOP)/finish/$(TOP).odb \
	    INPUT_SPEF=$(OUT)/$(TOP)/finish/$(TOP).spef \
	    SDC_FILE=$(ROOT)/constraints/$(TOP)$(GRADE_TAG).sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ROOT)/flow \
	    HOOK_DIR=$(PNR_HOOKS) THREADS=$(THREADS) CORNER=$$corner $(TOP_STAGE_ENV) \
	    $(PNR_RUN) flow/top/abstract.tcl > $(OUT)/$(TOP)/abstract/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(OUT)/$(TOP)/abstract/abstract_$$corner.log; exit 1; }; \
	done

# Hand-off views of the top, with the mode SDCs and the read-back as for the
# tile
HANDOFF_TOP := $(OUT)/handoff/$(TOP)
HANDOFF_TOP_LEF ?= $(HANDOFF_TOP)/$(TOP).lef
HANDOFF_TOP_LIBS ?= $(addprefix $(HANDOFF_TOP)/$(TOP),_ss.lib _tt.lib _ff.lib)
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP)/$(TOP).v
TOP_MODES := $(call signoff_modes,$(TOP)$(GRADE_TAG))
TOP_MODE_SDCS := $(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/constraints/$(TOP).$(call mode_name,$(mode)).sdc)
HANDOFF_TOP_SDCS ?= $(TOP_MODE_SDCS)
$(foreach mode,$(TOP_MODES),$(eval $(call mode_sdc_rules,$(TOP),$(call mode_name,$(mode)),$(call mode_files,$(mode)),$(TOP_LATE_ENV))))

handoff-top: $(TOP_VIEWS) $(OUT)/$(TOP)/finish/$(TOP).odb $(TOP_MODE_SDCS)
	@mkdir -p $(HANDOFF_TOP)
	@rm -f $(filter-out $(TOP_MODE_SDCS),$(wildcard $(HANDOFF_TOP)/constraints/*))
	@cp $(TOP_VIEWS) $(HANDOFF_TOP)/
	@cp $(addprefix $(OUT)/$(TOP)/finish/$(TOP),.gds .def .v .spef .sdc) $(HANDOFF_TOP)/
	@cp $(OUT)/$(TOP)/finish/scan_chains.txt $(HANDOFF_TOP)/$(TOP)_scan_chains.txt
	@LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILE=$(HANDOFF_TOP_LEF) LIB_FILES="$(HANDOFF_TOP_LIBS)" \
	  NETLIST=$(HANDOFF_TOP_NETLIST) MACRO_LEFS="$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef" \
	  MACRO_LIBS="$(SRAM_LIB) $(TILE_ABSTRACT)/$(TILE)_ff.lib" MODE_SDCS="$(HANDOFF_TOP_SDCS)" \
	  timeout 600 $(PNR_RUN) scripts/check_views.tcl > $(OUT)/$(TOP)/abstract/check_views.log 2>&1; \
	  status=$$?; \
	  grep '^check_views' $(OUT)/$(TOP)/abstract/check_views.log || tail -5 $(OUT)/$(TOP)/abstract/check_views.log; \
	  [ $$status -eq 0 ] && grep -q '^check_views $(TOP) PASS' $(OUT)/$(TOP)/abstract/check_views.log
	@echo "hand-off of $(TOP): $(HANDOFF_TOP)"; ls $(HANDOFF_TOP)
.PHONY: finish-top handoff-top

-include model/model.mk tb/tb.mk
-include tools/equiv.mk scripts/checks.mk
-include scripts/own.mk
-include scripts/grade.mk

# The tile of each line is the released one: its views, DEF, GDS and
# hand-off files must equal those of release 1.2's build in the 900 MHz line,
# and of release 1.3's in the grade. The sums files were written from those
# builds and list their tops too, which are not compared, since each line's
# top is now built again from its patched copy.
RELEASE_VERSION := $(if $(GRADE),1.3,1.2)
RELEASE_LINE := $(if $(GRADE),1 GHz grade,900 MHz line)
RELEASE_SUMS := signoff/release_$(RELEASE_VERSION)$(GRADE_TAG).sha256
RELEASE_TILE_LAYOUTS := $(addprefix $(TILE)/abstract/$(TILE),.lef _ss.lib _tt.lib _ff.lib) \
  $(addprefix $(TILE)/finish/$(TILE),.def .gds)

check-release-sums:
	@cd $(BUILD) && grep -E '^[0-9a-f]{64}  ($(TILE)|handoff/$(TILE))/' $(ROOT)/$(RELEASE_SUMS) > release_tile.sha256 \
	  && sed 's/^[0-9a-f]*  //' release_tile.sha256 | LC_ALL=C sort > release_listed.txt \
	  && { printf '%s\n' $(RELEASE_TILE_LAYOUTS); find handoff/$(TILE) -type f 2>/dev/null; } | LC_ALL=C sort \
	    > release_found.txt; \
	  extra=$$(LC_ALL=C comm -13 release_listed.txt release_found.txt); \
	  changed=$$(sha256sum -c --strict --quiet release_tile.sha256 2>&1); status=$$?; \
	  [ -s release_listed.txt ] || { echo "$(RELEASE_SUMS) lists no file of $(TILE)"; status=1; }; \
	  [ -z "$$extra" ] || echo "$$extra" | sed 's|^|not in $(RELEASE_SUMS): |'; \
	  [ -z "$$changed" ] || echo "$$changed"; \
	  if [ $$status -eq 0 ] && [ -z "$$extra" ]; then \
	    echo "$(RELEASE_LINE) tile PASS, $$(wc -l < release_listed.txt) files equal to $(RELEASE_SUMS)"; \
	  else \
	    echo "$(RELEASE_LINE) tile FAIL, the build differs from $(RELEASE_SUMS)"; exit 1; \
	  fi
.PHONY: check-release-sums

# Sign-off of every level from a clean checkout: the 900 MHz line and the
# 1 GHz grade, each a tile and a top, to GDS and their hand-off views, the
# checks that each line's tile is its release's to the byte, the whole
# sign-off run of each of the four configurations in turn, tile before top,
# the project's own checks on the finished layouts, and the count of the
# cells that the top's stages added. Every step runs even when an earlier one
# fails, and the target fails if any did. The runs apply the release bars, so
# an open item fails them instead of leaving them open.
SIGNOFF_CORES ?= 4
SIGNOFF_RELEASE ?= --release
GRADE_OUT := $(BUILD)/1ghz
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory handoff-tile handoff-top || failed="$$failed layout"; \
	$(MAKE) --no-print-directory check-release-sums || failed="$$failed release-sums"; \
	$(MAKE) --no-print-directory grade-handoff-tile grade-handoff-top || failed="$$failed layout-1ghz"; \
	$(MAKE) --no-print-directory grade-check-release-sums || failed="$$failed release-sums-1ghz"; \
	$(MAKE) --no-print-directory check-tile-ir-sources || failed="$$failed tile-ir-sources"; \
	$(MAKE) --no-print-directory check-top-ir-sources || failed="$$failed top-ir-sources"; \
	$(MAKE) --no-print-directory grade-check-tile-ir-sources || failed="$$failed tile-ir-sources-1ghz"; \
	$(MAKE) --no-print-directory grade-check-top-ir-sources || failed="$$failed top-ir-sources-1ghz"; \
	signoff run signoff/$(TILE).toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TILE) || failed="$$failed $(TILE)"; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP) || failed="$$failed $(TOP)"; \
	signoff run signoff/$(TILE)_1ghz.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_CORES) --out $(GRADE_OUT)/signoff/$(TILE)_1ghz \
	  || failed="$$failed $(TILE)_1ghz"; \
	signoff run signoff/$(TOP)_1ghz.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_CORES) --out $(GRADE_OUT)/signoff/$(TOP)_1ghz \
	  || failed="$$failed $(TOP)_1ghz"; \
	$(MAKE) --no-print-directory own-checks check-floorplan-tile-final check-floorplan-top-final equiv-top-final \
	  TILE_CHECK_STAGE=finish TOP_CHECK_STAGE=finish || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory grade-own-checks-1ghz || failed="$$failed own-checks-1ghz"; \
	$(MAKE) --no-print-directory count-top-buffers || failed="$$failed count-top-buffers"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"
