# Holds a placed database and the flow's settings to the floorplan and scan
# targets. Exits 1 on any miss and on anything that can't be read.
# env: LEVEL, LEVEL_DIR, CHECK_DB (default LEVEL_DIR/5_1_stitch.odb, the
# placed database with its scan chains)
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

if {[catch {
  set level $::env(LEVEL)
  set flow_dir [file dirname [file normalize [info script]]]
  set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(LEVEL_DIR)/5_1_stitch.odb"}]
  source $flow_dir/$level/settings.tcl
  source $flow_dir/$level/scan.tcl
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$database holds no design"
  }
  set limits [file join $flow_dir .. signoff $level.limits.toml]
  set channel [open $limits]
  set limits_text [read $channel]
  close $channel
} message]} {
  puts "FAIL cannot read the design or its settings: $message"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$core_area <= 0} {
  puts "FAIL $database has no floorplan"
  exit 1
}

# Utilization: placed cells, taps and macros over the core, filler apart
set cell_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed_utilization [expr {100.0 * $cell_area / $core_area}]
set target [expr {100.0 * $utilization}]
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {$placed_utilization < $target - 6.0 || $placed_utilization > $target + 2.0} {
  fail [format "utilization %.1f%%, target %.0f%% (placed: %.0f%% to %.0f%%)" $placed_utilization $target [expr {$target - 6}] [expr {$target + 2}]]
} else {
  pass [format "utilization %.1f%%, target %.0f%%" $placed_utilization $target]
}

# Keep-outs: no row and no cell within a macro's halo
set rows {}
foreach row [$block getRows] {
  lappend rows [box_um [$row getBBox]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
set halo_misses 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach row $rows {
    if {[overlaps $row $keep_out]} {
      incr halo_misses
      fail "row $row reaches into the keep-out of [$macro getName]"
      break
    }
  }
}
if {[llength $macros] && !$halo_misses} {
  pass "keep-outs of $halo_x x $halo_y um around [llength $macros] macros are free of rows"
}

# Pin sides
proc side_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($y1 - $die_y1) < 1e-3} { lappend sides north }
      if {abs($y0 - $die_y0) < 1e-3} { lappend sides south }
      if {abs($x0 - $die_x0) < 1e-3} { lappend sides west }
      if {abs($x1 - $die_x1) < 1e-3} { lappend sides east }
    }
  }
  return [lsort -unique $sides]
}
set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set expected {}
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected ne ""} break
  }
  set actual [side_of $bterm]
  if {$expected eq ""} {
    fail "pin $name has no side in the settings"
    incr pin_misses
  } elseif {$actual ne $expected} {
    fail "pin $name is on '$actual', planned $expected"
    incr pin_misses
  }
}
if {!$pin_misses} {
  pass "$pin_count pins on their planned sides"
}

# Level-specific: macro rows and orientations, channel pins beside each lane
source $flow_dir/$level/check.tcl

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Scan: every flop a scan flop, but the reset synchronizers' DFFASRHQNx1
set scan_flops 0
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    incr scan_flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "scan flop [$inst getName] has $pin open"
      }
    }
  } elseif {[regexp {^DFFASRHQNx1_} $master]} {
    incr synchronizer_flops
    set asynchronous 0
    foreach pin {SETN RESETN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && ![tied $net]} {
        set asynchronous 1
      }
    }
    if {!$asynchronous} {
      fail "[$inst getName] has no asynchronous reset, so it should be a scan flop"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}
if {$scan_flops == 0} {
  fail "no scan flops"
} else {
  pass "$scan_flops scan flops, $synchronizer_flops reset synchronizer flops"
}

# Scan chains: each runs from its scan input port through SI pins to the
# scan output port of the same index, on the clock that scan.tcl gives it,
# every scan flop is on exactly one chain, the chains of a clock are of
# balanced length, and no chain ends on a synchronizer's first stage (a
# register of a *sync instance that no other register of it feeds)
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# SI pins and output ports that a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

proc fanin_flops {net {depth 3}} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend found {*}[fanin_flops [$pin getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc first_stage {inst} {
  if {![regexp {^(.*sync)\.[a-z_]+\\?\[} [$inst getName] -> group]} {
    return 0
  }
  foreach flop [fanin_flops [[$inst findITerm D] getNet]] {
    if {[regexp {^(.*sync)\.[a-z_]+\\?\[} [$flop getName] -> other] && $other eq $group} {
      return 0
    }
  }
  return 1
}

set on_chain {}
set chain_misses 0
set chain_lengths {}
if {![info exists scan_chains]} {
  fail "no scan_chains in $level/scan.tcl"
  incr chain_misses
} else {
  dict for {clock indices} $scan_chains {
    foreach index $indices {
      set in_bterm [$block findBTerm "scan_in\[$index\]"]
      if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
        fail "chain $index has no port scan_in\[$index\]"
        incr chain_misses
        continue
      }
      set net [$in_bterm getNet]
      set length 0
      set last ""
      set end ""
      while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          set end "[llength $loads] scan loads after [expr {$last eq {} ? {the input port} : [$last getName]}]"
          break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
          set end $object
          break
        }
        if {[dict exists $on_chain $object]} {
          set end "[$object getName] a second time"
          break
        }
        dict set on_chain $object $index
        incr length
        set last $object
        set flop_clock [clock_port [[$object findITerm CLK] getNet]]
        if {$flop_clock ne $clock} {
          fail "chain $index ($clock) holds [$object getName] on $flop_clock"
          incr chain_misses
        }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          set end "an open QN of [$object getName]"
          break
        }
      }
      if {$end ne "scan_out\[$index\]"} {
        fail "chain $index from scan_in\[$index\] ends on $end, planned scan_out\[$index\]"
        incr chain_misses
      }
      if {$last ne "" && [first_stage $last]} {
        fail "chain $index ends on [$last getName], a synchronizer's first stage"
        incr chain_misses
      }
      dict lappend chain_lengths $clock $length
    }
  }
}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flop_count
  if {![dict exists $on_chain $inst]} {
    incr chain_misses
    if {$chain_misses <= 20} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}
dict for {clock lengths} $chain_lengths {
  set low [tcl::mathfunc::min {*}$lengths]
  set high [tcl::mathfunc::max {*}$lengths]
  if {$high - $low > 0.02 * $high + 2} {
    fail "chains on $clock range from $low to $high flops"
    incr chain_misses
  }
}
if {!$chain_misses} {
  pass "[dict size $on_chain] of $scan_flop_count scan flops on [llength [concat {*}[dict values $chain_lengths]]] chains ([join [lmap {clock lengths} $chain_lengths {format "%s: %s" $clock [join $lengths /]}] {, }])"
}

# Routing layers: the database's, the settings' and the specification's
set tech [[ord::get_db] getTech]
set limit_layer ""
regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits_text -> limit_layer
set planned [[$tech findLayer $max_routing_layer] getRoutingLevel]
set stored [$block getMaxRoutingLayer]
if {$limit_layer eq ""} {
  fail "no top_layer in $level.limits.toml"
} elseif {$max_routing_layer ne $limit_layer} {
  fail "settings route to $max_routing_layer, the specification allows $limit_layer"
} elseif {$stored != $planned} {
  fail "database routes to level $stored, settings to $max_routing_layer"
} else {
  pass "signal routing up to $max_routing_layer"
}

if {[llength $failures]} {
  puts "floorplan check of $level: [llength $failures] misses"
  exit 1
}
puts "floorplan check of $level: all targets met"
exit 0
