# Threshold-swap ECO on the extracted routed database (sourced by the ECO
# stage with ECO_REPAIR=vt). An LVT cell and its SLVT twin share layout and
# pins, so a swap needs no routing and the extraction stays valid.
#  - Slew: the driver of each net with a load over its limit becomes SLVT.
#  - Clock edges: the driver of each clock pin with an edge slower than
#    60 ps becomes SLVT.
#  - Hold: buffers and clock gates on a failing endpoint's capture clock
#    path become SLVT, which brings the capture edge earlier; a swap stays only if the
#    endpoint's hold slack rises, the worst hold slack does not fall, and no
#    setup slack of either corner falls below the setup margin (or below its
#    value before, where that was lower).
# The scan enable is left free throughout, so shift paths count.
# eco_swapped holds instance and new master for every swap kept.

set eco_swapped {}

proc eco_sl_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc eco_swap {inst master} {
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "ECO: $master does not fit [$inst getName]"
  }
  return $old
}

# Instances by name with escapes removed, as timing reports print them
proc eco_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  return $names
}

# Instance and pin of a reported pin name
proc eco_iterm {instances pin_name} {
  set split [string last / $pin_name]
  if {$split < 0} {
    # a port
    return "NULL"
  }
  set name [string range $pin_name 0 [expr {$split - 1}]]
  if {![dict exists $instances $name]} {
    error "ECO: no instance for pin $pin_name"
  }
  set iterm [[dict get $instances $name] findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin_name"
  }
  return $iterm
}

# Driver instance of the net on a pin
proc eco_driver {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    return "NULL"
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

# Pins over their slew limit, from the report (both corners). The count of
# parsed pins must reach the timer's own count of slew misses.
proc eco_slew_pins {} {
  global reports
  set file $reports/eco_slew_scan.txt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  set count [sta::max_slew_violation_count]
  if {$count && ![llength $pins]} {
    error "ECO: $count slew misses, but none read from $file"
  }
  return $pins
}

# Clock pins whose edge is slower than sign-off's limit for clocks (60 ps
# at TT, its "sharp edges"). The slowest corner of the session is read,
# which is stricter. Run R5's lane missed it at 8 flops (63.3 ps at TT)
# behind one tree buffer.
set clock_edge_limit 60.0
proc eco_clock_edge_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $::clock_edge_limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc eco_worst {corners type} {
  set worst 1e9
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack -scene $corner $type])}]
  }
  return $worst
}

# Hold slack of one endpoint, the worse of the corners
proc eco_endpoint_hold {pin corners} {
  set worst 1e9
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scene $corner -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc eco_fixed {name} {
  if {![info exists ::eco_fixed_cells]} {
    return 0
  }
  foreach pattern $::eco_fixed_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock edges may be mended on cells that hold repair leaves alone, when
# the level lists its own set (eco_edge_fixed_cells)
proc eco_edge_fixed {name} {
  if {![info exists ::eco_edge_fixed_cells]} {
    return [eco_fixed $name]
  }
  foreach pattern $::eco_edge_fixed_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_vt_swaps {} {
  global corners setup_margin hold_margin eco_swapped
  set block [ord::get_db_block]
  set instances [eco_instances]
  unset_case_analysis [get_ports scan_en]

  # A level's clock trim (flow/LEVEL/eco.tcl) comes first
  set trim_swaps 0
  if {[info commands eco_clock_trim] ne ""} {
    foreach {name master} [eco_clock_trim] {
      lappend eco_swapped $name $master
      incr trim_swaps
    }
  }

  # Slew
  set slew_swaps 0
  set slew_left {}
  for {set round 0} {$round < 3} {incr round} {
    set pins [eco_slew_pins]
    if {![llength $pins]} break
    set drivers {}
    foreach pin $pins {
      set iterm [eco_iterm $instances $pin]
      if {$iterm eq "NULL"} {
        set driver "NULL"
        foreach bterm [[ord::get_db_block] getBTerms] {
          if {[$bterm getName] eq $pin && [$bterm getNet] ne "NULL"} {
            foreach other [[$bterm getNet] getITerms] {
              if {[$other isOutputSignal]} {
                set driver [$other getInst]
              }
            }
          }
        }
      } else {
        set driver [eco_driver $iterm]
      }
      if {$driver ne "NULL"} {
        dict set drivers [$driver getName] $driver
      }
    }
    set swapped 0
    dict for {name driver} $drivers {
      set twin [eco_sl_master $driver]
      if {$twin ne ""} {
        eco_swap $driver $twin
        lappend eco_swapped $name $twin
        incr slew_swaps
        incr swapped
      }
    }
    puts "ECO slew round $round: [llength $pins] pins, [dict size $drivers] drivers, $swapped swapped"
    if {!$swapped} break
  }
  set slew_left [llength [eco_slew_pins]]

  # Clock edges: the driver of a clock pin with a slow edge becomes SLVT,
  # unless the level's balance set it
  set edge_swaps 0
  set edge_drivers {}
  foreach pin [eco_clock_edge_pins] {
    set driver [eco_driver [eco_iterm $instances $pin]]
    if {$driver ne "NULL" && ![eco_edge_fixed [$driver getName]] && [eco_sl_master $driver] ne ""} {
      dict set edge_drivers [$driver getName] $driver
    }
  }
  dict for {name driver} $edge_drivers {
    set twin [eco_sl_master $driver]
    eco_swap $driver $twin
    lappend eco_swapped $name $twin
    incr edge_swaps
    puts "ECO clock edge: $name to SLVT"
  }
  set edge_left [llength [eco_clock_edge_pins]]

  # Hold
  set hold_swaps 0
  set tried {}
  for {set round 0} {$round < 20} {incr round} {
    set hold [eco_worst $corners -min]
    if {$hold >= $hold_margin} break
    set setup_floor [expr {min($setup_margin, [eco_worst $corners -max])}]
    set candidates {}
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 20 \
                      -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        set iterm [eco_iterm $instances [get_full_name $pin]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        # Cells of the capture clock path, from the flop's clock pin up
        set clock_pin [$inst findITerm CLK]
        for {set level 0} {$level < 8 && $clock_pin ne "NULL"} {incr level} {
          set buffer [eco_driver $clock_pin]
          if {$buffer eq "NULL"} break
          set name [$buffer getName]
          # Cells that a level's balance set (eco_fixed_cells) and all
          # above them stay as they are
          if {[eco_fixed $name]} break
          if {[eco_sl_master $buffer] ne "" && ![dict exists $tried $name] && ![dict exists $candidates $name]} {
            dict set candidates $name [list $buffer $pin]
          }
          set master [[$buffer getMaster] getName]
          if {[string match BUF* $master]} {
            set clock_pin [$buffer findITerm A]
          } elseif {[string match ICG* $master]} {
            set clock_pin [$buffer findITerm CLK]
          } else {
            break
          }
        }
      }
    }
    if {![dict size $candidates]} break
    set kept 0
    dict for {name candidate} $candidates {
      lassign $candidate buffer pin
      dict set tried $name 1
      set before [eco_worst $corners -min]
      set endpoint_before [eco_endpoint_hold $pin $corners]
      set old [eco_swap $buffer [eco_sl_master $buffer]]
      set after_hold [eco_worst $corners -min]
      set endpoint_after [eco_endpoint_hold $pin $corners]
      set after_setup [eco_worst $corners -max]
      # The endpoint gains, the worst hold does not fall, setup keeps its floor
      if {$endpoint_after > $endpoint_before + 0.05 && $after_hold >= min($before, $hold_margin) - 0.01 \
          && $after_setup >= $setup_floor} {
        lappend eco_swapped $name [[$buffer getMaster] getName]
        incr hold_swaps
        incr kept
        puts [format "ECO hold: %s to SLVT, %s %.1f to %.1f ps, worst hold %.1f to %.1f ps, worst setup %.1f ps" \
          $name [get_full_name $pin] $endpoint_before $endpoint_after $before $after_hold $after_setup]
      } else {
        eco_swap $buffer $old
      }
    }
    if {!$kept} break
  }
  set hold [eco_worst $corners -min]
  set setup [eco_worst $corners -max]
  set_case_analysis 0 [get_ports scan_en]
  set trim [expr {[info commands eco_clock_trim] ne "" ? "$trim_swaps for the clock trim, " : ""}]
  return [format "threshold swaps: %s%d for slew, %d for clock edges, %d for hold; pins over the slew limit left: %d; clock pins over %.0f ps left: %d; scan enable free: worst setup %.1f ps, worst hold %.1f ps" \
    $trim $slew_swaps $edge_swaps $hold_swaps $slew_left $::clock_edge_limit $edge_left $setup $hold]
}
