# Print the RTL files that a module needs: packages first, then the files of
# every module below it. Modules named after the top are leaves whose own file
# is listed but whose children are not (black boxes).
# usage: tclsh scripts/rtl_files.tcl RTL_DIR TOP [LEAF...]

lassign $argv rtl_dir top
set leaves [lrange $argv 2 end]

# what each file defines
set module_file [dict create]
set package_file [dict create]
set text [dict create]
foreach path [lsort [glob -directory $rtl_dir *.sv]] {
  set channel [open $path]
  set body [read $channel]
  close $channel
  regsub -all {//[^\n]*} $body {} body
  regsub -all {/\*.*?\*/} $body {} body
  dict set text $path $body
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $body] {
    dict set module_file $name $path
  }
  foreach {match name} [regexp -all -inline -line {^\s*package\s+(\w+)} $body] {
    dict set package_file $name $path
  }
}
if {![dict exists $module_file $top]} {
  puts stderr "rtl_files: no module $top in $rtl_dir"
  exit 1
}

# walk the instance tree
set files {}
set packages {}
set pending [list $top]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending module]
  if {$module in $seen} {
    continue
  }
  lappend seen $module
  set path [dict get $module_file $module]
  if {$path ni $files} {
    lappend files $path
  }
  set body [dict get $text $path]
  dict for {package package_path} $package_file {
    if {[regexp "\\m${package}::" $body] && $package ni $packages} {
      lappend packages $package
    }
  }
  if {$module in $leaves} {
    continue
  }
  dict for {child child_path} $module_file {
    if {$child ne $module && [regexp "\\m${child}\\M\\s*(#|\\w+\\s*\\()" $body]} {
      lappend pending $child
    }
  }
}

# packages that packages import
set index 0
while {$index < [llength $packages]} {
  set body [dict get $text [dict get $package_file [lindex $packages $index]]]
  dict for {package package_path} $package_file {
    if {[regexp "\\m${package}::" $body] && $package ni $packages} {
      lappend packages $package
    }
  }
  incr index
}

# dsu_pkg first, then the other packages, then the modules in name order
set ordered {}
foreach package [lsort $packages] {
  set path [dict get $package_file $package]
  if {$package eq "dsu_pkg"} {
    set ordered [linsert $ordered 0 $path]
  } elseif {$path ni $ordered} {
    lappend ordered $path
  }
}
foreach path [lsort $files] {
  if {$path ni $ordered} {
    lappend ordered $path
  }
}
puts [join $ordered " "]
