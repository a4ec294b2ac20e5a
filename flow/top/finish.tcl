# Top level finish: fill, final database, parasitics, netlist, constraints,
# scan chain file and GDS

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/scan.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl

set ::clock_tree_built 1
load_checkpoint
set_input_delay -clock clk -max $scan_enable_arrival [get_ports $scan_enable]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
hook finish_end

# Extraction drops the router's patches, so the database and DEF are written
# before it.
write_top_chains $stage_dir/scan_chains.txt $scan_chain_count
save_checkpoint

# Parasitics and timing on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef
report_stage
report_tile_clocks $stage_dir/reports/clock_tiles.rpt

# Netlist and constraints for the hand-off
write_verilog $stage_dir/$level.v
read_constraints $::env(SDC_FILE)
write_sdc -no_timestamp $stage_dir/$level.sdc

# GDS
# The tiles take the layout of the routed tile, and the cells the kit's. The
# reorder SRAM has no layout in the kit, so it stays an empty cell.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavour {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend lef_files {*}$::env(MACRO_LEFS)
exec klayout -zz -rd def_file=$stage_dir/$level.def -rd out=$stage_dir/$level.gds \
  -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join $lef_files] -rd gds=[join $gds_files] \
  -rd blocks=$::env(TILE_GDS) -rd empty=$sram_cell \
  -r $::env(FLOW_DIR)/top/merge_gds.py >@ stdout 2>@ stderr
