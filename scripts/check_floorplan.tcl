# Floorplan and scan targets of a placed level, read from its DEF

# targets of the specification
set utilization_limit 54.0
set channel_limit 10.0

set failures 0
set checks 0

proc result {name passed text} {
  incr ::checks
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] [string trimright $text]]
}

# Whatever cannot be read fails the check as a whole.
proc stop {text} {
  puts "check_floorplan: $text"
  puts "check_floorplan: FAIL"
  exit 1
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    stop "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Where a port's pin lies: edge (west, east, south, north or inside), layer,
# and the position of its centre along the edge in microns.
proc pin_place {bterm} {
  set die $::die
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    return {none {} 0}
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $layer $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $layer $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $layer $x]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $layer $x]
  }
  return [list inside $layer 0]
}

# Holds every port whose name matches to one edge, a span along it and a layer.
proc check_pins {name patterns edge low high layers} {
  set count 0
  set faults {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK} || ![matches [$bterm getName] $patterns]} {
      continue
    }
    incr count
    lassign [pin_place $bterm] pin_edge pin_layer position
    if {$pin_edge ne $edge || $position < $low || $position > $high || $pin_layer ni $layers} {
      lappend faults [format "%s on %s %s at %.3f" [$bterm getName] $pin_edge $pin_layer $position]
    }
  }
  set text [format "%d ports of %s on the %s edge, %.2f to %.2f um, %s" \
    $count $patterns $edge $low $high [join $layers /]]
  if {[llength $faults]} {
    append text ": [llength $faults] misplaced, first [lindex $faults 0]"
  }
  result $name [expr {$count > 0 && ![llength $faults]}] $text
}

# The driver of a net, followed back through buffers and inverters: a port or
# a cell's output pin, and whether an odd number of inverters lies between.
proc trace_back {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match INV* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $cell]} {
      return [list $driver $inverted]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The next stop of a scan chain on a net, through up to 64 buffers and
# inverters (repair may hang a link on an inverter pair, and strings a dozen
# buffers on the links that cross the column): a scan flop (its QN), a tile
# (its scan_out pin of the same chain) or a scan output port.
proc chain_next {net depth} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return [list flop [$inst findITerm QN]]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list tile [$inst findITerm [string map {scan_in scan_out} $pin]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set found [chain_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

# Design
foreach name {LEVEL STAGE DEF_FILE LEF_FILES} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set kind [expr {$level eq "dsu_tile" ? "tile" : "top"}]
set stage $::env(STAGE)
if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} message]} {
  stop "cannot read the design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$::env(DEF_FILE) holds no design $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

if {[catch {source flow/$kind/settings.tcl} message]} {
  stop "cannot read flow/$kind/settings.tcl: $message"
}
set limits_file signoff/$level.limits.toml
if {[catch {open $limits_file} file]} {
  stop "cannot read $limits_file"
}
set limits [read $file]
close $file
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  stop "$limits_file gives no top_layer"
}
puts "$level $stage: $::env(DEF_FILE)"

# Cells and macros
set macros {}
set flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    lappend flops $inst
  }
}
set tiles [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "dsu_tile"} continue
  set inst
}]
set srams [lmap inst $macros {
  if {[[$inst getMaster] getName] eq "dsu_tile"} continue
  set inst
}]

# Utilization
# The tile's outline is the placed cell area after repair plus about 10% for
# the clock tree and hold buffers, at 54%. Before the tree, a tile above 54%
# has no room left for them. From the tree on, it must be 54% within a point.
if {$kind eq "tile"} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {$stage in {cts route finish}} {
    set passed [expr {abs($utilization - $utilization_limit) <= 1.0}]
    set rule "54 +- 1% after the clock tree"
  } else {
    set passed [expr {$utilization <= $utilization_limit}]
    set rule "at most 54% before the clock tree"
  }
  result utilization $passed [format "%.1f%% of %.1f um2 (%s)" $utilization $core_area $rule]
}

# Pins
if {$kind eq "tile"} {
  set middle [expr {[microns [$die xMax]] / 2}]
  check_pins "pins bus" $bus_pins west {*}$bus_pin_window $bus_pin_layer
  check_pins "pins control" $control_pins south \
    [expr {$middle - $control_pin_span / 2}] [expr {$middle + $control_pin_span / 2}] $control_pin_layer
  set known [concat $bus_pins $control_pins]
} else {
  set width [microns [$die xMax]]
  foreach port_core {0 1 2 3} {
    set centre [expr {$width * ($port_core % 2 ? 0.75 : 0.25)}]
    set edge [expr {$port_core < 2 ? "north" : "south"}]
    check_pins "pins core $port_core" [list req${port_core}_* res${port_core}_*] $edge \
      [expr {$centre - $core_port_window / 2}] [expr {$centre + $core_port_window / 2}] $core_pin_layer
  }
  check_pins "pins west" {cfg_* clk rst_n scan_*} west 0 [microns [$die yMax]] $west_pin_layers
  set known {req* res* cfg_* clk rst_n scan_*}
}
set strays [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL" || [matches [$bterm getName] $known]} continue
  $bterm getName
}]
result "pins other" [expr {![llength $strays]}] "[llength $strays] ports with no side planned [lrange $strays 0 4]"

# Macros
# Tiles 0 to 5 form the north row, west to east. West-half tiles are mirrored
# (MY) so that their bus pins face the column, and the south row is flipped
# as well (MX). Core n's SRAM sits in its corner of the column with its pins
# towards the middle.
if {$kind eq "top"} {
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set faults {}
  foreach inst $tiles {
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
      lappend faults "[$inst getName] has no index"
      continue
    }
    set south [expr {$index >= 6}]
    set west [expr {$index % 6 < 3}]
    set expected [lindex {R0 MY MX R180} [expr {2 * $south + $west}]]
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$inst getOrient] ne $expected} {
      lappend faults "[$inst getName] [$inst getOrient], not $expected"
    }
    if {($centre_y < $middle_y) != $south || ($centre_x < $middle_x) != $west} {
      lappend faults "[$inst getName] in the wrong quarter"
    }
    set tile_x($index) $centre_x
  }
  foreach index [array names tile_x] {
    if {$index % 6 && [info exists tile_x([expr {$index - 1}])]
        && $tile_x([expr {$index - 1}]) >= $tile_x($index)} {
      lappend faults "u_tile_$index is not east of u_tile_[expr {$index - 1}]"
    }
  }
  result "macros tiles" [expr {[llength $tiles] == 12 && ![llength $faults]}] \
    "[llength $tiles] tiles, [llength $faults] misplaced [lindex $faults 0]"

  set faults {}
  foreach inst $srams {
    if {![regexp $sram_core_pattern [$inst getName] -> sram_core]} {
      lappend faults "[$inst getName] has no core number"
      continue
    }
    set south [expr {$sram_core >= 2}]
    set west [expr {$sram_core % 2 == 0}]
    set expected [lindex {R0 MY MX R180} [expr {2 * $south + $west}]]
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    # place_macro leaves an SRAM up to 0.024 um off the die edge
    set at_edge [expr {$south ? [$box yMin] <= [$die yMin] + 100 : [$box yMax] >= [$die yMax] - 100}]
    set west_tiles 0
    set east_tiles 0
    foreach tile $tiles {
      if {[[$tile getBBox] xMax] <= [$box xMin]} {
        incr west_tiles
      } elseif {[[$tile getBBox] xMin] >= [$box xMax]} {
        incr east_tiles
      }
    }
    if {[$inst getOrient] ne $expected} {
      lappend faults "[$inst getName] [$inst getOrient], not $expected"
    }
    if {!$at_edge || $west_tiles != 6 || $east_tiles != 6 || ($centre_x < $middle_x) != $west} {
      lappend faults "[$inst getName] not in its corner of the column"
    }
  }
  result "macros SRAMs" [expr {[llength $srams] == 4 && ![llength $faults]}] \
    "[llength $srams] SRAMs, [llength $faults] misplaced [lindex $faults 0]"
}

# Channels
# Each tile edge that faces another macro across a gap is a channel. Gaps
# between two SRAMs are inside the column and are not counted.
if {$kind eq "top"} {
  set widest 0.0
  set faults {}
  foreach tile $tiles {
    set box [$tile getBBox]
    foreach side {west east south north} {
      set gap ""
      set facing ""
      foreach other $macros {
        if {$other eq $tile} {
          continue
        }
        set other_box [$other getBBox]
        set overlap_x [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
        set overlap_y [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        switch $side {
          west {set distance [expr {$overlap_y ? [$box xMin] - [$other_box xMax] : -1}]}
          east {set distance [expr {$overlap_y ? [$other_box xMin] - [$box xMax] : -1}]}
          south {set distance [expr {$overlap_x ? [$box yMin] - [$other_box yMax] : -1}]}
          north {set distance [expr {$overlap_x ? [$other_box yMin] - [$box yMax] : -1}]}
        }
        if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
          set gap $distance
          set facing $other
        }
      }
      if {$gap eq "" || $gap == 0} {
        continue
      }
      set widest [expr {max($widest, [microns $gap])}]
      if {[microns $gap] > $channel_limit} {
        lappend faults [format "%s %s to %s %.3f um" [$tile getName] $side [$facing getName] [microns $gap]]
      }
    }
  }
  result channels [expr {![llength $faults] && $widest > 0}] \
    [format "widest %.3f um, limit %.1f um, [llength $faults] wider [lindex $faults 0]" $widest $channel_limit]
}

# Keep-outs
if {$kind eq "top"} {
  set inside 0
  set first ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]
          && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
        incr inside
        if {$first eq ""} {
          set first "[$inst getName] over [$macro getName]"
        }
        break
      }
    }
  }
  result keep-outs [expr {!$inside}] "$inside cells over a tile or SRAM $first"
}

# Scan
# Every flop is a scan flop with its SE on the scan enable port, except those
# that the settings leave off the chains: the reset synchronizers and, where
# a spare prefix is set, the spare flops. Until the chains are stitched each
# SI is looped to its own QN. A scan flop whose SI is tied or open is off the
# chains, and fails.
set tie_outputs [dict create]
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set tie_outputs $iterm 1
      }
    }
  }
}
set spare_flops 0
set synchronizer_flops 0
set plain {}
set off_chains {}
set loose_enable {}
set looped 0
set stitched 0
foreach inst $flops {
  set name [$inst getName]
  if {[matches $name $scan_exclude]} {
    if {[info exists spare_prefix] && [string match ${spare_prefix}* $name]} {
      incr spare_flops
    } else {
      incr synchronizer_flops
    }
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    lappend plain $name
    continue
  }
  lassign [trace_back [[$inst findITerm SE] getNet]] source inverted
  if {$source ne [$block findBTerm $scan_enable] || $inverted} {
    lappend loose_enable $name
  }
  lassign [trace_back [[$inst findITerm SI] getNet]] source inverted
  if {$source eq [$inst findITerm QN] && !$inverted} {
    incr looped
  } elseif {$source eq "" || [dict exists $tie_outputs $source]} {
    lappend off_chains $name
  } else {
    incr stitched
  }
}
set scan_flops [expr {$looped + $stitched + [llength $off_chains]}]
set text "$scan_flops scan flops, [llength $plain] plain flops"
if {[llength $plain]} {
  append text " ([lindex $plain 0] first)"
}
append text ", [llength $off_chains] off the chains outside the plan"
if {[llength $off_chains]} {
  append text " ([lindex $off_chains 0] first)"
}
append text "; off the chains by plan: $synchronizer_flops reset synchronizer flops"
if {[info exists spare_prefix]} {
  append text ", $spare_flops spare flops (${spare_prefix}*)"
}
result "scan flops" [expr {$scan_flops > 0 && ![llength $plain] && ![llength $off_chains]}] $text
result "scan enable" [expr {$scan_flops > 0 && ![llength $loose_enable]}] \
  "[llength $loose_enable] scan flops with SE not on $scan_enable [lindex $loose_enable 0]"

# A stitched chain runs from scan_in[k] through SI and QN to scan_out[k]. A
# tile passes its chain k through from its own scan_in[k] to scan_out[k].
if {!$stitched} {
  result "scan chains" 1 "not stitched yet: SI of all $looped scan flops loops to its own QN"
} elseif {$looped} {
  result "scan chains" 0 "partly stitched: $looped scan flops still loop SI to QN"
} else {
  set faults {}
  set visited 0
  set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
  }]]
  foreach port $chain_ports {
    set net [[$block findBTerm $port] getNet]
    set length 0
    while {1} {
      lassign [chain_next $net 0] kind next
      if {$kind eq "flop" && $length <= $scan_flops} {
        incr length
        set net [$next getNet]
      } elseif {$kind eq "tile"} {
        set net [$next getNet]
      } else {
        break
      }
    }
    set end [expr {$kind eq "port" ? [$next getName] : "no port"}]
    if {$end ne [string map {scan_in scan_out} $port]} {
      lappend faults "$port ends at $end after $length flops"
    }
    incr visited $length
  }
  if {$visited != $scan_flops} {
    lappend faults "$visited of $scan_flops scan flops on the chains"
  }
  result "scan chains" [expr {[llength $chain_ports] > 0 && ![llength $faults]}] \
    "[llength $chain_ports] chains, $visited scan flops [lindex $faults 0]"
}

# Routing layers
set top_number [layer_number $top_layer]
set faults {}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  if {[layer_number [lindex [split $range -] end]] > $top_number} {
    lappend faults "$name layers $range"
  }
}
foreach bterm [$block getBTerms] {
  lassign [pin_place $bterm] edge layer
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && $layer ne "" && [layer_number $layer] > $top_number} {
    lappend faults "pin [$bterm getName] on $layer"
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_number} {
      lappend faults "net [$net getName] on [[$decoder getLayer] getName]"
      break
    }
  }
}
result "routing layers" [expr {![llength $faults]}] \
  "signals $signal_layers, clocks $clock_layers, limit $top_layer, [llength $faults] above [lindex $faults 0]"

puts "check_floorplan: $level $stage, $checks checks, $failures failed"
puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
