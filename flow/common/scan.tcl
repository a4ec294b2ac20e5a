# Scan flop replacement by odb, since the kit's scan flops (SDFH) have only a
# QN output and the flow's own replacement does not handle them.

# Each DFFHQNxN becomes SDFHxN of the same flavour and name, with SE on the
# scan enable net. SI loops back to the flop's own QN until the chains are
# stitched, so the flop holds its function in either mode. Flops whose names
# match a pattern in exclude (reset synchronizers) stay as they are.
proc replace_scan_flops {scan_enable exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "replace_scan_flops: no net $scan_enable"
  }

  set replaced 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }

    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }

    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr replaced
  }
  puts "scan: $replaced flops replaced, $kept left out"
}

# Stitches the scan flops into chain_count chains by location, after a first
# placement. The flops are split by x into strips of equal count, one a chain
# (chain 0 in the west). Each chain climbs the west half of its strip and comes
# down the east half, row band by row band, so that it starts and ends near
# the south edge where scan_in[k] and scan_out[k] sit. Every flop is on the one
# clock, so no lockup latch is needed.
proc stitch_scan_chains {chain_count {band_height 1.08}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $flops]} {
    error "stitch_scan_chains: no scan flops"
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  set stale_nets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set order [concat \
      [scan_band_order [lrange $strip 0 [expr {$middle - 1}]] $band up] \
      [scan_band_order [lrange $strip $middle end] $band down]]

    # scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "stitch_scan_chains: no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$in_port getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL"} {
        lappend stale_nets $old
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low through a buffer: that buffer now takes the
    # chain's last QN.
    set driver [scan_net_driver [$out_port getNet]]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "Y"
        || [[$driver getInst] findITerm A] eq "NULL"} {
      error "stitch_scan_chains: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    lappend stale_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    puts "scan chain $chain: [llength $order] flops"
  }

  # Buffers and tie cells left driving nothing go, back along their inputs.
  # A net listed twice waits for its last entry.
  set removed 0
  while {[llength $stale_nets]} {
    set net [lindex $stale_nets 0]
    set stale_nets [lrange $stale_nets 1 end]
    if {[lsearch -exact $stale_nets $net] >= 0 || [scan_net_loads $net]} {
      continue
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend stale_nets [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan: $total flops on $chain_count chains, $removed idle buffers and tie cells removed"
}

# Orders flops by row bands, up or down, turning at each band's end.
proc scan_band_order {flops band direction} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}
