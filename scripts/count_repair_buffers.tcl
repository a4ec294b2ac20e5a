# Buffers that placement added to the top, by net group and by where they stand
# usage: DEF_FILE=... NETLIST=... LEF_FILES="..." openroad -no_init -exit scripts/count_repair_buffers.tcl

proc stop {text} {
  puts "count_repair_buffers: $text"
  puts "count_repair_buffers: FAIL"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach name {DEF_FILE NETLIST LEF_FILES} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(DEF_FILE) $::env(NETLIST) $::env(LEF_FILES)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set settings [file join [file dirname [file normalize [info script]]] .. flow top settings.tcl]
if {[catch {source $settings} message]} {
  stop "cannot read $settings: $message"
}

# Synthesized instances
set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
set synthesized [dict create]
foreach {match master name} [regexp -all -inline -line {^\s*(\w+)\s+(\S+)\s*\(} $text] {
  if {$master ni {module input output inout wire assign}} {
    dict set synthesized [plain $name] $master
  }
}
unset text
set netlist_count [dict size $synthesized]
if {!$netlist_count} {
  stop "no instances in $::env(NETLIST)"
}

# Placed design
if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} message]} {
  stop "cannot read the design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(DEF_FILE) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# Added instances by kind
# The name prefixes are those the repair gives its buffers. A buffer with any
# other name, or an added register or macro, stops the count, because the
# groups below would then miss a step of the flow.
set buffer_kinds {
  input port output port
  load_slew limit max_cap limit max_fanout limit
  max_length length wire length
  rebuffer rebuffer split rebuffer
  hold hold
}
set kinds [dict create]
set repair [dict create]
set placed 0
foreach inst [$block getInsts] {
  incr placed
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $synthesized $name]} {
    dict unset synthesized $name
    continue
  }
  if {[$master isBlock]} {
    stop "macro $name ($master_name) is not in the netlist"
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $master_name]} {
    dict incr kinds taps
  } elseif {[string match TIE* $master_name]} {
    dict incr kinds ties
  } elseif {[$master isSequential]} {
    stop "register $name ($master_name) is not in the netlist"
  } elseif {[regexp {^(clkbuf|clkload|cts)} $name]} {
    dict incr kinds clock
  } elseif {[string match *_buffer $name] && [string match scan* $name]} {
    dict incr kinds scan_port
  } elseif {[regexp {^(remap|clone)\d+$} $name]} {
    dict incr kinds rebuilt
  } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
    if {![regexp {^([a-z_]+?)_?\d+$} $name -> prefix] || ![dict exists $buffer_kinds $prefix]} {
      stop "buffer $name ($master_name) has no name of the repair"
    }
    dict set repair $inst [dict get $buffer_kinds $prefix]
  } else {
    stop "added cell $name ($master_name) is of no known kind"
  }
}
dict set kinds buffers [dict size $repair]

# Netlist cells that placement removed may only be logic that it rebuilt.
set removed 0
dict for {name master} $synthesized {
  if {[regexp {DFF|SDF|ICG|dsu_tile|fakeregfile} $master]} {
    stop "netlist instance $name ($master) is not placed"
  }
  incr removed
}

# Regions, from where the tiles stand
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set west_edge [$die xMin]
set east_edge [$die xMax]
set row_bottom [$die yMin]
set row_top [$die yMax]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} {
    continue
  }
  set box [$inst getBBox]
  lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] < $middle_x} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  if {[$box yMax] < $middle_y} {
    set row_bottom [expr {max($row_bottom, [$box yMax])}]
  } else {
    set row_top [expr {min($row_top, [$box yMin])}]
  }
}
if {[llength $tile_boxes] != 12} {
  stop "found [llength $tile_boxes] instances of $tile_cell, not 12"
}
set column_west [expr {$west_edge + round($column_channel * $dbu)}]
set column_east [expr {$east_edge - round($column_channel * $dbu)}]

set regions {column row_channel column_channel tile_channel over_tiles}
proc region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach tile $::tile_boxes {
    lassign $tile x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return over_tiles
    }
  }
  if {$x >= $::column_west && $x <= $::column_east} {
    return column
  }
  if {$y >= $::row_bottom && $y <= $::row_top} {
    return row_channel
  }
  if {$x >= $::west_edge && $x <= $::east_edge} {
    return column_channel
  }
  return tile_channel
}

# Buffer trees
# Each repair buffer is traced back through the buffers in front of it to
# the net that synthesis left, and each such net forward to its own loads.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  stop "buffer [$inst getName] has no input net"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set root_of [dict create]
proc root_net {inst} {
  set chain {}
  while {![dict exists $::root_of $inst]} {
    if {$inst in $chain} {
      stop "buffer loop through [$inst getName]"
    }
    lappend chain $inst
    set net [input_net $inst]
    lassign [driver_of $net] kind driver
    if {$kind eq "pin" && [dict exists $::repair [$driver getInst]]} {
      set inst [$driver getInst]
      continue
    }
    foreach entry $chain {
      dict set ::root_of $entry $net
    }
    return $net
  }
  set net [dict get $::root_of $inst]
  foreach entry $chain {
    dict set ::root_of $entry $net
  }
  return $net
}

# Loads behind the buffers of a net, each as {kind name pin x y}, and in
# ::depth the most buffers in series on the way to one of them
proc tree_loads {net} {
  set loads {}
  set nets [list $net 0]
  set ::depth 0
  while {[llength $nets]} {
    set nets [lassign $nets net level]
    set ::depth [expr {max($::depth, $level)}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lassign [$bterm getFirstPinLocation] found x y
        lappend loads [list port [$bterm getName] {} $x $y]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $::repair $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next [expr {$level + 1}]
        }
        continue
      }
      lappend loads [terminal $iterm]
    }
  }
  return $loads
}

proc terminal {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set kind [expr {[$master getName] eq $::tile_cell ? "tile" : "cell"}]
  return [list $kind [plain [$inst getName]] [[$iterm getMTerm] getName] $x $y]
}

# Net groups
# The first rule that matches names the group: ports, then tile pins, then
# the reset synchronizers, and the column for what is left.
set groups {issue return core_ports column register_clocks scan reset other}
proc net_group {driver loads} {
  set terminals [concat [list $driver] $loads]
  foreach entry $terminals {
    lassign $entry kind name
    if {$kind ne "port"} {
      continue
    }
    switch -glob -- $name {
      req* - res* {return core_ports}
      rst_n - cfg_rst_n {return reset}
      cfg_* - clk {return register_clocks}
      scan_* {return scan}
    }
  }
  lassign $driver kind name pin
  if {$kind eq "tile"} {
    switch -glob -- $pin {
      ret_* {return return}
      scan_out* {return scan}
    }
  }
  foreach entry $loads {
    lassign $entry kind name pin
    if {$kind ne "tile"} {
      continue
    }
    switch -glob -- $pin {
      issue_* {return issue}
      ret_ready {return return}
      rst_n {return reset}
      scan_* {return scan}
      clk {return register_clocks}
    }
  }
  if {[regexp {^(u_core_reset_sync|u_reg_reset_sync|tile_rst_n)} $name]} {
    return reset
  }
  if {$kind eq "cell"} {
    foreach entry $loads {
      if {[lindex $entry 0] ne "cell"} {
        return other
      }
    }
    return column
  }
  return other
}

set trees [dict create]
dict for {inst kind} $repair {
  set net [root_net $inst]
  dict lappend trees $net $inst
}

set stats [dict create]
set largest [dict create]
dict for {net buffers} $trees {
  lassign [driver_of $net] kind source
  switch -- $kind {
    port {
      lassign [$source getFirstPinLocation] found x y
      set driver [list port [$source getName] {} $x $y]
    }
    pin {
      set driver [terminal $source]
    }
    default {
      stop "net [$net getName] has no driver"
    }
  }
  set loads [tree_loads $net]
  set group [net_group $driver $loads]

  # reach: the farthest load from the driver, in um
  lassign $driver - - - x0 y0
  set reach 0
  foreach load $loads {
    lassign $load - - - x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  set reach [expr {$reach / double($dbu)}]

  dict update stats $group entry {
    if {![info exists entry]} {
      set entry [dict create nets 0 buffers 0 most 0 depth 0 reach 0.0 loads 0]
    }
    dict incr entry nets
    dict incr entry depth $::depth
    dict incr entry buffers [llength $buffers]
    dict incr entry loads [llength $loads]
    dict set entry most [expr {max([dict get $entry most], [llength $buffers])}]
    dict set entry reach [expr {[dict get $entry reach] + $reach}]
    foreach inst $buffers {
      dict incr entry [region $inst]
      dict incr entry kind_[dict get $repair $inst]
    }
  }
  dict lappend largest $group [list [llength $buffers] [plain [$net getName]] $::depth [llength $loads] $reach]
}

# Report
puts "design [$block getName]: $netlist_count instances in the netlist, $placed placed"
puts ""
puts [format "%-28s %7s" "added kind" cells]
foreach {kind label} {
  buffers "repair buffers"
  clock "clock buffers"
  scan_port "scan port buffers"
  ties "tie cells"
  taps "taps and end caps"
  rebuilt "rebuilt logic"
} {
  puts [format "%-28s %7d" $label [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts [format "%-28s %7d" "netlist cells removed" $removed]
puts ""

set header [format "%-16s %6s %7s %7s %5s %5s %8s %6s" group nets buffers per_net most depth reach_um loads]
foreach region $regions {
  append header [format " %7s" [string map {_channel _ch over_ {}} $region]]
}
set kind_names {port limit length rebuffer hold}
foreach kind $kind_names {
  append header [format " %7s" $kind]
}
puts $header
set total_nets 0
set total_buffers 0
foreach group $groups {
  if {![dict exists $stats $group]} {
    puts [format "%-16s %6d %7d" $group 0 0]
    continue
  }
  set entry [dict get $stats $group]
  set nets [dict get $entry nets]
  set buffers [dict get $entry buffers]
  incr total_nets $nets
  incr total_buffers $buffers
  set line [format "%-16s %6d %7d %7.2f %5d %5.1f %8.1f %6d" $group $nets $buffers \
    [expr {double($buffers) / $nets}] [dict get $entry most] \
    [expr {double([dict get $entry depth]) / $nets}] \
    [expr {[dict get $entry reach] / $nets}] [dict get $entry loads]]
  foreach key [concat $regions [lmap kind $kind_names {string cat kind_ $kind}]] {
    append line [format " %7d" [expr {[dict exists $entry $key] ? [dict get $entry $key] : 0}]]
  }
  puts $line
}
puts [format "%-16s %6d %7d %7.2f" total $total_nets $total_buffers \
  [expr {double($total_buffers) / max($total_nets, 1)}]]
if {$total_buffers != [dict get $kinds buffers]} {
  stop "$total_buffers buffers in trees, [dict get $kinds buffers] found"
}
puts ""

puts "largest trees of each group"
puts [format "%-16s %-36s %7s %5s %6s %8s" group net buffers depth loads reach_um]
foreach group $groups {
  if {![dict exists $largest $group]} {
    continue
  }
  foreach entry [lrange [lsort -integer -decreasing -index 0 [dict get $largest $group]] 0 2] {
    lassign $entry buffers net depth loads reach
    puts [format "%-16s %-36s %7d %5d %6d %8.1f" $group $net $buffers $depth $loads $reach]
  }
}
