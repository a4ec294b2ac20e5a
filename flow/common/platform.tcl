# ASAP7 kit: technology, cells, macros and wire values for the session's corners

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# timing corner of the session: slow (SS) unless CORNER names typical (TT) or fast (FF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Liberty
# CORNERS names several corners for one session (repair at slow and fast at
# once); each corner's libraries then go to a scene of that name.
set lib_dir $platform/lib/NLDM
proc read_corner_libraries {lib_dir corner_tag args} {
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$args [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$args [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib.gz]] 0]
    }
  }
  if {[info exists ::env(MACRO_LIBS_$corner_tag)]} {
    foreach lib $::env(MACRO_LIBS_$corner_tag) {
      read_liberty {*}$args $lib
    }
  }
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  define_corners {*}$::env(CORNERS)
  foreach scene $::env(CORNERS) {
    read_corner_libraries $lib_dir [dict get {slow SS typical TT fast FF} $scene] -corner $scene
  }
} else {
  read_corner_libraries $lib_dir $corner_tag
}

# Flops stay those with a scan twin (SDFH, which repair may resize), and the
# weak x1p/xp cells stay out because their pins crowd the M1 tracks.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
}

source $platform/setRC.tcl
