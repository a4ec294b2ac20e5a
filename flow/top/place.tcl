# Top level placement: pins, then the top's own cells in the column

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl

load_checkpoint
set_dont_use $data_dont_use

# A grade that times scan_en from an arrival of its own does so from here on.
if {[info exists scan_enable_place_arrival]} {
  set_input_delay -clock clk -max $scan_enable_place_arrival [get_ports $scan_enable]
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Wire estimates
# Nets in the column are short and run low, while those that cross the tiles
# run on M6 and M7. Estimated on M4 and M5, placement timing stays on the safe
# side of what the global router's wires give, where M6 and M7 values were
# some 50 ps too hopeful.
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layer $clock_estimate_layer

# Column and row channel, from where the tiles stand
set tile_master [$db findMaster $tile_cell]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set west_tiles [$die xMin]
set east_tiles [$die xMax]
set channel_bottom [$die yMin]
set channel_top [$die yMax]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle_x} {
    set west_tiles [expr {max($west_tiles, [$box xMax])}]
  } else {
    set east_tiles [expr {min($east_tiles, [$box xMin])}]
  }
  if {[$box yMax] < $middle_y} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set column_west [expr {[microns $west_tiles] + $column_channel}]
set column_east [expr {[microns $east_tiles] - $column_channel}]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Pins
# Pins are placed once the grid is in, so that they keep off its straps.
# Each core's ports are spread in bus order over a window centred at a
# quarter point of the north edge (cores 0 and 1) or the south edge (cores 2
# and 3). They are placed by hand, since the pin placer takes no slot over a
# tile that touches the die edge, and they skip the tracks under the straps.
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer $core_pin_layer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer} {
        lappend straps [list [expr {[$box xMin] - $track_step}] [expr {[$box xMax] + $track_step}]]
      }
    }
  }
}

set half_window [expr {round($core_port_window / 2 * $dbu)}]
foreach core {0 1 2 3} {
  set centre [expr {round([$die xMax] * ($core % 2 == 0 ? 0.25 : 0.75))}]
  set free {}
  set first [expr {int(ceil(($centre - $half_window - $track_origin) / double($track_step)))}]
  set last [expr {int(floor(($centre + $half_window - $track_origin) / double($track_step)))}]
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$track_origin + $track * $track_step}]
    set covered 0
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend free $x
    }
  }

  set names [lsort -dictionary [lmap port [get_ports "req${core}_* res${core}_*"] {get_full_name $port}]]
  if {[llength $names] > [llength $free]} {
    error "core $core has [llength $names] ports for [llength $free] free tracks"
  }
  set y [expr {$core < 2 ? [microns [$die yMax]] : [microns [$die yMin]]}]
  set spacing [expr {double([llength $free]) / [llength $names]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    set x [lindex $free [expr {int(($index + 0.5) * $spacing)}]]
    place_pin -pin_name [lindex $names $index] -layer $core_pin_layer \
      -location [list [microns $x] $y] -force_to_die_boundary
  }
}

# The register port, clocks, resets and scan enter on the west edge in the
# row channel, where the clock trunk starts. The pin placer keeps them off
# the grid's straps.
set west_names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match req* $name] && ![string match res* $name]} {
    lappend west_names $name
  }
}
set_io_pin_constraint -pin_names $west_names \
  -region [format "left:%.3f-%.3f" [microns $channel_bottom] [microns $channel_top]]
place_pins -hor_layers $west_pin_layers -ver_layers $core_pin_layer

# Global placement
# The channels are closed while the logic spreads, so that it stays in the
# column. They open again for the port buffers and repeaters of the repair.
set closed [list \
  [create_blockage -region [list 0 0 $column_west $die_height]] \
  [create_blockage -region [list $column_east 0 $die_width $die_height]]]
hook top_place_start
global_placement -timing_driven -density $place_density
foreach blockage $closed {
  odb::dbBlockage_destroy $blockage
}

# spare cells, where the settings ask for them
if {[info exists spare_prefix]} {
  source $::env(FLOW_DIR)/top/spares.tcl
}

# Repair
estimate_parasitics -placement
buffer_ports

# Sign-off wants a buffer at every port that switches, and setup repair took
# the buffer off an input whose path was tight. The net between each port and
# its buffer is kept as it is, which keeps the buffer and lets it be sized.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$load getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# Core port buffers
# Each core port's buffer goes to the channel nearest its pin, in the tile row
# that touches that die edge, and the buffers of one channel are spread over
# the channel's length from the die edge inwards. The pin's wire then drops
# on M7 over the tile and turns into the channel on M6 at a row of its own.
# Left next to their pins, the buffers of a window crowd one channel's end and
# its vertical tracks overflow.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_dbu [expr {round($tile_channel * $dbu)}]
foreach side {north south} {
  set row_tiles {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
      continue
    }
    set box [$inst getBBox]
    if {($side eq "north") == ([$box yMin] > $middle_y)} {
      lappend row_tiles [list [$box xMin] [$box xMax]]
    }
  }
  set row_tiles [lsort -integer -index 0 $row_tiles]
  set slots {}
  foreach west [lrange $row_tiles 0 end-1] east [lrange $row_tiles 1 end] {
    lappend slots [expr {[lindex $west 1] + $channel_dbu / 2}]
    if {[lindex $east 0] - [lindex $west 1] > 2 * $channel_dbu} {
      lappend slots [expr {[lindex $east 0] - $channel_dbu / 2}]
    }
  }

  set cores [dict get {north {0 1} south {2 3}} $side]
  set by_slot [dict create]
  foreach core $cores {
    foreach port [get_ports "req${core}_* res${core}_*"] {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [llength [$net getITerms]] != 1} {
        continue
      }
      set pin_x [lindex [$bterm getFirstPinLocation] 1]
      set best [lindex $slots 0]
      foreach slot $slots {
        if {abs($slot - $pin_x) < abs($best - $pin_x)} {
          set best $slot
        }
      }
      dict lappend by_slot $best [list $pin_x $buffer [$bterm getIoType]]
    }
  }

  set reach [expr {$side eq "north" ? [$die yMax] - $channel_top : $channel_bottom - [$die yMin]}]
  dict for {slot buffers} $by_slot {
    set buffers [lsort -integer -index 0 $buffers]
    set step [expr {max($row_height, ($reach / [llength $buffers]) / $row_height * $row_height)}]
    # With a row pitch set, the outputs' buffers take the rows nearest the
    # edge and the inputs' the rows below them, so that no output runs down
    # the channel and back.
    if {[info exists port_buffer_row_pitch]} {
      set buffers [concat [lsearch -all -inline -index 2 $buffers OUTPUT] \
        [lsearch -all -inline -not -index 2 $buffers OUTPUT]]
      set step [expr {$port_buffer_row_pitch * $row_height}]
    }
    set index 0
    foreach entry $buffers {
      set buffer [lindex $entry 1]
      set width [[$buffer getMaster] getWidth]
      set offset [expr {($index + 1) * $step}]
      set y [expr {$side eq "north" ? [$die yMax] - $offset : [$die yMin] + $offset - $row_height}]
      $buffer setLocation [expr {$slot - $width / 2}] $y
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "port buffers: [llength $buffers] in the $side channel at x = [microns $slot], a row every [microns $step] um"
  }
}

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
hook place_end
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -placement
report_stage

set column_west_dbu [expr {round($column_west * $dbu)}]
set column_east_dbu [expr {round($column_east * $dbu)}]
set column_cells 0.0
set channel_cells 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set inside [expr {$centre > $column_west_dbu && $centre < $column_east_dbu}]
  if {[$master isBlock]} {
    if {$inside} {
      set sram_area [expr {$sram_area + $area}]
    }
  } elseif {$inside} {
    set column_cells [expr {$column_cells + $area}]
  } else {
    set channel_cells [expr {$channel_cells + $area}]
  }
}
set column_area [expr {($column_east - $column_west) * $die_height}]
set report [open $::env(STAGE_DIR)/reports/column.rpt w]
puts $report [format "column               x %.3f to %.3f, %.1f um2" $column_west $column_east $column_area]
puts $report [format "SRAM area            %.1f um2" $sram_area]
puts $report [format "cells in the column  %.1f um2 (taps included)" $column_cells]
puts $report [format "column utilization   %.1f%%" [expr {100.0 * $column_cells / ($column_area - $sram_area)}]]
puts $report [format "cells in channels    %.1f um2" $channel_cells]
close $report

save_checkpoint
