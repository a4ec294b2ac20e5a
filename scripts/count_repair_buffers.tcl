# Cells that the top's layout stages added, by stage, kind and net group
# usage: LAYOUT_DIR=build/vaquita_dsu NETLIST=... LEF_FILES="..." openroad -no_init -exit scripts/count_repair_buffers.tcl

proc stop {text} {
  if {[info exists ::stage]} {
    set text "$::stage: $text"
  }
  puts "count_repair_buffers: $text"
  puts "count_repair_buffers: FAIL"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach name {LAYOUT_DIR NETLIST LEF_FILES} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set stages {place cts route finish}
set design [file tail [file normalize $::env(LAYOUT_DIR)]]
set def_files [lmap stage $stages {file join $::env(LAYOUT_DIR) $stage $design.def}]
unset stage
foreach file [concat $def_files $::env(NETLIST) $::env(LEF_FILES)] {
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

if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
} message]} {
  stop "cannot read the libraries: $message"
}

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
set repair_kinds {port limit length rebuffer hold}
set buffer_pattern {^(BUF|HB)}
set inverter_pattern {^(CK)?INV}

proc added_kind {inst} {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    stop "macro $name ($master_name) is not in the netlist"
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $master_name]} {
    return taps
  }
  if {[$master getType] eq "CORE_SPACER"} {
    return fillers
  }
  if {[string match TIE* $master_name]} {
    return ties
  }
  if {[$master isSequential]} {
    stop "register $name ($master_name) is not in the netlist"
  }
  if {[regexp {^(clkbuf|clkload|cts)|^sram_clock_buffer_\d+$} $name]} {
    return clock
  }
  if {[string match *_buffer $name] && [string match scan* $name]} {
    return scan_port
  }
  if {[regexp {^(remap|clone)\d+$} $name]} {
    return rebuilt
  }
  if {[regexp $::buffer_pattern $master_name] || [regexp $::inverter_pattern $master_name]} {
    if {![regexp {^([a-z_]+?)_?\d+$} $name -> prefix] || ![dict exists $::buffer_kinds $prefix]} {
      stop "buffer $name ($master_name) has no name of the repair"
    }
    return [dict get $::buffer_kinds $prefix]
  }
  stop "added cell $name ($master_name) is of no known kind"
}

# Regions, from where the tiles stand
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

# Hold endpoints
# A hold buffer is followed through buffers and logic to the register, macro
# and port pins that it feeds, and takes the group of those pins. A buffer
# whose pins fall in two groups counts as other. Returns whether any pin lies
# behind logic, and the pins.
set hold_groups {sram tile scan column other}
proc hold_endpoints {inst} {
  set endpoints {}
  set behind_logic 0
  set nets [list [output_net $inst] 0]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net logic]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend endpoints [list port [$bterm getName] {}]
        set behind_logic [expr {$behind_logic || $logic}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend endpoints [list [$master getName] [plain [$load getName]] [[$iterm getMTerm] getName]]
        set behind_logic [expr {$behind_logic || $logic}]
        continue
      }
      set through [expr {$logic || !([regexp $::buffer_pattern [$master getName]]
        || [regexp $::inverter_pattern [$master getName]])}]
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet] $through
        }
      }
    }
  }
  return [list $behind_logic $endpoints]
}

proc endpoint_group {endpoint} {
  lassign $endpoint master name pin
  if {$master eq $::sram_cell} {
    return sram
  }
  if {$master eq $::tile_cell} {
    return [expr {[string match scan_in* $pin] ? "scan" : "tile"}]
  }
  if {$master eq "port"} {
    return other
  }
  switch -- $pin {
    SI {return scan}
    D {return column}
  }
  return other
}

# Stage table: one line a kind, one column a stage
proc stage_table {title counts kinds} {
  set header [format "%-28s" $title]
  foreach stage $::stages {
    append header [format " %8s" $stage]
  }
  puts $header
  foreach kind $kinds {
    set line [format "%-28s" [dict get $::kind_labels $kind]]
    foreach stage $::stages {
      set key [list $stage $kind]
      set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
      append line [format " %8d" $count]
    }
    puts $line
  }
  puts ""
}

set kind_labels {
  port "port buffers"
  limit "slew and load buffers"
  length "wire length buffers"
  rebuffer "rebuffered"
  hold "hold buffers"
  clock "clock tree buffers"
  scan_port "scan port buffers"
  ties "tie cells"
  taps "taps and end caps"
  fillers "fillers"
  rebuilt "rebuilt logic"
  netlist "netlist cells"
}
set added_kinds [lrange [dict keys $kind_labels] 0 end-1]

puts "design $design: $netlist_count instances in the netlist"
puts ""

set previous [dict create]
dict for {name master} $synthesized {
  dict set previous $name netlist
}
set added [dict create]
set removed [dict create]
set standing [dict create]
set totals [dict create]
set master_area [dict create]
foreach stage $stages def_file $def_files {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  if {[catch {read_def $def_file} message]} {
    stop "cannot read $def_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    stop "$def_file holds no design"
  }
  set dbu [$block getDbUnitsPerMicron]

  # Kinds, and cells new to the stage
  set present [dict create]
  set repair [dict create]
  set new_cells [dict create]
  dict set totals $stage [dict create cells 0 cell_area 0.0 buffers 0 buffer_area 0.0 inverters 0 inverter_area 0.0]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $synthesized $name]} {
      set kind netlist
    } else {
      set kind [added_kind $inst]
      if {$kind in $repair_kinds} {
        dict set repair $inst $kind
      }
    }
    dict set present $name $kind
    dict incr standing [list $stage $kind]
    if {![dict exists $previous $name]} {
      dict incr added [list $stage $kind]
      dict set new_cells $inst 1
    }

    # Standard cell area, taps and fillers left out
    set master [$inst getMaster]
    if {[$master isBlock] || $kind in {taps fillers}} {
      continue
    }
    set master_name [$master getName]
    if {![dict exists $master_area $master_name]} {
      dict set master_area $master_name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set area [dict get $master_area $master_name]
    dict update totals $stage entry {
      dict incr entry cells
      dict set entry cell_area [expr {[dict get $entry cell_area] + $area}]
      if {[regexp $buffer_pattern $master_name]} {
        dict incr entry buffers
        dict set entry buffer_area [expr {[dict get $entry buffer_area] + $area}]
      } elseif {[regexp $inverter_pattern $master_name]} {
        dict incr entry inverters
        dict set entry inverter_area [expr {[dict get $entry inverter_area] + $area}]
      }
    }
  }

  # Netlist cells that a stage removes may only be logic that it rebuilt.
  dict for {name kind} $previous {
    if {[dict exists $present $name]} {
      continue
    }
    dict incr removed [list $stage $kind]
    if {$kind eq "netlist" && [regexp {DFF|SDF|ICG|dsu_tile|fakeregfile} [dict get $synthesized $name]]} {
      stop "netlist instance $name ([dict get $synthesized $name]) is not placed"
    }
  }
  set previous $present
  unset present

  # Tile boxes and channel edges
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

  # Trees by net group
  set root_of [dict create]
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
        set entry [dict create nets 0 buffers 0 new 0 most 0 depth 0 reach 0.0 loads 0]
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
        if {[dict exists $new_cells $inst]} {
          dict incr entry new
        }
      }
    }
    dict lappend largest $group [list [llength $buffers] [plain [$net getName]] $::depth [llength $loads] $reach]
  }

  puts "== $stage: [llength [$block getInsts]] placed, [dict size $repair] repair buffers,\
    [dict size $new_cells] cells new to the stage"
  puts ""
  set header [format "%-16s %6s %7s %7s %7s %5s %5s %8s %6s" group nets buffers added per_net most depth reach_um loads]
  foreach region $regions {
    append header [format " %7s" [string map {_channel _ch over_ {}} $region]]
  }
  foreach kind $repair_kinds {
    append header [format " %7s" $kind]
  }
  puts $header
  set total_nets 0
  set total_buffers 0
  set total_new 0
  foreach group $groups {
    if {![dict exists $stats $group]} {
      puts [format "%-16s %6d %7d %7d" $group 0 0 0]
      continue
    }
    set entry [dict get $stats $group]
    set nets [dict get $entry nets]
    set buffers [dict get $entry buffers]
    incr total_nets $nets
    incr total_buffers $buffers
    incr total_new [dict get $entry new]
    set line [format "%-16s %6d %7d %7d %7.2f %5d %5.1f %8.1f %6d" $group $nets $buffers \
      [dict get $entry new] [expr {double($buffers) / $nets}] [dict get $entry most] \
      [expr {double([dict get $entry depth]) / $nets}] \
      [expr {[dict get $entry reach] / $nets}] [dict get $entry loads]]
    foreach key [concat $regions [lmap kind $repair_kinds {string cat kind_ $kind}]] {
      append line [format " %7d" [expr {[dict exists $entry $key] ? [dict get $entry $key] : 0}]]
    }
    puts $line
  }
  puts [format "%-16s %6d %7d %7d %7.2f" total $total_nets $total_buffers $total_new \
    [expr {double($total_buffers) / max($total_nets, 1)}]]
  if {$total_buffers != [dict size $repair]} {
    stop "$total_buffers buffers in trees, [dict size $repair] found"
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
  puts ""

  # Hold buffers by endpoint group
  set hold_stats [dict create]
  set odd {}
  dict for {inst kind} $repair {
    if {$kind ne "hold"} {
      continue
    }
    lassign [hold_endpoints $inst] behind_logic endpoints
    set found [lsort -unique [lmap endpoint $endpoints {endpoint_group $endpoint}]]
    set group [expr {[llength $found] == 1 ? $found : "other"}]
    dict update hold_stats $group entry {
      dict incr entry buffers
      dict incr entry pins [llength $endpoints]
      dict incr entry logic $behind_logic
      if {[dict exists $new_cells $inst]} {
        dict incr entry new
      }
    }
    if {$group eq "other"} {
      set pins [lmap endpoint [lrange $endpoints 0 3] {join [lrange $endpoint 0 2] :}]
      if {[llength $endpoints] > 4} {
        lappend pins "and [expr {[llength $endpoints] - 4}] more"
      }
      lappend odd [format "  %-14s %s" [plain [$inst getName]] [join $pins ", "]]
    }
  }
  puts [format "%-16s %7s %7s %7s %7s" hold_endpoints buffers added logic pins]
  foreach group $hold_groups {
    set line [format "%-16s" $group]
    foreach key {buffers new logic pins} {
      append line [format " %7d" [expr {[dict exists $hold_stats $group $key] ? [dict get $hold_stats $group $key] : 0}]]
    }
    puts $line
  }
  puts "Logic counts the buffers with a pin behind logic, and pins the register, macro and port pins fed."
  if {[llength $odd]} {
    puts "hold buffers of group other, with up to four of their pins"
    foreach line $odd {
      puts $line
    }
  }
  puts ""
}
unset stage

# Stages side by side
stage_table "cells added by the stage" $added $added_kinds
stage_table "cells removed by the stage" $removed [dict keys $kind_labels]
stage_table "added cells standing" $standing $added_kinds

puts [format "%-8s %7s %10s %8s %9s %8s %10s %6s" stage cells cell_um2 buffers inverters buf_inv buf_inv_um2 share]
foreach stage $stages {
  set entry [dict get $totals $stage]
  set count [expr {[dict get $entry buffers] + [dict get $entry inverters]}]
  set area [expr {[dict get $entry buffer_area] + [dict get $entry inverter_area]}]
  puts [format "%-8s %7d %10.1f %8d %9d %8d %10.1f %5.1f%%" $stage [dict get $entry cells] \
    [dict get $entry cell_area] [dict get $entry buffers] [dict get $entry inverters] $count $area \
    [expr {100.0 * $area / max([dict get $entry cell_area], 1.0)}]]
}
puts "Cells are standard cells without taps and fillers, and the share is of their area."
