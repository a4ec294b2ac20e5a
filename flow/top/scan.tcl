# Scan chains of the top: stitching after the clock tree, and the chain file

# Chain k (0 to 3) enters at scan_in[k], passes chain k of u_tile_0 to
# u_tile_11 (joined in the RTL) and then a strip of the column's clk
# registers, west to east by chain, before it leaves at scan_out[k]. The
# register-domain flops form chain 4 from scan_in[4] to scan_out[4]. The
# chains are stitched once the clock tree is built, and within a strip the
# flops of one clock leaf follow one another (see leaf_order).
proc stitch_top_chains {chain_count register_clock band_height leaf_band_height port_buffer last_exclude} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]
  set leaf_band [expr {round($leaf_band_height * $dbu)}]

  set register_flops [dict create]
  foreach cell [all_registers -clock $register_clock -cells] {
    dict set register_flops [get_full_name $cell] 1
  }

  set core_flops {}
  set config_flops {}
  foreach inst [$block getInsts] {
    if {![chain_flop $inst]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $register_flops [string map {\\ {}} [$inst getName]]]} {
      lappend config_flops $entry
    } else {
      lappend core_flops $entry
    }
  }
  if {![llength $core_flops] || ![llength $config_flops]} {
    error "stitch_top_chains: [llength $core_flops] clk and [llength $config_flops] $register_clock scan flops"
  }

  set core_flops [lsort -integer -index 1 $core_flops]
  set total [llength $core_flops]
  set stale_nets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $total / $chain_count}] \
      [expr {($chain + 1) * $total / $chain_count - 1}]]
    set order [leaf_order $strip $band $leaf_band $last_exclude]
    lappend stale_nets {*}[join_chain $block $chain $order $port_buffer]
  }
  set order [leaf_order $config_flops $band $leaf_band $last_exclude]
  lappend stale_nets {*}[join_chain $block $chain_count $order $port_buffer]

  # Buffers left driving nothing go, back along their inputs.
  set removed 0
  while {[llength $stale_nets]} {
    set net [lindex $stale_nets 0]
    set stale_nets [lrange $stale_nets 1 end]
    if {[$net getBTerms] ne "" || [net_load_count $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend stale_nets [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan: $total clk flops on chains 0 to [expr {$chain_count - 1}],\
    [llength $config_flops] $register_clock flops on chain $chain_count, $removed idle cells removed"
}

# Items {object x y} in row bands from north to south, turning at the end of
# each band.
proc snake {items band} {
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {[lindex $item 2] / $band}] $item
  }
  set order {}
  set eastward 1
  foreach key [lreverse [lsort -integer [dict keys $bands]]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Flops are grouped by the clock net at their CLK pin, a leaf of the tree or
# a clock gate's output. The leaves follow one another in a snake over their
# centres, and the flops of each leaf in a snake of their own. A link inside
# a leaf then has almost no skew and needs no hold buffer, which in a plain
# snake over all flops about 1,700 links did. A chain must not end on a
# synchronizer's first stage, so such a flop is moved one place up from the
# end.
proc leaf_order {flops band leaf_band last_exclude} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach centre [snake $centres $leaf_band] {
    foreach flop [snake [dict get $leaves [lindex $centre 0]] $band] {
      lappend order [lindex $flop 0]
    }
  }
  if {[string match $last_exclude [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  return $order
}

# Puts the flops in order between the chain's current end (the net into
# scan_out[k]'s port buffer, or scan_in[k]) and scan_out[k]. Returns the nets
# that lost a load.
proc join_chain {block chain order port_buffer} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "join_chain: no scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set stale {}

  # current end of the chain, and the output port's buffer
  set out_driver [net_driver [$out_port getNet]]
  if {$out_driver ne "" && [regexp {^BUF} [[[$out_driver getInst] getMaster] getName]]} {
    set out_buffer_input [[$out_driver getInst] findITerm A]
    set previous [$out_buffer_input getNet]
    $out_buffer_input disconnect
    set tie [net_driver $previous]
    if {$tie ne "" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
      lappend stale $previous
      set previous ""
    }
  } else {
    # scan_out[4] is tied low in the RTL: the tie cell goes and a buffer drives the port.
    if {$out_driver ne ""} {
      set tie [$out_driver getInst]
      $out_driver disconnect
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set out_buffer_input [port_buffer $block $out_port $port_buffer output [lindex $order end]]
    set previous ""
  }
  if {$previous eq "" || $previous eq "NULL"} {
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set previous [port_buffer $block $in_port $port_buffer input [lindex $order 0]]
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      lappend stale $old
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_buffer_input connect $previous
  puts "scan chain $chain: [llength $order] flops of the top"
  return $stale
}

# A buffer at a scan port that has none, placed at the port's edge. For an
# input it returns the buffer's output net, for an output the buffer's input
# pin.
proc port_buffer {block port master_name direction near} {
  set master [[ord::get_db] findMaster $master_name]
  set name [string map {[ _ ] {}} [$port getName]]_buffer
  set inst [odb::dbInst_create $block $master $name]
  set pin_box [$port getBBox]
  $inst setLocation [$pin_box xMin] [$pin_box yMin]
  $inst setPlacementStatus PLACED
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
  }
  if {$direction eq "input"} {
    [$inst findITerm A] connect $port_net
    set inner [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $inner
    return $inner
  }
  [$inst findITerm Y] connect $port_net
  return [$inst findITerm A]
}

# Every scan flop belongs on a chain but the spares, which the settings name
# by a prefix.
proc chain_flop {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {![info exists ::spare_prefix] || ![string match ${::spare_prefix}* [$inst getName]]}]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The chain file that the shift simulation reads: one line a stop (chain,
# position, instance, 1 where the flop passes its complement on). A tile
# stands for its own chain of the same number.
proc write_top_chains {file chain_count} {
  set block [ord::get_db_block]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[chain_flop $inst]} {
      incr flop_count
    }
  }

  set lines {}
  set faults 0
  set on_chains 0
  for {set chain 0} {$chain <= $chain_count} {incr chain} {
    set stops [chain_stops [[$block findBTerm "scan_in\[$chain\]"] getNet] 0 0]
    set position 0
    set tiles 0
    while {1} {
      if {[llength $stops] != 1} {
        puts "chain $chain: [llength $stops] stops after position $position"
        incr faults
        break
      }
      lassign [lindex $stops 0] kind stop inverted
      if {$kind eq "port"} {
        if {[$stop getName] ne "scan_out\[$chain\]"} {
          puts "chain $chain: ends at [$stop getName]"
          incr faults
        }
        break
      }
      set inst [$stop getInst]
      if {$kind eq "tile"} {
        lappend lines "$chain $position [$inst getName] 0"
        set stops [chain_stops [[$inst findITerm "scan_out\[$chain\]"] getNet] 0 0]
        incr tiles
      } else {
        set stops [chain_stops [[$inst findITerm QN] getNet] 1 0]
        set parity [expr {[llength $stops] == 1 ? [lindex $stops 0 2] : 1}]
        lappend lines "$chain $position [string map {\\ {}} [$inst getName]] $parity"
        incr on_chains
      }
      incr position
      if {$position > $flop_count + 12} {
        puts "chain $chain: loops"
        incr faults
        break
      }
    }
    puts "chain $chain: [expr {$position - $tiles}] flops and $tiles tiles"
  }
  if {$on_chains != $flop_count} {
    puts "scan: $on_chains of $flop_count scan flops on the chains"
    incr faults
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  if {$faults} {
    error "write_top_chains: $faults faults in the scan chains"
  }
}

# Stops that a net reaches through buffers and inverters: a scan flop's SI, a
# tile's scan_in pin or a scan output port, each with the parity of the
# inverters passed.
proc chain_stops {net inverted depth} {
  set stops {}
  if {$net eq "NULL"} {
    return $stops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $cell]} {
      lappend stops [list flop $iterm $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend stops [list tile $iterm $inverted]
    } elseif {$depth < 64 && [regexp {^(BUF|INV)} $cell match kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend stops {*}[chain_stops $output [expr {$kind eq "INV" ? !$inverted : $inverted}] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm $inverted]
    }
  }
  return $stops
}
