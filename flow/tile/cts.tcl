# dsu_tile clock tree, then setup and hold repair at the slow and fast corners

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

load_checkpoint
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# clock tree
hook cts_start
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets now count from the mean clock arrival at our registers, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# repair at both corners
# scan_en keeps the late arrival of the placement stage while we repair.
repair_design
set_input_delay {*}[at_mean_arrival clk] -max $scan_enable_arrival [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_constraints $::env(SDC_FILE)

detailed_placement
hook cts_end
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage
save_checkpoint
