# Boundary timing of ple_top at one corner, on its timing model or flat
set scripts_dir [file dirname [file normalize [info script]]]
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)

# VIEW lines are parsed by scripts/view_check
proc view {args} {
  puts "VIEW [join $args]"
}

view session $side $corner
set start [clock seconds]

# Flat design, as flat timing loads it
if {$side eq "flat"} {
  set ::env(FLAT_LOAD_ONLY) 1
  source [file join $scripts_dir flat_timing.tcl]
  close $report
}

# Model in a wrapper
if {$side eq "model"} {
  interp alias {} set_thread_count {} sta::set_thread_count
  source [file join $scripts_dir .. flow common.tcl]
  suppress_msg 1212
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
      read_liberty $file
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $::env(VIEW_MODEL)
  read_verilog $::env(VIEW_WRAPPER)
  link_design $::env(VIEW_WRAPPER_MODULE)

  set model [get_cells -quiet u_model]
  set cell [expr {[llength $model] ? [get_property $model liberty_cell] : "NULL"}]
  view design model [expr {$cell eq "NULL" ? "unlinked" : [get_name $cell]}] library [file tail $::env(VIEW_MODEL)]

  set ::clock_tree_built 1
  read_constraints $::env(VIEW_TOP_SDC)
}

view time load [expr {[clock seconds] - $start}]
set start [clock seconds]

# Clock sources
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]

# Ports to time: all, or those that VIEW_PORTS matches, besides the clocks
set pattern [expr {[info exists ::env(VIEW_PORTS)] ? $::env(VIEW_PORTS) : {.*}}]
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [regexp "^($pattern)\$" $name]} {
    lappend ports $port
  }
}
view ports [llength $ports] clocks [llength $clock_ports]

# Worst path from each input and to each output
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    view port $name clock
    continue
  }
  view port $name $direction
  set flag [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths $flag $port -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path_end eq ""} {
      view slack $name $check none
      continue
    }
    set other [get_property $path_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    set other_clock [get_property $path_end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
    view slack $name $check [format %.2f [get_property $path_end slack]] [get_full_name $other] \
      [expr {$other_clock eq "NULL" ? "-" : [get_name $other_clock]}]
  }
}

view time ports [expr {[clock seconds] - $start}]
view done
