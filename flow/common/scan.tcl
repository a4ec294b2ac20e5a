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
