# ple_top clock sink groups, found from the cells that clock_trunk.tcl
# placed, their arrivals at SS and FF, and the clock report: insertion per
# group, each lane's clock pins, and the slack of every regional gate's
# enable. Needs the constraints of the built tree.

# Internal latency of a lane clock from the lane's SS timing view: its
# earliest and latest register, and the load at the pin
proc lane_view_range {pin} {
  set file $::env(LANE_VIEWS)/ple_lane_SS.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $file"
  }
  set body [string range $text $start [expr {$start + 1500}]]
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp {capacitance : ([0-9.]+)} $body -> load] ||
      ![regexp min$pattern $body -> early] || ![regexp max$pattern $body -> late]} {
    error "no clock tree latency for $pin in $file"
  }
  puts [format "lane view: %s internal latency %.1f to %.1f ps, %.1f fF at the pin" $pin $early $late $load]
  return [list $early $late $load]
}

# Midway between the earliest and latest register. A view of a lane without
# a tree has the unbuffered clock pin's load and no usable latency; the
# planned value stands in for it then.
proc lane_view_latency {pin planned} {
  lassign [lane_view_range $pin] early late load
  set latency [expr {($early + $late) / 2}]
  if {$load > 20.0} {
    puts [format "lane view: %s has no tree, planned %.0f ps stands for its %.0f ps" $pin $planned $latency]
    return $planned
  }
  return $latency
}

# Clock sinks below a net, through buffers and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# Rising-edge arrival in ps, midway between early and late
proc corner_arrival {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "no $corner clock arrival at $pin_name"
}

proc mean_arrival {pins {corner SS}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival_range {pins corner} {
  set times [lmap pin $pins {corner_arrival $pin $corner}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name: the clock trunk is not built"
  }
  return $inst
}

proc driver_sinks {name} {
  return [clock_sinks [[[find_cell $name] findITerm Y] getNet]]
}

# The clock gate ahead of a cell's clock pin, through the buffers between
proc upstream_gate {inst {pin A}} {
  set start [$inst getName]
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock gate ahead of $start"
    }
    set inst $driver
    set pin A
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

# Groups: lanes, their regional gates, the branch drivers and the sinks
# below each
set clock_lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ple_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    dict set clock_lanes $index $inst
  }
}
set regional_gates {}
set column_pins {}
set lane_write_pins {}
set lane_read_pins {}
set lane_pins {}
set channel_pins {}
set write_pins {}
set read_pins {}
dict for {lane inst} $clock_lanes {
  dict set regional_gates $lane [upstream_gate $inst clk_core]
  dict set column_pins $lane [driver_sinks clk_column_$lane]
  dict set lane_write_pins $lane [driver_sinks clk_sram_write_$lane]
  dict set lane_read_pins $lane [driver_sinks ch_clk_sram_read_$lane]
  lappend lane_pins "[$inst getName]/clk_core"
  lappend channel_pins "[$inst getName]/ch_clk"
  lappend write_pins {*}[dict get $lane_write_pins $lane]
  lappend read_pins {*}[dict get $lane_read_pins $lane]
}

proc write_clock_report {file} {
  global column_pins lane_pins write_pins read_pins channel_pins regional_gates clock_lanes lane_write_pins lane_read_pins
  set all_registers {}
  dict for {lane pins} $column_pins {
    lappend all_registers {*}$pins
  }
  sta::worst_slack_cmd max
  set channel [open $file w]
  puts $channel "group                        sinks  SS_min  SS_max  FF_min  FF_max"
  set groups [list "top registers" $all_registers "lane clk_core pins" $lane_pins "SRAM write clocks" $write_pins \
    "SRAM read clocks" $read_pins "lane ch_clk pins" $channel_pins]
  dict for {lane pins} $column_pins {
    lappend groups "registers of column $lane" $pins
  }
  foreach {name pins} $groups {
    lassign [arrival_range $pins SS] ss_min ss_max
    lassign [arrival_range $pins FF] ff_min ff_max
    puts $channel [format "%-27s %6d %7.1f %7.1f %7.1f %7.1f" $name [llength $pins] $ss_min $ss_max $ff_min $ff_max]
  }
  puts $channel ""
  puts $channel "lane  clk_core_SS  clk_core_FF  ch_clk_SS  ch_clk_FF  write_SS  write_FF  read_SS  read_FF"
  dict for {lane inst} $clock_lanes {
    set core_pin "[$inst getName]/clk_core"
    set channel_pin "[$inst getName]/ch_clk"
    set values {}
    foreach pins [list [dict get $lane_write_pins $lane] [dict get $lane_read_pins $lane]] {
      foreach corner {SS FF} {
        lappend values [mean_arrival $pins $corner]
      }
    }
    puts $channel [format "%4d %12.1f %12.1f %10.1f %10.1f %9.1f %9.1f %8.1f %8.1f" $lane \
      [corner_arrival $core_pin SS] [corner_arrival $core_pin FF] \
      [corner_arrival $channel_pin SS] [corner_arrival $channel_pin FF] {*}$values]
  }
  puts $channel ""
  puts $channel "trunk and taps at SS and FF (ps)"
  set points {clk_trunk_root/Y clk_trunk_centre/Y clk_trunk_repeat_0/Y clk_trunk_repeat_1/Y}
  foreach name {clk_trunk_l1_0 clk_trunk_l1_1 clk_trunk_l2_0 clk_trunk_l2_1 clk_trunk_l2_2 clk_trunk_l2_3} {
    lappend points $name/Y
  }
  dict for {lane gate} $regional_gates {
    lappend points clk_trunk_tap_$lane/Y
  }
  dict for {lane gate} $regional_gates {
    lappend points "[$gate getName]/CLK" "[$gate getName]/GCLK"
  }
  foreach point $points {
    puts $channel [format "%-52s %7.1f %7.1f" $point [corner_arrival $point SS] [corner_arrival $point FF]]
  }
  puts $channel ""
  puts $channel "regional gate enable slack (ps)"
  puts $channel "lane  setup_SS  setup_FF  hold_SS  hold_FF  gate"
  dict for {lane gate} $regional_gates {
    set pin [get_pins "[$gate getName]/ENA"]
    set slacks {}
    foreach {delay scene} {max SS max FF min SS min FF} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $channel [format "%4d %9s %9s %8s %8s  %s" $lane {*}$slacks [$gate getName]]
  }
  close $channel
  puts [exec cat $file]
}
