# dsu_tile partition, 1 GHz grade (ps, fF): the flow's constraints, and the body of the sign-off modes

# The shift mode sets scan_shift before it reads this file. Left unset, we get
# the functional period and budgets with scan_en free, so that the flow also
# repairs hold on shift paths.
if {![info exists scan_shift]} {
  set scan_shift 0
}

# clk
set clk_period [expr {$scan_shift ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drivers and loads
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set tile_clock [at_mean_arrival clk]

# issue and return buses
# The top drives issue_* and ret_ready from registers in its center column and
# takes ret_* into its return registers, up to three tiles (about 320 um) away.
# At SS a flop's clock-to-output is about 100 ps and a repeated M6 wire about
# 70 ps per 100 um. Both budgets carry the 5% late derate and 25 ps of skew
# between the column's registers and ours.
#   input:  (100 clock-to-output + 225 wire + 50 branch to six tiles) * 1.05 + 25 = 420
#   output: (225 wire + 30 setup of the return register) * 1.05 + 25 = 300
# ret_ready has no branch, so the issue figure covers it.
set bus_inputs [get_ports {issue_valid issue_data* ret_ready}]
set bus_outputs [get_ports {ret_valid ret_data*}]
set bus_input_budget [expr {$scan_shift ? 0.4 * $clk_period : 420}]
set bus_output_budget [expr {$scan_shift ? 0.4 * $clk_period : 300}]
set_input_delay {*}$tile_clock -min 0 $bus_inputs
set_input_delay {*}$tile_clock -max $bus_input_budget $bus_inputs
set_output_delay {*}$tile_clock -min 0 $bus_outputs
set_output_delay {*}$tile_clock -max $bus_output_budget $bus_outputs

# reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]
set test_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$tile_clock -min 0 $test_inputs
set_input_delay {*}$tile_clock -max $test_budget $test_inputs
set_output_delay {*}$tile_clock -min 0 $test_outputs
set_output_delay {*}$tile_clock -max $test_budget $test_outputs
