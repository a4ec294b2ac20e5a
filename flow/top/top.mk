# Inputs of the top's layout stages beyond their scripts, settings and SDC

# kit files that the scripts read by themselves
TOP_FLOORPLAN_INPUTS += $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(SRAM_LEF)
TOP_PLACE_INPUTS += $(SRAM_LIB)
