# Inputs of the top's layout stages beyond their scripts, settings and SDC

# kit files that the scripts read by themselves
TOP_FLOORPLAN_INPUTS += $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(SRAM_LEF)
TOP_PLACE_INPUTS += $(SRAM_LIB)

# the router's own additions to the top's stages
TOP_PLACE_INPUTS += $(wildcard $(PNR_HOOKS)/top_*.tcl)

# the grade's spare cells, created in its place stage
TOP_PLACE_INPUTS += $(if $(GRADE),flow/top/spares.tcl)
