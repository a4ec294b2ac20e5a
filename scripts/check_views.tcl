# Read-back of a level's hand-off views: LEF, Liberty at each corner, netlist and mode SDCs

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]

proc stop {text} {
  puts "check_views $::level: $text"
  puts "check_views $::level FAIL"
  exit 1
}

foreach name {LEVEL PLATFORM_DIR LEF_FILE LIB_FILES NETLIST MODE_SDCS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set views [list $::env(LEF_FILE) $::env(NETLIST) {*}$::env(LIB_FILES)]
foreach name {MACRO_LEFS MACRO_LIBS} {
  if {[info exists ::env($name)]} {
    lappend views {*}$::env($name)
  }
}
foreach file $views {
  if {![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}

# Directions are kept in lower case, and Liberty's bidirect counts as inout.
proc direction {text} {
  set text [string tolower $text]
  return [expr {$text eq "bidirect" ? "inout" : $text}]
}

# netlist, linked against the kit's cells and the macros' LEFs and Liberty.
# The Liberty is that of the fast corner, because the mode constraints were
# written in a session that read the slow libraries first, and a name bound
# to one of those must show up below as a miss.
set platform $::env(PLATFORM_DIR)
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*]] 0]
    }
  }
  if {[info exists ::env(MACRO_LIBS)]} {
    foreach lib $::env(MACRO_LIBS) {
      read_liberty $lib
    }
  }
  read_verilog $::env(NETLIST)
  link_design $level
} message]} {
  stop "netlist $::env(NETLIST) not read: $message"
}
set timing_libraries [lmap library [get_libs *] {get_name $library}]
set netlist_pins [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set netlist_pins [$bterm getName] [direction [$bterm getIoType]]
  }
}

# LEF macro
if {[catch {read_lef $::env(LEF_FILE)} message]} {
  stop "LEF $::env(LEF_FILE) not read: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  stop "LEF $::env(LEF_FILE) has no macro $level"
}
set lef_pins [dict create]
set lef_supplies [dict create]
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [string tolower $type]
  } else {
    dict set lef_pins [$mterm getName] [direction [$mterm getIoType]]
  }
}

# Liberty cell of each corner, bus members bit by bit
set lib_views {}
foreach file $::env(LIB_FILES) {
  set before [get_libs -quiet *]
  if {[catch {read_liberty $file} message]} {
    stop "Liberty $file not read: $message"
  }
  set library {}
  foreach lib [get_libs -quiet *] {
    if {$lib ni $before} {
      set library $lib
    }
  }
  if {$library eq ""} {
    stop "Liberty $file gave no library"
  }
  set cell [get_lib_cells -quiet [get_name $library]/$level]
  if {[llength $cell] != 1} {
    stop "Liberty $file has no cell $level"
  }
  set pins [dict create]
  set supplies [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      dict set supplies [get_name $port] [get_property $port direction]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        dict set pins [get_name $bit] [direction [get_property $bit direction]]
      }
      $members finish
    } else {
      dict set pins [get_name $port] [direction [get_property $port direction]]
    }
  }
  $ports finish
  lappend lib_views [list [file tail $file] $pins $supplies]
}

# mode constraints, each in a mode of its own and without the sign-off helper
set faults {}
set modes {}
foreach file $::env(MODE_SDCS) {
  if {![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
  set mode [lindex [split [file tail $file] .] end-1]
  lappend modes $mode
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set sourced [regexp -all -inline -line {^[ \t]*source[ \t].*$} $text]
  if {[llength $sourced]} {
    lappend faults "$mode: $file sources other files ([join $sourced {; }])"
    continue
  }
  utl::teeStringBegin
  set failed [catch {read_sdc -mode $mode $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set errors [regexp -all -inline -line {^\[ERROR .*$} $log]
    lappend faults "$mode: $file not read: [expr {[llength $errors] ? [join $errors {; }] : $message}]"
    continue
  }
  foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log] {
    lappend faults "$mode: $line"
  }
  define_scene $mode -mode $mode -liberty $timing_libraries
  set_mode $mode
  utl::teeStringBegin
  check_setup
  set log [utl::teeStringEnd]
  foreach line [regexp -all -inline -line {^Warning: .*$} $log] {
    lappend faults "$mode: $line"
  }
}

# every signal pin in every view, with one direction
set names [dict keys $netlist_pins]
lappend names {*}[dict keys $lef_pins]
foreach view $lib_views {
  lappend names {*}[dict keys [lindex $view 1]]
}
foreach name [lsort -unique $names] {
  set seen [list "netlist [expr {[dict exists $netlist_pins $name] ? [dict get $netlist_pins $name] : "missing"}]"]
  lappend seen "LEF [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "missing"}]"
  foreach view $lib_views {
    set pins [lindex $view 1]
    lappend seen "[lindex $view 0] [expr {[dict exists $pins $name] ? [dict get $pins $name] : "missing"}]"
  }
  if {[llength [lsort -unique [lmap entry $seen {lindex $entry 1}]]] > 1} {
    lappend faults "pin $name: [join $seen {, }]"
  }
}

# supply pins of the LEF against each Liberty's pg_pins
foreach view $lib_views {
  if {[lsort -stride 2 [lindex $view 2]] ne [lsort -stride 2 $lef_supplies]} {
    lappend faults "supplies: LEF $lef_supplies, [lindex $view 0] [lindex $view 2]"
  }
}

foreach fault [lrange $faults 0 19] {
  puts "check_views $level: $fault"
}
set buses [dict create]
foreach name [dict keys $netlist_pins] {
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
}
set counts "netlist [dict size $netlist_pins] ports, LEF [dict size $lef_pins] signal and\
  [dict size $lef_supplies] supply pins, Liberty [join [lmap view $lib_views {lindex $view 0}] {, }]\
  [join [lsort -unique [lmap view $lib_views {dict size [lindex $view 1]}]] /] pins, [dict size $buses] buses,\
  mode SDC [join $modes {, }]"
if {[llength $faults]} {
  puts "check_views $level FAIL: faults [llength $faults]; $counts"
  exit 1
}
puts "check_views $level PASS: $counts"
