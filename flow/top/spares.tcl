# Spare cells of the top among the column's control units, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The spots of a unit's groups: the unit's own cells nearest its centroid,
# kept spacing (dbu) apart. A spot is such a cell's centre, row and
# orientation.
proc spare_spots {cells count spacing} {
  set x_sum 0
  set y_sum 0
  foreach cell $cells {
    incr x_sum [lindex $cell 1]
    incr y_sum [lindex $cell 2]
  }
  set centre_x [expr {$x_sum / [llength $cells]}]
  set centre_y [expr {$y_sum / [llength $cells]}]
  set ranked [lmap cell $cells {
    list [expr {hypot([lindex $cell 1] - $centre_x, [lindex $cell 2] - $centre_y)}] {*}$cell
  }]

  set spots {}
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate distance inst x y
    set free 1
    foreach spot $spots {
      if {hypot($x - [lindex $spot 0], $y - [lindex $spot 1]) < $spacing} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend spots [list $x $y [[$inst getBBox] yMin] [$inst getOrient]]
      if {[llength $spots] == $count} {
        break
      }
    }
  }
  return $spots
}

# A new cell at x, y with every signal input on tie_net, and its clock input
# on clock_net where it has one.
proc spare_cell {block master name x y orientation tie_net {clock_net ""}} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      if {$clock_net eq ""} {
        error "spares: $name has a clock pin and no clock"
      }
      $iterm connect $clock_net
    } elseif {[$mterm getSigType] eq "SIGNAL"} {
      $iterm connect $tie_net
    }
  }
  return $inst
}

# Masters
set spare_masters [dict create]
foreach {kind cell} [concat $spare_cells [list tie $spare_tie_cell]] {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell for $kind"
  }
  dict set spare_masters $kind $master
}

# Cells of each unit, with their centres
set unit_cells [dict create]
foreach {tag prefix groups flops} $spare_units {
  dict set unit_cells $tag {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {tag prefix groups flops} $spare_units {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set box [$inst getBBox]
      dict lappend unit_cells $tag [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}

# Clock of each unit's spare flops: the clock of most of the unit's own
# registers, taken at its port, which is the root of its tree.
set register_clocks [dict create]
set clock_nets [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    continue
  }
  set clock_name [get_name $clock]
  set bterm [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: clock $clock_name has no port net"
  }
  dict set clock_nets $clock_name [$bterm getNet]
  foreach cell [all_registers -clock $clock_name -cells] {
    dict set register_clocks [get_full_name $cell] $clock_name
  }
}

# Groups
set spare_list {}
set tie_nets {}
set keep {}
foreach {tag prefix groups flops} $spare_units {
  set cells [dict get $unit_cells $tag]
  if {![llength $cells]} {
    error "spares: no cell matches $prefix"
  }
  if {$flops > $groups} {
    error "spares: $flops flops for $groups groups in $prefix"
  }

  set votes [dict create]
  foreach cell $cells {
    set name [string map {\\ {}} [[lindex $cell 0] getName]]
    if {[dict exists $register_clocks $name]} {
      dict incr votes [dict get $register_clocks $name]
    }
  }
  if {$flops && ![dict size $votes]} {
    error "spares: no clocked register in $prefix"
  }
  set flop_clock ""
  dict for {clock_name count} $votes {
    if {$flop_clock eq "" || $count > [dict get $votes $flop_clock]} {
      set flop_clock $clock_name
    }
  }

  set spots [spare_spots $cells $groups [expr {round($spare_group_spacing * $dbu)}]]
  if {[llength $spots] < $groups} {
    error "spares: room for [llength $spots] of $groups groups in $prefix"
  }

  for {set group 0} {$group < $groups} {incr group} {
    set members [list tie tie]
    foreach {kind count} $spare_group {
      for {set index 0} {$index < $count} {incr index} {
        lappend members $kind ${kind}_$index
      }
    }
    if {$group < $flops} {
      lappend members flop flop
    }
    set width 0
    foreach {kind suffix} $members {
      incr width [[dict get $spare_masters $kind] getWidth]
    }

    # Members side by side in the spot's row, centred on it
    lassign [lindex $spots $group] spot_x spot_y row_y orientation
    set x [expr {$spot_x - $width / 2}]
    set base ${spare_prefix}${tag}_${group}
    set tie_net [odb::dbNet_create $block ${base}_low]
    lappend tie_nets ${base}_low
    foreach {kind suffix} $members {
      set master [dict get $spare_masters $kind]
      set clock_net [expr {$kind eq "flop" ? [dict get $clock_nets $flop_clock] : ""}]
      set inst [spare_cell $block $master ${base}_$suffix $x $row_y $orientation $tie_net $clock_net]
      if {$kind eq "tie"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      if {$kind ne "flop"} {
        lappend keep [$inst getName]
      }
      lappend spare_list [list [$inst getName] $kind [$master getName] $x $row_y $tag \
        [expr {$kind eq "flop" ? $flop_clock : ""}]]
      incr x [$master getWidth]
    }
  }
}

# Repair may neither resize nor remove the gates and ties, nor buffer the tie
# nets. The flops stay free, because the tree builder stops on a flop that is
# dont_touch.
set_dont_touch [get_cells $keep]
set_dont_touch [get_nets $tie_nets]

# Report
# Each spare's nearest unit is found among the units' cells in the 10 um
# squares around it.
set bucket [expr {10 * $dbu}]
set unit_grid [dict create]
dict for {tag cells} $unit_cells {
  foreach cell $cells {
    dict lappend unit_grid "[expr {[lindex $cell 1] / $bucket}],[expr {[lindex $cell 2] / $bucket}]" \
      [list $tag [lindex $cell 1] [lindex $cell 2]]
  }
}
set prefixes [dict create]
foreach {tag prefix groups flops} $spare_units {
  dict set prefixes $tag [string trimright $prefix .]
}

set report [open $::env(STAGE_DIR)/reports/spares.rpt w]
puts $report "# Spare cells, placed before legalization (um). Flops give their clock."
puts $report [format "%-28s %-22s %9s %9s  %-24s %s" name cell x y "nearest unit" clock]
set totals [dict create]
foreach spare $spare_list {
  lassign $spare name kind cell x y tag clock_name
  set centre_x [expr {$x + [[[ord::get_db] findMaster $cell] getWidth] / 2}]
  set centre_y [expr {$y + [[[ord::get_db] findMaster $cell] getHeight] / 2}]
  set nearest $tag
  set best ""
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {$centre_x / $bucket + $dx}],[expr {$centre_y / $bucket + $dy}]"
      if {![dict exists $unit_grid $key]} {
        continue
      }
      foreach point [dict get $unit_grid $key] {
        set distance [expr {hypot([lindex $point 1] - $centre_x, [lindex $point 2] - $centre_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest [lindex $point 0]
        }
      }
    }
  }
  puts $report [string trimright [format "%-28s %-22s %9.3f %9.3f  %-24s %s" $name $cell \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $prefixes $nearest] $clock_name]]
  dict incr totals $kind
}

puts $report ""
puts $report [format "%-6s %-22s %5s" kind cell count]
set spare_total 0
foreach {kind cell} [concat $spare_cells [list tie $spare_tie_cell]] {
  set count [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
  puts $report [format "%-6s %-22s %5d" $kind $cell $count]
  if {$kind ne "tie"} {
    incr spare_total $count
  }
}
puts $report [format "%-29s %5d spares and %d tie cells" total $spare_total [dict get $totals tie]]
close $report
puts "spares: $spare_total cells in [llength $tie_nets] groups, [dict get $totals flop] of them flops"
