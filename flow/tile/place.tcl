# dsu_tile placement from the global placement: scan chains, port buffers,
# repair at the slow corner and detailed placement

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

load_checkpoint
set_routing_layers -signal $signal_layers -clock $clock_layers

stitch_scan_chains $scan_chains
estimate_parasitics -placement

# port buffers, then slew, load and fanout repair
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner
# The top spends about a third of the cycle bringing scan_en from the west
# edge to the far tiles, so the repair sees scan_en that much later than the
# SDC's budget and builds a shallow tree to the scan and clock-gate enables.
# The SDC is read again afterwards for the reports.
estimate_parasitics -placement
set_input_delay -clock clk -max $scan_enable_arrival [get_ports $scan_enable]
repair_timing -setup
read_constraints $::env(SDC_FILE)
detailed_placement
hook place_end
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage
save_checkpoint
