# dsu_tile placement: timing-driven global placement, repair at the slow
# corner and detailed placement

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

load_checkpoint
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
hook place_start
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# port buffers, then slew, load and fanout repair
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
hook place_end
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage
save_checkpoint
