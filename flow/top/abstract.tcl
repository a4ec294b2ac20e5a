# Vaquita-DSU views for chip integration: LEF, and Liberty for the session's corner

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set ::clock_tree_built 1
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
read_constraints [file rootname $::env(SDC_FILE)].views.sdc

proc read_text {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

# Liberty
set corner_name [string tolower $corner_tag]
set lib_file $stage_dir/${level}_$corner_name.lib
write_timing_model -library_name ${level}_$corner_name $lib_file

# The reorder SRAM's kit view is typical only and stands in at every corner,
# so the header marks paths through it as estimates.
set note "/* Paths through the reorder SRAMs ($sram_cell) rest on the kit's\
  typical-only view of that macro at every corner, so their figures here are estimates. */"
set text [read_text $lib_file]
if {![regsub {\n(library \([^\n]*\n)} $text "\n\\1$note\n" text]} {
  error "$lib_file: no library line to put the SRAM note under"
}
write_text $lib_file $text

# LEF
# M1 to M7 and the implant layers are blocked whole, because the signals route
# there. Above M7 the block holds only its supply grid, which leaves room for
# the chip's own wires: M8 is blocked under the straps alone, V7 and V8 by a
# rectangle over each via's cut array, and M9 not at all, because its straps
# are the VDD and VSS pins. A rectangle over an array blocks as much as its
# cuts, which stand too close for another cut between them, and it takes one
# line where the single cuts would take over a million. The grid's shapes on
# the die edge reach up to 17 nm past it, and the blockages would follow them,
# so the blockages are cut back to the outline to keep a neighbour's abutting
# pins free.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # no signal wire on the open layers
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [[$decoder getLayer] getName]
      if {$layer in {M8 M9}} {
        error "[$net getName] is routed on $layer, which the LEF leaves open"
      }
    }
  }

  # supply shapes above M7
  set straps {}
  set enclosures {}
  set cuts [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M8"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M7 M8}} {
          continue
        }
        lassign [$box getViaXY] x y
        set cut_x {}
        set cut_y {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getName] eq "M8"} {
            lappend enclosures [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          } elseif {[$layer getType] eq "CUT"} {
            set cut_layer [$layer getName]
            lappend cut_x [$shape xMin] [$shape xMax]
            lappend cut_y [$shape yMin] [$shape yMax]
          }
        }
        dict lappend cuts $cut_layer [list \
          [expr {$x + [tcl::mathfunc::min {*}$cut_x]}] [expr {$y + [tcl::mathfunc::min {*}$cut_y]}] \
          [expr {$x + [tcl::mathfunc::max {*}$cut_x]}] [expr {$y + [tcl::mathfunc::max {*}$cut_y]}]]
      }
    }
  }

  # An M8 via enclosure counts only where it leaves its strap.
  set m8_shapes $straps
  foreach rect $enclosures {
    lassign $rect x1 y1 x2 y2
    set inside 0
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend m8_shapes $rect
    }
  }

  set upper_blockages {}
  foreach {layer rects} [list M8 $m8_shapes V7 [dict get $cuts V7] V8 [dict get $cuts V8]] {
    lappend upper_blockages "    LAYER $layer ;"
    foreach rect $rects {
      lappend upper_blockages [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
    }
  }

  # abstract, with the whole-die blockages above M7 replaced
  set lef_file $stage_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set text [read_text $lef_file]
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "$lef_file: no blockages"
  }
  set blockages {}
  set layer ""
  foreach line [split [string range $text $start end] \n] {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$line eq "  END"} {
      lappend blockages {*}$upper_blockages
      set layer ""
    }
    if {$layer ni {M8 M9 V7 V8}} {
      lappend blockages $line
    }
  }

  # clip to the outline
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
  }] left bottom right top
  set blockages [lmap line $blockages {
    if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> lead x1 y1 x2 y2 tail]} {
      set line [format "%s%.3f %.3f %.3f %.3f%s" $lead [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
        [expr {min($x2, $right)}] [expr {min($y2, $top)}] $tail]
    }
    set line
  }]
  write_text $lef_file "[string range $text 0 [expr {$start - 1}]][join $blockages \n]"
}
