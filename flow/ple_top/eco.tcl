# ple_top's clock trim on the extracted routed database, ahead of the ECO's
# repairs. The balance sets the lane clock pins on placement estimates,
# which sat 62.5 to 71.8 ps above the extracted pins lane by lane in run
# T5, so the pins can land about 10 ps apart before the trim's own error;
# their spread may be 20 ps at most. The delay buffers of a late lane's
# chain become SLVT one at a time, from the lane pin back, until the lane
# is within trim_window of the earliest. A swap stays only if the worst
# hold slack stays at or above the lesser of its value before and the hold
# margin, and setup keeps its floor.
set trim_window 8.0

proc lane_pin_arrivals {} {
  if {![info exists ::clock_lanes]} {
    uplevel #0 {source $flow_dir/$level/clock_groups.tcl}
  }
  set arrivals {}
  dict for {lane inst} $::clock_lanes {
    dict set arrivals $lane [corner_arrival "[$inst getName]/clk_core" SS]
  }
  return $arrivals
}

proc eco_clock_trim_needed {} {
  set arrivals [dict values [lane_pin_arrivals]]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > $::trim_window}]
}

# Returns instance and new master of each swap kept
proc eco_clock_trim {} {
  global clock_lanes corners setup_margin hold_margin block reports
  set swaps {}
  set arrivals [lane_pin_arrivals]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set lines {}
  dict for {lane inst} $clock_lanes {
    set pin "[$inst getName]/clk_core"
    set count 0
    while {[$block findInst clk_lane_delay_${lane}_$count] ne "NULL"} {
      incr count
    }
    set kept 0
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      if {[corner_arrival $pin SS] <= $earliest + $::trim_window} break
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
      [dict get $arrivals $lane] [corner_arrival $pin SS] $kept $count]
  }
  set channel [open $reports/eco_clock_trim.txt w]
  puts $channel [format "lane clk_core pins at SS, extracted; earliest %.1f ps, window %.1f ps" $earliest $::trim_window]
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
