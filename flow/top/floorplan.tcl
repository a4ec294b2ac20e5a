# Top level floorplan: die, tiles, reorder SRAMs, rows, taps and scan flops

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/settings.tcl

load_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Sizes
set tile_master [$db findMaster $tile_cell]
set sram_master [$db findMaster $sram_cell]
if {$tile_master eq "NULL" || $sram_master eq "NULL"} {
  error "the LEF of $tile_cell or $sram_cell was not read"
}
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Mirrored tiles keep their own tracks only on this grid.
foreach {size step} [list $tile_width $tile_grid_x $tile_height $tile_grid_y] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "tile outline $tile_width x $tile_height is off the $tile_grid_x x $tile_grid_y grid"
  }
}

set die_height [expr {2 * $tile_height + $row_channel}]
set tiles_width [expr {6 * $tile_width + 4 * $tile_channel + 2 * $column_channel}]
set column_width [snap_down [expr {$aspect_ratio * $die_height - $tiles_width}] $tile_grid_x]
if {$column_width < $column_min_width} {
  error "column of [format %.3f $column_width] um is narrower than $column_min_width um"
}
set die_width [expr {$tiles_width + $column_width}]
set column_west [expr {3 * $tile_width + 2 * $tile_channel + $column_channel}]
set column_east [expr {$column_west + $column_width}]
puts [format "die %.3f x %.3f um, column %.3f um from x = %.3f" \
  $die_width $die_height $column_width $column_west]

# Die and rows
# The core is the die: tiles stand flush with its edges, and the channels
# between them hold the top's rows.
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Tiles
# u_tile_0 to 5 form the north row and 6 to 11 the south row, west to east,
# with the control column between the third and fourth tile of each row. The
# west half is mirrored (MY) and the south row flipped (MX), so that every tile
# has its bus pins (west edge of its own LEF) towards the column and its clock
# pins towards the row channel. place_macro moves each tile onto the routing
# grid.
set tile_pitch [expr {$tile_width + $tile_channel}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} {
    continue
  }
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> index] || $index > 11} {
    error "tile instance [$inst getName] has no index from 0 to 11"
  }
  set row [expr {$index / 6}]
  set position [expr {$index % 6}]
  if {$position < 3} {
    set x [expr {$position * $tile_pitch}]
    set orientation [lindex {MY R180} $row]
  } else {
    set x [expr {$column_east + $column_channel + ($position - 3) * $tile_pitch}]
    set orientation [lindex {R0 MX} $row]
  }
  set y [expr {$row == 0 ? $tile_height + $row_channel : 0.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend tiles [list $index $inst]
}
if {[llength $tiles] != 12} {
  error "found [llength $tiles] instances of $tile_cell, not 12"
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]

# Reorder SRAMs
# Core 0 and 1 take the north-west and north-east corners of the column, 2 and
# 3 the south ones. Each SRAM has its pins (left edge of its LEF) towards the
# middle of the column, so the west ones are mirrored, and it stands flush with
# the die edge, to leave no short rows behind it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  if {![regexp $sram_core_pattern [$inst getName] -> core] || $core > 3} {
    error "no core number in the path of SRAM [$inst getName]"
  }
  set west [expr {$core % 2 == 0}]
  set south [expr {$core >= 2}]
  set x [expr {$west ? $column_west : $column_east - $sram_width}]
  set y [expr {$south ? 0.0 : $die_height - $sram_height}]
  set orientation [lindex {R0 MY MX R180} [expr {2 * $south + $west}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend srams [list $core $inst]
}
if {[llength $srams] != 4} {
  error "found [llength $srams] instances of $sram_cell, not 4"
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

# Every signal pin of a macro must sit on one of the top's tracks, or the
# router reaches it off grid.
set off_track 0
foreach inst [concat $tiles $srams] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      set box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {($centre - $origin) % $step != 0} {
        incr off_track
        puts "off track: [$inst getName]/[$mterm getName] on [$layer getName]"
      }
    }
  }
}
if {$off_track > 0} {
  error "$off_track macro pins are off the routing tracks"
}
check_macros

# Taps
# Endcaps are taps as well, so every row piece in a channel gets one at each end.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo_x \
  -halo_width_y $macro_row_halo_y

replace_scan_flops $scan_enable $scan_exclude

# Report
set report [open $::env(STAGE_DIR)/reports/floorplan.rpt w]
puts $report [format "die                %.3f x %.3f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "tile               %.3f x %.3f um" $tile_width $tile_height]
puts $report [format "column             x %.3f to %.3f (%.3f um wide)" $column_west $column_east $column_width]
puts $report [format "channels           %.3f between tiles and beside the column, %.3f between rows" $tile_channel $row_channel]
puts $report ""
puts $report [format "%-28s %-6s %10s %10s %10s %10s" instance orient x0 y0 x1 y1]
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts $report [format "%-28s %-6s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts $report ""
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    incr taps
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set cell_area [expr {$cell_area / ($dbu * $dbu)}]
set column_area [expr {$column_width * $die_height - 4 * $sram_width * $sram_height}]
puts $report [format "netlist cell area  %.1f um2, %.1f%% of the column beside the SRAMs" \
  $cell_area [expr {100.0 * $cell_area / $column_area}]]
puts $report [format "rows               %d" [llength [$block getRows]]]
puts $report [format "taps               %d" $taps]
close $report

hook floorplan_end
save_checkpoint
