# ple_top's clock trim on the extracted routed database, ahead of the ECO's
# repairs. The balance sets the lane clock pins on placement estimates,
# which sat 62.5 to 71.8 ps above the extracted pins lane by lane in run
# T5, so the pins can land about 10 ps apart before the trim's own error;
# their spread may be 20 ps at most. The balance also lets the lanes' latest
# flops reach 590 ps on the average offset, close to the 595 ps limit. The
# delay buffers of a lane's chain become SLVT one at a time, from the lane
# pin back, until the lane pin is within trim_window of the earliest and
# no later than lane_insertion_limit less the lane's latest internal
# latency from its view (the view read 3.4 ps below flat timing in T5). A
# swap stays only if the worst hold slack stays at or above the lesser of
# its value before and the hold margin, and setup keeps its floor.
set trim_window 8.0
set lane_insertion_limit 585.0

# SS arrival at a pin once the timer is up to date: a vertex's paths are
# read as they stand, and a swap or a case analysis leaves them stale
proc trim_arrival {pin} {
  sta::worst_slack_cmd max
  return [corner_arrival $pin SS]
}

proc lane_pin_arrivals {} {
  if {![info exists ::clock_lanes]} {
    uplevel #0 {source $flow_dir/$level/clock_groups.tcl}
  }
  set arrivals {}
  dict for {lane inst} $::clock_lanes {
    dict set arrivals $lane [trim_arrival "[$inst getName]/clk_core"]
  }
  return $arrivals
}

# Latest allowed lane pin arrival for each lane
proc lane_pin_limit {arrivals} {
  lassign [lane_view_range clk_core] early late
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set limit [expr {min($earliest + $::trim_window, $::lane_insertion_limit - $late)}]
  return $limit
}

proc eco_clock_trim_needed {} {
  set arrivals [lane_pin_arrivals]
  set limit [lane_pin_limit $arrivals]
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] > $limit}]
}

# Returns instance and new master of each swap kept
proc eco_clock_trim {} {
  global clock_lanes corners setup_margin hold_margin block reports
  set swaps {}
  set arrivals [lane_pin_arrivals]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set limit [lane_pin_limit $arrivals]
  set lines {}
  dict for {lane inst} $clock_lanes {
    set pin "[$inst getName]/clk_core"
    set count 0
    while {[$block findInst clk_lane_delay_${lane}_$count] ne "NULL"} {
      incr count
    }
    set kept 0
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      if {[trim_arrival $pin] <= $limit} break
      set buffer [$block findInst clk_lane_delay_${lane}_$index]
      set twin [eco_sl_master $buffer]
      if {$twin eq ""} continue
      set hold_before [eco_worst $corners -min]
      set setup_floor [expr {min($setup_margin, [eco_worst $corners -max])}]
      set old [eco_swap $buffer $twin]
      if {[eco_worst $corners -min] >= min($hold_before, $hold_margin) - 0.01 \
          && [eco_worst $corners -max] >= $setup_floor} {
        lappend swaps [$buffer getName] $twin
        incr kept
      } else {
        eco_swap $buffer $old
        break
      }
    }
    lappend lines [format "lane %d: %.1f to %.1f ps, %d of %d delay buffers to SLVT" $lane \
      [dict get $arrivals $lane] [trim_arrival $pin] $kept $count]
  }
  set channel [open $reports/eco_clock_trim.txt w]
  puts $channel [format "lane clk_core pins at SS, extracted; earliest %.1f ps, limit %.1f ps" $earliest $limit]
  puts $channel [join $lines \n]
  close $channel
  puts "ECO clock trim: [join $lines {; }]"
  return $swaps
}

# Clock edges over the limit may be mended in the register trees and at
# the top's clock gates (a leaf's swap moves its registers by a few ps);
# the trunk, its branches and the balance's chains stay as set.
set eco_edge_fixed_cells {clk_trunk_* clk_column_* clk_sram_write_* ch_clk_* clk_lane_delay_* *_delay_*
  *u_lane_gate.u_gate*}
