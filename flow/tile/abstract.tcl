# dsu_tile views for the top: LEF, and Liberty for the session's corner

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# The views come from the constraints without port drivers, because a timing
# model counts the clock port's driver into every arc.
set ::clock_tree_built 1
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
read_constraints [file rootname $::env(SDC_FILE)].views.sdc

set corner_name [string tolower $corner_tag]
write_timing_model -library_name ${level}_$corner_name $stage_dir/${level}_$corner_name.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
