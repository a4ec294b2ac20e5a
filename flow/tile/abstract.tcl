# dsu_tile abstract for the top: LEF, and Liberty for the session's corner

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# The views come from the constraints without port drivers, because a timing
# model counts the clock port's driver into every arc.
read_db $::env(INPUT_DB)
read_constraints [file rootname $::env(SDC_FILE)].views.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set corner_name [string tolower $corner_tag]
write_timing_model -library_name ${level}_$corner_name $stage_dir/${level}_$corner_name.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
