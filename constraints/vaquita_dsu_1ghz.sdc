# Vaquita-DSU top level, 1 GHz grade (ps, fF): the flow's constraints, and the body of the sign-off modes

# The shift mode sets scan_shift before it reads this file. Left unset, we get
# the functional periods and budgets with scan_en free, which is what the flow
# wants so that shift paths still get hold repair.
if {![info exists scan_shift]} {
  set scan_shift 0
}

# clk
set clk_period [expr {$scan_shift ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
set cfg_clk_period [expr {$scan_shift ? 10000 : 4000}]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The reorder SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

# core request and result ports
set core_inputs [get_ports {req*_valid req*_data* res*_ready}]
set core_outputs [get_ports {req*_ready res*_valid res*_data*}]
set core_budget [expr {$scan_shift ? 0.4 * $clk_period : 500}]
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs

# register port and its reset
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_rst_n}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set register_budget [expr {$scan_shift ? 0.4 * $cfg_clk_period : 1800}]
set_input_delay {*}$register_clock -min 0 $register_inputs
set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_output_delay {*}$register_clock -min 0 $register_outputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs

# core reset, scan enable and the core-clock scan chains (0 to 3)
# scan_en is timed against clk alone. Its paths into the register domain then
# fall under the crossing bound below, which its 40% budget meets.
set core_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_test_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_input_delay {*}$core_clock -max $core_test_budget $core_test_inputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs
set_output_delay {*}$core_clock -max $core_test_budget $core_test_outputs

# register-clock scan chain (4)
set register_test_budget [expr {0.4 * $cfg_clk_period}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[4]}]
set_input_delay {*}$register_clock -max $register_test_budget [get_ports {scan_in[4]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[4]}]
set_output_delay {*}$register_clock -max $register_test_budget [get_ports {scan_out[4]}]

# clock domain crossings
# Every path between clk and cfg_clk ends in a two-stage synchronizer, or in
# the settings copy that a synchronized request loads. We bound them by one
# core period with clock latency ignored, so a settings word has settled
# before its request leaves the synchronizer, and leave out hold, which
# neither kind of endpoint needs.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# status, acknowledge and scan_en into the register domain, with no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# settings word and request into the core domain, under the same bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# and no hold check on them either
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
