# Top level clock trees and scan stitching, then setup and hold repair at the
# slow and fast corners

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/scan.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl

load_checkpoint
set_dont_use $data_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder puts macros on a tree of their own with the tiles, which is
# balanced to the tiles' insertion delay and so reaches the SRAMs far ahead of
# their registers. Their clock pins are taken off the net here and hung on
# the register tree once it is built.
set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} {
    continue
  }
  set iterms {}
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend iterms $iterm
    $iterm disconnect
  }
  lappend sram_clocks $inst $iterms
}

# Clock trees
# Tiles are sinks with the insertion delay of their timing view, so the tree
# reaches their clock pins early by that much and a tile's bus registers are
# clocked with the column's.
estimate_parasitics -placement
hook cts_start
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Each SRAM gets a clock buffer of its own beside the nearest leaf buffer of
# the register tree. Its two clock pins load 50 fF, which on the leaf net
# itself took the leaf's registers past the clock slew limit. The buffer is
# driven from a net some levels above that leaf, so that the SRAM is clocked
# no later than the registers that write it. Clocked beside a leaf, it came
# up to 55 ps after them at the fast corner, and with its 50 ps hold time
# that took about 750 hold buffers on its inputs.
set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  set driver [net_driver $net]
  if {!$registers || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  # Only a leaf whose buffers lead straight back to the clk port will do: one
  # behind a clock gate, or on cfg_clk, would not give the SRAM every clk edge.
  set source [$driver getInst]
  set free 0
  while {1} {
    set input [[$source findITerm A] getNet]
    set upstream [net_driver $input]
    if {$upstream eq ""} {
      set free [expr {[lsearch -exact [lmap bterm [$input getBTerms] {$bterm getName}] clk] >= 0}]
      break
    }
    if {![string match BUF* [[[$upstream getInst] getMaster] getName]]} {
      break
    }
    set source [$upstream getInst]
  }
  if {$free} {
    lappend leaf_drivers [$driver getInst]
  }
}
set sram_index 0
foreach {inst iterms} $sram_clocks {
  set pin_box [[lindex $iterms 0] getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaf_drivers {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set tap [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_tap_levels} {incr level} {
    set driver [net_driver $tap]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$sram_index]
  set box [$best getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $iterms {
    $iterm connect $sram_net
  }
  puts "clock: [$inst getName] on [$buffer getName], beside [$best getName], from [$tap getName]"
  incr sram_index
}
detailed_placement

# Scan chains, in the order of the tree's leaves
stitch_top_chains $scan_chain_count $scan_register_clock $scan_band_height $scan_leaf_band_height \
  $scan_port_buffer $synchronizer_first_stage
detailed_placement
write_top_chains $stage_dir/scan_chains.txt $scan_chain_count
set_propagated_clock [all_clocks]

# Port budgets now count from the mean clock arrival at our registers, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_input_delay -clock clk -max $scan_enable_arrival [get_ports $scan_enable]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $late_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hook cts_end
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage
report_tile_clocks $stage_dir/reports/clock_tiles.rpt
save_checkpoint
