# Flat timing of the top with each tile's own netlist and parasitics, for one
# mode and one corner a session

proc stop {text} {
  set run [expr {[info exists ::env(MODE)] && [info exists ::env(CORNER)] ? " $::env(MODE) $::env(CORNER)" : ""}]
  puts "flat_timing:$run $text"
  puts "flat_timing:$run FAIL"
  exit 1
}

foreach name {PLATFORM_DIR CORNER MODE SDC_FILE TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SRAM_LIB} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
foreach name {SDC_FILE TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SRAM_LIB} {
  if {![file readable $::env($name)]} {
    stop "cannot read $::env($name) ($name)"
  }
}
if {$corner ni {SS FF}} {
  stop "CORNER is $corner, not SS or FF"
}

# Liberty of the corner. The SRAM has a typical view only, and the SDC
# derates it by 10%.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}
read_liberty $::env(SRAM_LIB)

# both levels' netlists, linked flat
if {[catch {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design vaquita_dsu
} message]} {
  stop $message
}
set tiles [lsort -dictionary [lmap cell [get_cells u_tile_*] {get_full_name $cell}]]
if {[llength $tiles] != 12} {
  stop "[llength $tiles] tile instances in the top, not 12"
}

# Parasitics go in before the SDC, because the port budgets count from the
# clock's mean arrival at the registers.
proc spef_divider {file} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} {
      break
    }
  }
  close $channel
  return $divider
}
if {[catch {
  sta::set_path_divider [spef_divider $::env(TOP_SPEF)]
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
} message]} {
  stop $message
}

# Drivers with no parasitics. Unused inputs, tie cells and open adder outputs
# have none at either level, so a few are expected. A tile whose parasitics
# missed its instance would leave its 20,000 or so drivers bare.
set unannotated_limit 1.0
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no annotation count in: $annotation"
}
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output" *]]
if {$drivers == 0} {
  stop "no driver pins in the linked design"
}

set clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  stop $message
}
set_propagated_clock [all_clocks]

# results
set faults 0
proc result {name passed text} {
  if {!$passed} {
    incr ::faults
  }
  puts [format "flat_timing %-5s %s %-6s %s  %s" $::mode $::corner $name [expr {$passed ? "PASS" : "FAIL"}] $text]
}
set bare [expr {100.0 * $unannotated / $drivers}]
result parasitics [expr {$bare <= $unannotated_limit}] \
  [format "%d of %d drivers without parasitics, %.2f%% (at most %.0f%%), 12 tiles" $unannotated $drivers $bare $unannotated_limit]
foreach {name min_max} {setup -max hold -min} {
  set worst [sta::worst_slack $min_max]
  set total [sta::total_negative_slack $min_max]
  if {![string is double -strict $worst]} {
    result $name 0 "no slack was measured ($worst)"
    continue
  }
  result $name [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
}
exit [expr {$faults > 0}]
