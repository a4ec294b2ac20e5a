# Floorplan and scan targets of the placed checkpoints, included by the Makefile

# check_floorplan_rules LEVEL,TARGET,STAGE,MACRO_LEFS
define check_floorplan_rules
$(2): $(OUT)/$(1)/$(3)/$(1).odb
	@mkdir -p $(OUT)/$(1)/$(3)/reports
	@LEVEL=$(1) STAGE=$(3) DEF_FILE=$(OUT)/$(1)/$(3)/$(1).def LEF_FILES="$(CELL_LEFS) $(4)" \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(OUT)/$(1)/$(3)/reports/floorplan_check.rpt 2>&1; \
	  status=$$$$?; \
	  grep -v '^\[INFO' $(OUT)/$(1)/$(3)/reports/floorplan_check.rpt; \
	  exit $$$$status

.PHONY: $(2)
endef

$(eval $(call check_floorplan_rules,$(TILE),check-floorplan-tile,gpl,))
$(eval $(call check_floorplan_rules,$(TOP),check-floorplan-top,place,$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef))

# the same targets on the finished layouts
$(eval $(call check_floorplan_rules,$(TILE),check-floorplan-tile-final,finish,))
$(eval $(call check_floorplan_rules,$(TOP),check-floorplan-top-final,finish,$(SRAM_LEF) $(TILE_ABSTRACT)/$(TILE).lef))
