# ple_top clock balance at SS, once the register trees are built: every
# register and SRAM clock pin near the planned insertion, the lane pins
# early by the lane's own latency, the read clocks matched to the lane's
# ch_clk tree. Each delay chain of clock_trunk.tcl gets its length from the
# measured arrivals; each lane pin's chain has its own length, since the
# routes from the gates to the lane pins differ. Inside a column the tree builder leaves each clock gate's
# registers and the ungated ones on trees of their own depth; each of these
# groups gets a chain that brings it to the latest group of its column.
source $flow_dir/$level/clock_groups.tcl

# The aim is the same clk_core insertion at every flop and SRAM once
# extracted: 537 ps at SS, the middle of 480 to 595. The balance works on
# placement estimates, which read the trunk slow: the flat clock report of
# run T2 against its tree stage's report put the extracted arrivals 46 ps
# below the estimate at the top's registers, 65 ps at the SRAM write clocks,
# and 62 to 85 ps at the lane pins, lane by lane (routes from the gates to
# the pins differ), while the lane's flops sat 256 ps on average behind the
# lane pin. Each target below is the aim in estimate terms.
set insertion_aim 537.0
set register_offset 46.0
set write_offset 65.0
set lane_flop_latency 256.0
set lane_pin_offsets {0 75.2 1 75.2 2 64.1 3 61.8 4 78.3 5 84.6 6 84.6 7 83.6}
set register_insertion [expr {$insertion_aim + $register_offset}]
set write_insertion [expr {$insertion_aim + $write_offset}]
set delay_step 20.0
set lane_core_latency [lane_view_latency clk_core 200.0]
set lane_channel_latency [lane_view_latency ch_clk 150.0]
set lane_pin_targets {}
dict for {lane offset} $lane_pin_offsets {
  dict set lane_pin_targets $lane [expr {$insertion_aim - $lane_flop_latency + $offset}]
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
# extracted), so the last buffer of each lane's chain, which drives the lane
# pin, takes the size that brings the pin's estimate nearest its target.
# A lane within 2 ps of its target keeps its buffer (run T4's trial on the
# globally routed lane's views: 56 trials took 16 minutes on four threads).
set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx10_ASAP7_75t_L}
set trim_report {}
update_arrivals
dict for {lane inst} $clock_lanes {
  set count [dict get $lane_count $lane]
  set target [dict get $lane_pin_targets $lane]
  set pin "[$inst getName]/clk_core"
  set last [$block findInst clk_lane_delay_${lane}_[expr {$count - 1}]]
  set arrival [mean_arrival [list $pin]]
  if {!$count || $last eq "NULL" || abs($arrival - $target) < 2.0} {
    lappend trim_report [format "%d: %.1f/%.1f kept" $lane $arrival $target]
    continue
  }
  set best ""
  foreach master $trim_masters {
    $last swapMaster [$db findMaster $master]
    update_arrivals
    set error [expr {abs([mean_arrival [list $pin]] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  $last swapMaster [$db findMaster [lindex $best 0]]
  update_arrivals
  lappend trim_report [format "%d: %.1f/%.1f %s" $lane [mean_arrival [list $pin]] $target [lindex $best 0]]
}
puts "  lane pins after the trim (arrival/target/last buffer): [join $trim_report {, }]"
