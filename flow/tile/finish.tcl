# dsu_tile finish: fill, final database, parasitics, netlist, constraints and GDS

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

set ::clock_tree_built 1
load_checkpoint
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
hook finish_end

# Extraction drops the router's patches, so the database and DEF are written
# before it.
save_checkpoint

# parasitics and timing on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef
report_stage

# netlist and constraints for the hand-off
# The fill cells hold no logic, and there are about 100,000 of them.
write_verilog -remove_cells $filler_cells $stage_dir/$level.v
write_sdc $stage_dir/$level.sdc

# GDS: the routed DEF with the kit's cell layouts, merged by KLayout
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavour {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
exec klayout -zz -rd def_file=$stage_dir/$level.def -rd out=$stage_dir/$level.gds \
  -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join $lef_files] -rd gds=[join $gds_files] \
  -r $::env(FLOW_DIR)/common/gds.py >@ stdout 2>@ stderr
