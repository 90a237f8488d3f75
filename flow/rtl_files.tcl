#!/usr/bin/env tclsh
# Prints the RTL files of one level, package first: the top module's file and
# every module that it instantiates, found by file name. A black box's own
# file is listed for its ports, its contents are not followed.
# usage: rtl_files.tcl RTL_DIR TOP [BLACK_BOX ...]

lassign $argv rtl_dir top
set black_boxes [lrange $argv 2 end]

proc instantiated {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  set names {}
  foreach {match name} [regexp -all -inline {(?:^|[;\s])([A-Za-z_]\w*)\s*(?:#\s*\(|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)*\()} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

set files [list [file join $rtl_dir ple_pkg.sv]]
set pending [list $top]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending module]
  if {$module in $seen} continue
  lappend seen $module
  set file [file join $rtl_dir $module.sv]
  if {![file exists $file]} continue
  if {$file ni $files} { lappend files $file }
  if {$module ni $black_boxes} {
    lappend pending {*}[instantiated $file]
  }
}

if {[llength $files] < 2} {
  puts stderr "rtl_files: no RTL for $top in $rtl_dir"
  exit 1
}
puts [join [concat [lindex $files 0] [lsort [lrange $files 1 end]]] " "]
