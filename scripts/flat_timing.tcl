# Flat timing of ple_top, one corner and mode
interp alias {} set_thread_count {} sta::set_thread_count
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lanes {0 1 2 3 4 5 6 7}
set report [open $::env(FLAT_REPORT) w]

# FLAT lines are parsed by scripts/flat_timing
proc record {args} {
  puts "FLAT [join $args]"
}

proc out {{line ""}} {
  puts $::report $line
}

set phase_start [clock seconds]
proc phase {name} {
  set now [clock seconds]
  record time $name [expr {$now - $::phase_start}]
  set ::phase_start $now
}

proc ps {value} {
  return [format %.1f $value]
}

# Libraries, without the lane view
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
    read_liberty $file
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Netlists and parasitics
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ple_top
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path u_lane$lane $::env(FLAT_LANE_SPEF)
}

phase read

out "Flat timing of ple_top with its eight lanes, $corner corner, $mode mode"
out
out "Inputs"
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF TOP_SDC LANE_SDC} {
  out [format "  %-13s %s" [string tolower $name] $::env(FLAT_$name)]
}
out

# Link check
set leaf_count 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_count
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
set linked_lanes 0
foreach lane $lanes {
  set cell [get_cells -quiet u_lane$lane]
  if {[llength $cell] && [get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "ple_lane"} {
    incr linked_lanes
  }
}
record design leaf_cells $leaf_count unlinked [llength $unlinked] lanes $linked_lanes
out "Design"
out "  $leaf_count leaf cells, [llength $unlinked] without a Liberty cell, $linked_lanes of 8 lanes linked to the lane's netlist"
foreach name [lrange $unlinked 0 19] {
  out "  unlinked $name"
}
out

# Parasitic annotation
# Drivers without loads (unused input ports) are not counted as unannotated
set annotation_file [file join $reports annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set section ""
set unannotated {}
set unloaded {}
set partial {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "whole"} {
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {![llength $net] || ![llength [sta::net_load_pins $net]]} {
        lappend unloaded $name
      } else {
        lappend unannotated $name
      }
    } elseif {$section eq "partial"} {
      lappend partial $name
    } else {
      error "parasitic annotation: unexpected line '$line'"
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
  } elseif {[string trim $line] ne ""} {
    error "parasitic annotation: unexpected line '$line'"
  }
}
close $channel
record parasitics unannotated [llength $unannotated] partial [llength $partial] unloaded [llength $unloaded]
out "Parasitics"
out "  [llength $unannotated] loaded nets without parasitics, [llength $partial] with some loads missing,\
  [llength $unloaded] drivers without loads left out (see [file tail $annotation_file])"
foreach name [concat [lrange $unannotated 0 9] [lrange $partial 0 9]] {
  out "  $name"
}
out

# Leaf inputs behind buffers, with their constant
proc constant_loads {net value {scope *}} {
  set found {}
  foreach pin [sta::net_load_pins $net] {
    if {![string match $scope [get_full_name $pin]]} continue
    set cell [get_property [$pin instance] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set next [expr {[$cell is_inverter] ? 1 - $value : $value}]
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        lappend found {*}[constant_loads [get_nets -of_objects $output] $next $scope]
      }
    } else {
      lappend found [list $pin $value]
    }
  }
  return $found
}

proc is_gate_test_pin {pin} {
  return [expr {[string match ICG* [get_property [$pin instance] ref_name]] &&
    [get_property $pin lib_pin_name] eq "SE"}]
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, which would leave the registers behind a gate untimed in shift mode.
# Because the gate is open in shift mode anyway, we set the constant 1 on the
# leaf inputs behind the buffers instead, except on the gate test enables.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  if {$value ni {1 one}} {
    return [sdc_set_case_analysis $value $objects]
  }
  foreach object $objects {
    set net [get_nets -quiet [get_full_name $object]]
    if {![llength $net]} {
      error "set_case_analysis: no net named after [get_full_name $object]"
    }
    set pins {0 {} 1 {}}
    set skipped 0
    foreach load [constant_loads $net 1] {
      lassign $load pin load_value
      if {[is_gate_test_pin $pin]} {
        incr skipped
      } else {
        dict lappend pins $load_value $pin
      }
    }
    dict for {load_value list} $pins {
      if {[llength $list]} {
        sdc_set_case_analysis $load_value $list
      }
    }
    out "  set_case_analysis $value on [get_full_name $object]: set at [expr {[llength [dict get $pins 0]] + [llength [dict get $pins 1]]}]\
      leaf inputs behind its buffers, $skipped clock gate test enables left free"
    record case [get_full_name $object] $value leaf_inputs [expr {[llength [dict get $pins 0]] + [llength [dict get $pins 1]]}] gate_test_enables_left_free $skipped
  }
}

# Top constraints, as after CTS
out "Constraints, from [file tail $::env(FLAT_TOP_SDC)], with propagated clocks"
set ::clock_tree_built 1
read_constraints $::env(FLAT_TOP_SDC)
out
phase constraints

# Lane constraints are read in a separate interpreter that records each
# command with its arguments, and objects as {kind patterns}
set applied_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing set_clock_groups}
set boundary_commands {create_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_input_delay set_output_delay set_driving_cell set_load set_input_transition set_timing_derate
  set_max_transition set_max_capacitance set_max_fanout source}
set lane_commands {}
set lane_clocks {}

proc lane_object {kind args} {
  if {[llength $args] != 1} {
    error "lane constraints: a query of $kind objects with '$args' is not read by flat timing"
  }
  return [list lane_object $kind [lindex $args 0]]
}

proc lane_record {command args} {
  if {$command eq "create_clock"} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    lassign [lindex $args end] tag kind pattern
    if {$tag ne "lane_object" || $kind ne "port"} {
      error "lane constraints: clock $name is not on a port"
    }
    dict set ::lane_clocks $name $pattern
  }
  lappend ::lane_commands [list $command $args]
  return ""
}

set reader [interp create]
foreach {query kind} {get_ports port get_pins pin get_cells cell get_nets net get_clocks clock} {
  $reader alias $query lane_object $kind
}
$reader alias all_inputs lane_object port *
$reader alias all_outputs lane_object port *
$reader alias all_clocks lane_object clock *
$reader alias at_mean_arrival lane_object mean_arrival
foreach command [concat $applied_commands $boundary_commands] {
  $reader alias $command lane_record $command
}
$reader eval [list set ::clock_tree_built 1]
set channel [open $::env(FLAT_LANE_SDC)]
$reader eval [read $channel]
close $channel
interp delete $reader

# Query as report text
proc query_text {query} {
  lassign $query command names
  return "\[[list $command [expr {[llength $names] == 1 ? [lindex $names 0] : $names}]]\]"
}

# Lane command as text
proc lane_text {command arguments} {
  set kinds {port get_ports pin get_pins cell get_cells net get_nets clock get_clocks}
  set text $command
  foreach argument $arguments {
    if {[string match {lane_object *} $argument]} {
      lassign $argument tag kind pattern
      append text " [query_text [list [dict get $kinds $kind] $pattern]]"
    } else {
      append text " $argument"
    }
  }
  return $text
}

# Clocks at a lane pin
proc lane_pin_clocks {lane port} {
  if {[info exists ::pin_clocks($lane,$port)]} {
    return $::pin_clocks($lane,$port)
  }
  set names {}
  foreach load [sta::net_load_pins [get_nets u_lane$lane/$port]] {
    foreach clock [get_property $load clocks] {
      lappend names [get_name $clock]
    }
  }
  set ::pin_clocks($lane,$port) [lsort -unique $names]
  return $::pin_clocks($lane,$port)
}

# A clock belongs to the lane when it reaches no register outside the lane
# other than SRAMs. An exception between such clocks alone then stays inside
# the lane.
proc lane_owns_clock {lane name} {
  if {[info exists ::owned($lane,$name)]} {
    return $::owned($lane,$name)
  }
  set ::owned($lane,$name) 0
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    set full [get_full_name $pin]
    if {![string match u_lane$lane/* $full] &&
        [get_property [$pin instance] ref_name] ne "fakeregfile_128x64"} {
      return 0
    }
  }
  set ::owned($lane,$name) 1
  return 1
}

# Lane objects by flat names
proc flat_objects {lane object} {
  lassign $object tag kind pattern
  if {$tag ne "lane_object"} {
    error "lane constraints: '$object' is not an object"
  }
  switch $kind {
    clock {
      set names {}
      foreach name $pattern {
        if {![dict exists $::lane_clocks $name]} {
          error "lane constraints: no clock $name"
        }
        lappend names {*}[lane_pin_clocks $lane [dict get $::lane_clocks $name]]
      }
      return [list clock [lsort -unique $names]]
    }
    port {
      return [list lane_pin [lmap name $pattern {string cat u_lane$lane/ $name}]]
    }
    pin - cell - net {
      return [list $kind [lmap name $pattern {string cat u_lane$lane/ $name}]]
    }
  }
  error "lane constraints: $kind objects are not read by flat timing"
}

proc flat_query {flat} {
  lassign $flat kind names
  switch $kind {
    clock { return [list get_clocks $names] }
    lane_pin - pin { return [list get_pins $names] }
    cell { return [list get_cells $names] }
    net { return [list get_nets $names] }
  }
}

# Lane exception on one instance
# A lane port in -from or -to becomes a -through of the instance pin, before
# or after the other points, so that the path is the one that starts or ends
# at that port in the lane alone. Other objects stay where they are.
proc flat_exception {lane command arguments} {
  foreach place {options from before through after to} {
    set $place {}
  }
  set clocks {}
  set pins 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    set flag ""
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $argument -> edge place]} {
      set flag $argument
      set argument [lindex $arguments [incr index]]
    } else {
      set place options
    }
    if {![string match {lane_object *} $argument]} {
      if {$flag ne ""} {
        error "lane constraints: $flag takes objects here"
      }
      lappend options [list $argument]
      continue
    }
    set flat [flat_objects $lane $argument]
    if {[lindex $flat 0] eq "clock"} {
      lappend clocks {*}[lindex $flat 1]
    } else {
      incr pins
    }
    if {[lindex $flat 0] eq "lane_pin"} {
      if {$place ni {from to} || $edge ne ""} {
        error "lane constraints: a lane port after '$flag' in $command is not read by flat timing"
      }
      lappend [expr {$place eq "from" ? "before" : "after"}] [list -through [flat_query $flat]]
    } else {
      lappend $place [concat [expr {$flag eq "" ? {} : [list $flag]}] [list [flat_query $flat]]]
    }
  }
  set owned 0
  foreach name [lsort -unique $clocks] {
    incr owned [lane_owns_clock $lane $name]
  }
  if {!$pins && !$owned} {
    error "lane constraints: '[lane_text $command $arguments]' would reach past u_lane$lane, since none of its clocks is the lane's own"
  }

  # Report text and command
  # Items are {value}, {query} or {flag query}
  set text $command
  set run [list $command]
  foreach item [concat $options $from $before $through $after $to] {
    if {[llength $item] == 2} {
      lassign $item flag query
      append text " $flag"
      lappend run $flag
    } else {
      set query [lindex $item 0]
    }
    if {[lindex $query 0] in {get_clocks get_pins get_cells get_nets}} {
      append text " [query_text $query]"
      lappend run [{*}$query]
    } else {
      append text " $query"
      lappend run $query
    }
  }
  # Use eval, because OpenSTA reads the calling command back as a list,
  # which {*}$run is not
  eval $run
  return $text
}

# Lane case analysis
# A constant that the top already holds must agree, and is set otherwise.
# Port constants are checked at the leaf inputs behind the port.
proc flat_case {lane value object} {
  lassign [flat_objects $lane $object] kind names
  if {$kind ni {lane_pin pin}} {
    error "lane constraints: case analysis on $kind objects is not read by flat timing"
  }
  set agreed 0
  set free {}
  foreach name $names {
    if {$kind eq "pin"} {
      set loads [lmap pin [get_pins $name] {list $pin $value}]
    } else {
      set loads [constant_loads [get_nets $name] $value u_lane$lane/*]
    }
    foreach load $loads {
      lassign $load pin load_value
      if {[is_gate_test_pin $pin] && $load_value == 1} continue
      set held [sta::pin_sim_logic_value $pin]
      if {$held eq $load_value} {
        incr agreed
      } elseif {$held eq "X"} {
        lappend free [list $pin $load_value]
      } else {
        error "lane constraints: case analysis $value on $name, but the top holds [get_full_name $pin] at $held"
      }
    }
  }
  foreach entry $free {
    sdc_set_case_analysis [lindex $entry 1] [lindex $entry 0]
  }
  return [list $agreed [llength $free]]
}

# Find all lane clocks before the first exception, because each exception
# makes the timer find the clocks again
foreach lane $lanes {
  dict for {name port} $lane_clocks {
    foreach clock [lane_pin_clocks $lane $port] {
      lane_owns_clock $lane $clock
    }
  }
}

out "Lane constraints, from [file tail $::env(FLAT_LANE_SDC)], for each instance u_lane0 to u_lane7"
set left {}
foreach entry $lane_commands {
  lassign $entry command arguments
  if {$command ni $applied_commands} {
    dict incr left $command
    continue
  }
  out "  lane:  [lane_text $command $arguments]"
  foreach lane $lanes {
    if {$command eq "set_case_analysis"} {
      lassign [flat_case $lane [lindex $arguments 0] [lindex $arguments 1]] agreed set
      out "    u_lane$lane: the top's constant holds at $agreed leaf inputs, set at $set"
      record exception $lane set_case_analysis [lindex $arguments 0] agreed $agreed set $set
    } else {
      set flat [flat_exception $lane $command $arguments]
      out "    u_lane$lane: $flat"
      record exception $lane $flat
    }
  }
}
out "  Left to the top's own constraints (clocks, port delays, loads, derates):"
dict for {command count} $left {
  out "    $command ($count)"
}
out

phase lane_constraints

# A script that sources this file with FLAT_LOAD_ONLY set takes the loaded
# design from here and writes its own reports
if {[info exists ::env(FLAT_LOAD_ONLY)] && $::env(FLAT_LOAD_ONLY)} {
  return
}

# Path reports
set clocks_only [expr {[info exists ::env(FLAT_CLOCKS_ONLY)] && $::env(FLAT_CLOCKS_ONLY)}]
if {!$clocks_only} {
  # Setup and hold over all endpoints
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 1
  set paths_file [file join $reports paths.txt]
  close [open $paths_file w]
  foreach {check delay} {setup max hold min} {
    set worst [sta::worst_slack -$delay]
    set total [sta::total_negative_slack -$delay]
    set violators [sta::endpoint_violation_count $delay]
    record $check wns [ps $worst] tns [ps $total] violators $violators
    out [format "%-5s  WNS %8.1f ps  TNS %10.1f ps  %d violating endpoints" $check $worst $total $violators]
  }
  out

  proc describe {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    return [list [ps [get_property $path_end slack]] [get_full_name $start] [get_full_name $end] \
      [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}]]
  }

  foreach {check delay} {setup max hold min} {
    set ends [lrange [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1] 0 4]
    out "Worst $check paths"
    set rank 0
    foreach path_end $ends {
      lassign [describe $path_end] slack start end start_clock end_clock
      out [format "  %8s  %s (%s) -> %s (%s)" $slack $start $start_clock $end $end_clock]
      record path $check [incr rank] $slack $start $end
    }
    out
    sta::redirect_file_append_begin $paths_file
    sta::report_path_ends $ends
    sta::redirect_file_end
  }

  phase paths

  # Paths across lane boundaries
  set boundary_in {}
  set boundary_out {}
  foreach lane $lanes {
    foreach pin [get_pins u_lane$lane/*] {
      lappend boundary_[expr {[get_property $pin direction] eq "input" ? "in" : "out"}] $pin
    }
  }
  out "Paths across a lane boundary"
  foreach {check delay} {setup max hold min} {
    foreach side {in out} {
      set path_end [lindex [find_timing_paths -through [set boundary_$side] -path_delay $delay -sort_by_slack -group_path_count 1] 0]
      if {$path_end eq ""} {
        out "  $check $side: no path"
        record boundary $check $side none
        continue
      }
      lassign [describe $path_end] slack start end
      out [format "  %-5s %-3s %8s  %s -> %s" $check $side $slack $start $end]
      record boundary $check $side $slack $start $end
      sta::redirect_file_append_begin $paths_file
      sta::report_path_ends [list $path_end]
      sta::redirect_file_end
    }
  }
  out

  phase boundary
}

# Clock report, functional mode
# Arrivals are of the rising edge, midway between early and late
proc arrivals {pin} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict set found $clock [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $found
}

proc span {values} {
  return [list [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]]
}

if {$mode eq "func"} {
  # Run the search first, because a clocks-only session has not run it yet
  sta::worst_slack -max
  set groups {}
  set channels {}
  set unclocked {}
  set sinks [all_registers -clock_pins]
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
    foreach clock_pin {wclk rclk} {
      lappend sinks {*}[get_pins -of_objects $sram -filter "lib_pin_name == $clock_pin"]
    }
  }
  foreach pin [lsort -unique $sinks] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    set name [get_full_name $pin]
    set times [arrivals $pin]
    if {![dict size $times]} {
      lappend unclocked $name
      continue
    }
    dict for {clock time} $times {
      if {$clock eq "clk_core"} {
        if {[regexp {^u_lane(\d+)/} $name -> lane]} {
          dict lappend groups "u_lane$lane registers" $time
        } elseif {$cell eq "fakeregfile_128x64"} {
          dict lappend groups [expr {[get_property $pin lib_pin_name] eq "wclk" ? "SRAM write clocks" : "SRAM read clocks"}] $time
        } else {
          dict lappend groups "top registers" $time
        }
        dict lappend groups "all clk_core sinks" $time
      } elseif {[regexp {^ch_clk(\d+)$} $clock -> lane]} {
        if {[string match u_lane$lane/* $name]} {
          dict lappend channels "$lane lane" $time
        } elseif {$cell eq "fakeregfile_128x64" && [get_property $pin lib_pin_name] eq "rclk"} {
          dict lappend channels "$lane sram" $time
        } else {
          dict lappend channels "$lane other" $time
        }
        dict lappend channels "$lane all" $time
      }
    }
  }

  out "Clock insertion at $corner (ps)"
  out "  group                   sinks     min     max"
  set order {"all clk_core sinks" "top registers" "SRAM write clocks" "SRAM read clocks"}
  foreach lane $lanes {
    lappend order "u_lane$lane registers"
  }
  foreach group $order {
    if {![dict exists $groups $group]} continue
    set times [dict get $groups $group]
    lassign [span $times] low high
    out [format "  %-20s %8d %7s %7s" $group [llength $times] $low $high]
    record clock group [string map {" " -} $group] sinks [llength $times] min $low max $high
  }
  record clock unclocked [llength $unclocked]
  out "  [llength $unclocked] register clock pins without a clock"
  foreach name [lrange $unclocked 0 9] {
    out "    $name"
  }
  out

  out "  ch_clk     sinks     min     max   lane flops          SRAM read clocks    other"
  foreach lane $lanes {
    set fields {}
    set shown {}
    foreach kind {all lane sram other} {
      set times [expr {[dict exists $channels "$lane $kind"] ? [dict get $channels "$lane $kind"] : {}}]
      lassign [expr {[llength $times] ? [span $times] : {- -}}] low high
      lappend fields ${kind}_sinks [llength $times] ${kind}_min $low ${kind}_max $high
      lappend shown [llength $times] $low $high
    }
    out [format "  ch_clk\[%d\] %6d %7s %7s   %4d %6s %6s   %4d %6s %6s   %5d" $lane {*}[lrange $shown 0 9]]
    record clock channel $lane {*}$fields
  }
  out

  # Lane clock pins and regional gates
  out "  lane  clk_core pin  gate CLK  gate GCLK  enable setup  enable hold  gate"
  foreach lane $lanes {
    set pin_times {}
    foreach load [sta::net_load_pins [get_nets u_lane$lane/clk_core]] {
      if {[dict exists [arrivals $load] clk_core]} {
        lappend pin_times [dict get [arrivals $load] clk_core]
      }
    }
    if {![llength $pin_times]} {
      error "no clk_core arrival at u_lane$lane/clk_core"
    }
    set pin_time [ps [tcl::mathfunc::min {*}$pin_times]]

    set driver [lindex [sta::net_driver_pins [get_nets u_lane$lane/clk_core]] 0]
    set gate ""
    while {$driver ne ""} {
      set inst [$driver instance]
      set cell [get_property $inst liberty_cell]
      if {[string match ICG* [get_property $inst ref_name]]} {
        set gate $inst
        break
      }
      if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} break
      set input [get_pins -of_objects $inst -filter "direction == input"]
      set driver [lindex [sta::net_driver_pins [get_nets -of_objects $input]] 0]
    }
    if {$gate eq ""} {
      error "no regional clock gate ahead of u_lane$lane/clk_core"
    }
    set gate_name [get_full_name $gate]
    set slacks {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -to [get_pins $gate_name/ENA] -path_delay $delay] 0]
      lappend slacks [expr {$path_end eq "" ? "none" : [ps [get_property $path_end slack]]}]
    }
    set clock_in [ps [dict get [arrivals [get_pins $gate_name/CLK]] clk_core]]
    set clock_out [ps [dict get [arrivals [get_pins $gate_name/GCLK]] clk_core]]
    out [format "  %4d %13s %9s %10s %13s %12s  %s" $lane $pin_time $clock_in $clock_out {*}$slacks $gate_name]
    record clock lane_pin $lane $pin_time
    record clock gate $lane setup [lindex $slacks 0] hold [lindex $slacks 1] clk $clock_in gclk $clock_out $gate_name
  }
  out
}

phase clocks

if {!$clocks_only} {
  out "Full paths: [file tail $paths_file]"
}
close $report
record done
