# ple_top clock balance at SS, once the register trees are built: every
# register and SRAM clock pin near the planned insertion, the lane pins
# early by the lane's own latency, the read clocks matched to the lane's
# ch_clk tree. Each delay chain of clock_trunk.tcl gets its length from the
# measured arrivals; each lane pin's chain has its own length, since the
# routes from the gates to the lane pins differ. Inside a column the tree builder leaves each clock gate's
# registers and the ungated ones on trees of their own depth; each of these
# groups gets a chain that brings it to the latest group of its column.
source $flow_dir/$level/clock_groups.tcl

# Aims in extracted terms, at SS. The top's registers and SRAM write
# clocks go to register_aim, low in the window of 480 to 595 ps. The lane
# pins share one target, since their spread may be 20 ps at most: it is set
# so that each lane's earliest flop comes no earlier than the latest of the
# top's registers that launch into it (its output stage), as far as the
# lane's latest flop stays below lane_ceiling. The lane's own insertion
# range is read from its timing view. The balance works on placement
# estimates, which read the trunk slow: against the flat clock report of
# run T5 the top's registers sat about 46 ps below their estimate, the
# SRAM write clocks 65 ps, and the lane pins 62.5 to 71.8 ps (68.4 on
# average). Run T4's figures for the lane pins, taken lane by lane, were
# off by up to 17 ps in T5, so the lanes share the average.
# The aim rose from 510 to 518 ps after run T7, whose split register leaves
# brought the top's earliest register to 480.5 ps, 101.8 ps before the
# lanes' latest (582.3) in its flat clock report.
set register_aim 518.0
set lane_floor 485.0
set lane_ceiling 590.0
set register_offset 46.0
set write_offset 65.0
set lane_pin_offset 68.4
set register_insertion [expr {$register_aim + $register_offset}]
set write_insertion [expr {$register_aim + $write_offset}]
set delay_step 20.0
lassign [lane_view_range clk_core] lane_core_early lane_core_late
set lane_channel_latency [lane_view_latency ch_clk 150.0]

# Clock pins of the registers in each lane's output stage region
set launch_pins {}
dict for {lane inst} $clock_lanes {
  set group [$block findGroup "[$inst getName]_stage"]
  if {$group eq "NULL"} {
    error "no output stage group for [$inst getName]"
  }
  set pins {}
  foreach member [$group getInsts] {
    if {[[$member getMaster] isSequential]} {
      lappend pins "[$member getName]/CLK"
    }
  }
  if {![llength $pins]} {
    error "no register in the output stage of [$inst getName]"
  }
  dict set launch_pins $lane $pins
}

# The lane pins' common target in estimate terms, from the launching
# registers' latest arrival in each lane's output stage
proc lane_pin_targets {} {
  global clock_lanes launch_pins register_offset lane_core_early lane_core_late lane_floor \
    lane_ceiling lane_pin_offset
  set launch_pin 0.0
  dict for {lane inst} $clock_lanes {
    lassign [arrival_range [dict get $launch_pins $lane] SS] early late
    set launch [expr {$late - $register_offset}]
    set launch_pin [expr {max($launch_pin, max($launch, $lane_floor) - $lane_core_early)}]
  }
  set pin [expr {min($launch_pin, $lane_ceiling - $lane_core_late) + $lane_pin_offset}]
  set targets {}
  dict for {lane inst} $clock_lanes {
    dict set targets $lane $pin
  }
  return $targets
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Clock gates below a net, through buffers
proc column_gates {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[column_gates [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Groups of a column: the ungated registers below the builder's own root
# for them, and the registers behind each clock gate on the column's net
set column_groups {}
dict for {lane inst} $clock_lanes {
  set groups {}
  set net [$block findNet clk_column_${lane}_regs]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set groups column_regs_delay_$lane [list [$iterm getInst] A [clock_sinks $net]]
      }
    }
  }
  foreach gate [column_gates [[[find_cell clk_column_$lane] findITerm Y] getNet]] {
    set name "gate_delay_[string map {\\ {} [ _ ] _ . _} [$gate getName]]"
    dict set groups $name [list $gate CLK [clock_sinks [[$gate findITerm GCLK] getNet]]]
  }
  dict set column_groups $lane $groups
}
set group_count {}

set column_count {}
set lane_count {}
dict for {lane inst} $clock_lanes {
  dict set lane_count $lane 0
}
set write_count 0
set read_count 0
for {set round 0} {$round < 4} {incr round} {
  update_arrivals
  set lane_pin_targets [lane_pin_targets]
  set lane_report {}
  dict for {lane inst} $clock_lanes {
    set arrival [mean_arrival [list "[$inst getName]/clk_core"]]
    set target [dict get $lane_pin_targets $lane]
    set count [dict get $lane_count $lane]
    lappend lane_report [format "%d: %.1f/%.1f/%d" $lane $arrival $target $count]
    dict set lane_count $lane [expr {max(0, $count + round(($target - $arrival) / $delay_step))}]
  }
  set write_arrival [mean_arrival $write_pins]
  set read_target [expr {[mean_arrival $channel_pins] + $lane_channel_latency}]
  set read_arrival [mean_arrival $read_pins]
  puts [format "balance round %d: SRAM write %.1f (target %.1f, chain %d), SRAM read %.1f (target %.1f, chain %d)" \
    $round $write_arrival $write_insertion $write_count $read_arrival $read_target $read_count]
  puts "  lane pins (arrival/target/chain): [join $lane_report {, }]"
  set write_count [expr {max(0, $write_count + round(($write_insertion - $write_arrival) / $delay_step))}]
  set read_count [expr {max(0, $read_count + round(($read_target - $read_arrival) / $delay_step))}]
  dict for {lane groups} $column_groups {
    set means {}
    dict for {name group} $groups {
      lassign $group cell pin sinks
      if {[llength $sinks]} {
        dict set means $name [mean_arrival $sinks]
      }
    }
    if {![dict size $means]} continue
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
    puts [format "  column %d: %d groups, spread of their means %.1f" $lane [dict size $means] $spread]
    dict for {name mean} $means {
      set count [expr {[dict exists $group_count $name] ? [dict get $group_count $name] : 0}]
      dict set group_count $name [expr {max(0, $count + round(($latest - $mean) / $delay_step))}]
    }
  }
  dict for {lane pins} $column_pins {
    set arrival [mean_arrival $pins]
    set count [expr {[dict exists $column_count $lane] ? [dict get $column_count $lane] : 0}]
    puts [format "  column %d: %d sinks, mean %.1f, chain %d" $lane [llength $pins] $arrival $count]
    dict set column_count $lane [expr {max(0, $count + round(($register_insertion - $arrival) / $delay_step))}]
  }
  if {$round == 3} break
  dict for {lane inst} $clock_lanes {
    lassign [um_point [find_cell clk_sram_write_$lane]] x
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $halo_y + 1.0}]
    set_delay_chain clk_lane_delay_$lane $inst [dict get $lane_count $lane] clk_core [list $x $y]
    set_delay_chain clk_sram_write_delay_$lane [find_cell clk_sram_write_$lane] $write_count
    set_delay_chain ch_clk_sram_read_delay_$lane [find_cell ch_clk_sram_read_$lane] $read_count
    set_delay_chain clk_column_delay_$lane [find_cell clk_column_$lane] [dict get $column_count $lane]
  }
  dict for {lane groups} $column_groups {
    dict for {name group} $groups {
      if {[dict exists $group_count $name]} {
        lassign $group cell pin sinks
        set_delay_chain $name $cell [dict get $group_count $name] $pin
      }
    }
  }
}

# Fine trim of the lane pins. One delay buffer is about 20 ps, as wide as
# the lane pins' whole window of 20 ps (run T3: 22.7 ps apart once
# extracted; run T5: 28.4 ps, lane 2 one buffer short, since the rounds
# take the nearest count and the trim could only speed a chain up). A lane
# more than 2 ps short of its target gets one more buffer; then the last
# buffer of its chain, and if need be the one before it, takes the size
# that brings the pin's estimate nearest the target. A swap keeps the
# placement and the wires' estimates, so each trial needs only the timer.
set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx10_ASAP7_75t_L}
proc chain_length {name} {
  set count 0
  while {[$::block findInst ${name}_$count] ne "NULL"} {
    incr count
  }
  return $count
}
set lengthened 0
dict for {lane inst} $clock_lanes {
  dict set lane_count $lane [chain_length clk_lane_delay_$lane]
  set pin "[$inst getName]/clk_core"
  if {[mean_arrival [list $pin]] < [dict get $lane_pin_targets $lane] - 2.0} {
    dict incr lane_count $lane
    lassign [um_point [find_cell clk_sram_write_$lane]] x
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $halo_y + 1.0}]
    set_delay_chain clk_lane_delay_$lane $inst [dict get $lane_count $lane] clk_core [list $x $y]
    incr lengthened
  }
}
if {$lengthened} {
  update_arrivals
}
set trim_report {}
dict for {lane inst} $clock_lanes {
  set count [dict get $lane_count $lane]
  set target [dict get $lane_pin_targets $lane]
  set pin "[$inst getName]/clk_core"
  set steps {}
  foreach index [list [expr {$count - 1}] [expr {$count - 2}]] {
    if {$index < 0} break
    set buffer [$block findInst clk_lane_delay_${lane}_$index]
    if {$buffer eq "NULL"} {
      error "no delay buffer clk_lane_delay_${lane}_$index"
    }
    if {abs([mean_arrival [list $pin]] - $target) < 2.0} break
    set best ""
    foreach master $trim_masters {
      $buffer swapMaster [$db findMaster $master]
      sta::worst_slack_cmd max
      set error [expr {abs([mean_arrival [list $pin]] - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    $buffer swapMaster [$db findMaster [lindex $best 0]]
    sta::worst_slack_cmd max
    lappend steps "$index [lindex $best 0]"
  }
  lappend trim_report [format "%d: %.1f/%.1f chain %d %s" $lane [mean_arrival [list $pin]] $target $count \
    [expr {[llength $steps] ? [join $steps {, }] : "kept"}]]
}
update_arrivals
puts "  lane pins after the trim (arrival/target/chain/sizes): [join $trim_report {; }]"
dict for {lane inst} $clock_lanes {
  lappend trimmed [format "%d: %.1f" $lane [mean_arrival [list "[$inst getName]/clk_core"]]]
}
puts "  lane pins after the trim, placement estimates: [join $trimmed {, }]"
