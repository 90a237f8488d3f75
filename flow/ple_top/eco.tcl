# ple_top's clock trim on the extracted routed database, ahead of the ECO's
# repairs. The balance sets the lane clock pins on placement estimates,
# which sat 62.5 to 71.8 ps above the extracted pins lane by lane in run
# T5, so the pins can land about 10 ps apart before the trim's own error;
# their spread may be 20 ps at most. The balance also lets the lanes' latest
# flops reach 590 ps on the average offset, close to the 595 ps limit. The
# cells of a lane's clock path become SLVT one at a time, from the lane pin
# back (lane_trim_cells), until the lane pin is within trim_window of the
# earliest and no later than lane_insertion_limit less the lane's latest
# internal latency from its view (the view read 3.4 ps below flat timing in
# T5). A swap stays only if the worst hold slack stays at or above the
# lesser of its value before and the hold margin, and setup keeps its floor
# (trim_setup_floor).
set trim_window 8.0
set lane_insertion_limit 585.0

# Worst setup slack that a trim swap may leave. A swap above a lane's gate
# moves a register column too: in run T8, lane 3's tap driver as SLVT took
# lane 3's pin 4.3 ps earlier and mended the FF hold miss into column 3,
# but moved the worst setup path (into column 3) from 15.7 to 11.8 ps, and
# even a swap on a sibling of that path's clock moved it by hundredths of
# a ps, which a floor at the slack before refused. The flow's top-internal
# slack equals flat timing's; 10 ps is kept for the sign-off extraction.
set trim_setup_floor 10.0

# Worst hold slack that the trim may give up, from its value at the start
# (or the hold margin, if lower). A gate's or tap's input pin loads the
# trunk net that also clocks a sibling column; in run T8 the worst hold
# path was captured in column 3, and swaps of lane 3's gate and of tap 2
# moved it by hundredths of a ps, which a floor at the slack before each
# swap refused. The buffer rounds after the swaps repair hold.
set trim_hold_give 0.5

# Buffer rounds follow the threshold swaps where misses are left. In run
# T8, 20 pins of one data net stayed over the slew limit (a BUFx10 to 35
# loads over 50 um of lower-metal wire, 364.7 ps at FF, under the limit on
# global routes) and one scan path missed hold at FF by 1.1 ps. The rounds
# repair hold to 5 ps and setup only where it fails.
set eco_buffer_after_swaps 1
set eco_setup_margin 0
set eco_hold_margin 5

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

# Cells of a lane's clock path that the trim may make SLVT, nearest the
# lane pin first: the delay chain, the lane's regional gate, its tap driver
# and the tap's branch point, which two lanes and their columns share. In
# run T8 the routed trunk's west half was 10 ps slower at TT at taps 2 and
# 3, and lanes 2 and 3 stayed 14 ps over the limit with their whole chains
# SLVT. The trunk above the branch points stays as built.
proc lane_trim_cells {inst} {
  set cells {}
  set iterm [$inst findITerm clk_core]
  for {set level 0} {$level < 12} {incr level} {
    set driver [eco_driver $iterm]
    if {$driver eq "NULL" || [string match clk_trunk_l1_* [$driver getName]]} break
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
    if {[string match clk_trunk_l2_* [$driver getName]]} break
  }
  return $cells
}

# Returns instance and new master of each swap kept
proc eco_clock_trim {} {
  global clock_lanes corners setup_margin hold_margin block reports
  set swaps {}
  set arrivals [lane_pin_arrivals]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set limit [lane_pin_limit $arrivals]
  # Floors for the whole trim, from the slacks at its start
  set hold_floor [expr {min([eco_worst $corners -min], $hold_margin) - $::trim_hold_give}]
  set setup_floor [expr {min($::trim_setup_floor, [eco_worst $corners -max])}]
  set lines {}
  dict for {lane inst} $clock_lanes {
    set pin "[$inst getName]/clk_core"
    set kept {}
    foreach cell [lane_trim_cells $inst] {
      if {[trim_arrival $pin] <= $limit} break
      set twin [eco_sl_master $cell]
      if {$twin eq ""} continue
      set old [eco_swap $cell $twin]
      set hold [eco_worst $corners -min]
      set setup [eco_worst $corners -max]
      if {$hold >= $hold_floor && $setup >= $setup_floor} {
        lappend swaps [$cell getName] $twin
        lappend kept [$cell getName]
      } else {
        eco_swap $cell $old
        puts [format "ECO clock trim: %s to SLVT refused, worst hold %.2f ps (floor %.2f), worst setup %.2f ps (floor %.2f)" \
          [$cell getName] $hold $hold_floor $setup $setup_floor]
        break
      }
    }
    lappend lines [format "lane %d: %.1f to %.1f ps, %d cells to SLVT: %s" $lane \
      [dict get $arrivals $lane] [trim_arrival $pin] [llength $kept] [join $kept {, }]]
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
