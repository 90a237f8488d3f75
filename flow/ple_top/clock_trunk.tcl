# ple_top clock structure, built before the tree builder runs. clk_core
# enters at the north centre and a balanced trunk (root, centre, two
# repeaters, two and then four branch points, and a driver for each tap)
# reaches one tap above each lane column. No trunk net spans more than two
# loads about 100 um apart. At each tap sit the lane's regional
# gate with its enable flop, and the root of that column's register tree. The
# gate drives the lane's clk_core pin and, behind a delay chain, the write
# clocks of the lane's four SRAMs. Each ch_clk[i] is buffered at its pin and
# drives the lane's ch_clk pin and, over the lane, the SRAMs' read clocks.
# Every object is found by query. The delay chains get their final length in
# clock_balance.tcl, once the register trees are built.

set block [ord::get_db_block]
set db [ord::get_db]
set core_box [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]

set trunk_buffer BUFx16f_ASAP7_75t_L
set column_buffer BUFx12f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
# Each ch_clk port's buffer, at the south edge, drives the lane's ch_clk
# pin and the repeaters up the channel to the SRAM read clocks
set port_buffer BUFx16f_ASAP7_75t_L
set gate_cell ICGx3_ASAP7_75t_L

# Placement on the site grid; the cells are legalized once all are in
proc um_point {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_near {inst x y} {
  set site 0.054
  set row 0.270
  set x [expr {$::core_x0 + round(($x - $::core_x0) / $site) * $site}]
  set y [expr {$::core_y0 + round(($y - $::core_y0) / $row) * $row}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A buffer from input_net at (x, y), driving a new net; returns the net
proc clock_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create clock buffer $name"
  }
  place_near $inst $x $y
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lappend ::clock_cells $inst
  return $output
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A chain of count delay buffers in front of a clock cell's input pin, next
# to the cell. An earlier chain of the same name is taken out first.
proc set_delay_chain {name cell count {pin A} {location {}}} {
  set input [$cell findITerm $pin]
  set first [$::block findInst ${name}_0]
  if {$first ne "NULL"} {
    set source [[$first findITerm A] getNet]
    set index 0
    while {[set inst [$::block findInst ${name}_$index]] ne "NULL"} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr index
    }
    $input connect $source
  }
  lassign [expr {[llength $location] ? $location : [um_point $cell]}] x y
  set net [$input getNet]
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer ${name}_$index $::delay_buffer [expr {$x - 1.0 - 0.6 * $index}] $y $net]
  }
  $input disconnect
  $input connect $net
}

# The flop behind a pin and the buffers and inverters between them (a scan
# flop has only QN), flop first
proc driving_chain {iterm} {
  set chain {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set chain [linsert $chain 0 $inst]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $chain
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    set iterm [$inst findITerm A]
  }
  return {}
}

set clock_cells {}

# Lanes and their clock pins
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ple_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 8} {
  error "found [dict size $lanes] lanes, planned 8"
}

# Regional gate of each lane: the clock gate that drives its clk_core pin
set core_port_net [[$block findBTerm clk_core] getNet]
set tap_x {}
set gates {}
set tap_y 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set tap_y [expr {max($tap_y, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set tap_y [expr {$tap_y + $halo_y + 1.0}]
dict for {lane inst} $lanes {
  set pin [$inst findITerm clk_core]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "no regional clock gate drives [$inst getName]/clk_core"
  }
  if {[[[$gate findITerm CLK] getNet] getName] ne [$core_port_net getName]} {
    error "regional gate [$gate getName] is not on the clk_core pin's net"
  }
  dict set gates $lane $gate
  set box [$pin getBBox]
  dict set tap_x $lane [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Trunk: root at the pin, a repeater halfway to each half's centre, then
# two, four and eight points, each midway between the taps below it, on a
# horizontal line above the taps
set trunk_y [expr {$tap_y + 22.0}]
set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_net [clock_buffer clk_trunk_root $trunk_buffer $root_x [expr {$die_y1 - 4.0}] $core_port_net]

# The root drives one buffer on the trunk's line below it. In run T7 the
# root drove both repeaters over 35 um down and 98 um to each side
# (4.4 kOhm, 22.5 fF extracted), and their inputs read 89 ps of slew at TT.
set centre_x [expr {([dict get $tap_x 0] + [dict get $tap_x 7]) / 2}]
set centre_net [clock_buffer clk_trunk_centre $trunk_buffer $root_x $trunk_y $root_net]
set level_nets {}
foreach half {0 1} {
  set half_x [expr {([dict get $tap_x [expr {4 * $half}]] + [dict get $tap_x [expr {4 * $half + 3}]]) / 2}]
  lappend level_nets [clock_buffer clk_trunk_repeat_$half $trunk_buffer [expr {($centre_x + $half_x) / 2}] $trunk_y $centre_net]
}
foreach {depth span} {1 4 2 2} {
  set nets {}
  for {set point 0} {$point < 8 / $span} {incr point} {
    set first [expr {$point * $span}]
    set x [expr {([dict get $tap_x $first] + [dict get $tap_x [expr {$first + $span - 1}]]) / 2}]
    set input [lindex $level_nets [expr {$depth == 1 ? $point : $point / 2}]]
    lappend nets [clock_buffer clk_trunk_l${depth}_$point $trunk_buffer $x $trunk_y $input]
  }
  set level_nets $nets
}

# Taps: each fourth-level point drives a tap driver on the trunk's line
# above each of the two taps below it, and the tap driver drives its
# tap alone. In run T7 the point drove both taps' gates and column chains
# (3.8 kOhm, 20 fF extracted), and lane 5's gate read 60.7 ps of clock
# slew at TT. At each tap sits the regional gate, sized for its two branch
# drivers, with its enable
# flop beside it. Synthesis keeps the enable flop apart from the lane's
# running flop (flow/1_synth.tcl), so the flop, scanned like the others,
# and the inverters or buffers between it and the gate move to the tap.
set tap_nets {}
set enable_flops {}
dict for {lane gate} $gates {
  set x [dict get $tap_x $lane]
  set net [clock_buffer clk_trunk_tap_$lane $branch_buffer $x $trunk_y [lindex $level_nets [expr {$lane / 2}]]]
  dict set tap_nets $lane $net
  move_loads [list [$gate findITerm CLK]] $net
  $gate swapMaster [$db findMaster $gate_cell]
  place_near $gate $x $tap_y

  set chain [driving_chain [$gate findITerm ENA]]
  if {![llength $chain]} {
    error "no enable flop found behind [$gate getName]/ENA"
  }
  set flop [lindex $chain 0]
  if {![string match "*u_lane_gate.enable*" [$flop getName]]} {
    error "[$gate getName]/ENA is driven by [$flop getName], not by its enable flop"
  }
  set offset 2.0
  foreach inst $chain {
    place_near $inst [expr {$x + $offset}] $tap_y
    set offset [expr {$offset + 2.5}]
  }
  dict set enable_flops $lane $flop
}

# Behind each gate: the SRAM write clock driver at the top of the SRAM
# band, in the gap between the lane's two SRAM pairs. The gate drives the
# lane's clock pin itself. A driver at the lane's edge put the lane pins at
# 316 to 332 ps in run T1, and the lane's own tree then took its flops past
# 595 ps.
set write_drivers {}
dict for {lane gate} $gates {
  set x [dict get $tap_x $lane]
  set gated [[$gate findITerm GCLK] getNet]
  set lane_pin [[dict get $lanes $lane] findITerm clk_core]
  set write_pins {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getName] eq "wclk"} {
      lappend write_pins $iterm
    }
  }
  if {[llength $write_pins] != 4} {
    error "[$gate getName] drives [llength $write_pins] SRAM write clocks, planned 4"
  }
  if {[$lane_pin getNet] ne $gated} {
    error "[$gate getName] does not drive the clk_core pin of lane $lane"
  }
  set net [clock_buffer clk_sram_write_$lane $branch_buffer $x [expr {$tap_y - 4.0}] $gated]
  move_loads $write_pins $net
  dict set write_drivers $lane [$block findInst clk_sram_write_$lane]
}

# Register columns: every other clk_core sink goes to the nearest tap,
# whose column root drives it; the tree builder then grows each column
set column_sinks {}
foreach iterm [$core_port_net getITerms] {
  if {[[$iterm getInst] getName] eq "clk_trunk_root"} continue
  lassign [um_point [$iterm getInst]] x y
  set nearest 0
  dict for {lane tx} $tap_x {
    if {abs($x - $tx) < abs($x - [dict get $tap_x $nearest])} {
      set nearest $lane
    }
  }
  dict lappend column_sinks $nearest $iterm
}
set column_drivers {}
set register_nets {}
dict for {lane net} $tap_nets {
  set x [dict get $tap_x $lane]
  set column [clock_buffer clk_column_$lane $column_buffer [expr {$x - 3.0}] [expr {$tap_y + 8.0}] $net]
  if {[dict exists $column_sinks $lane]} {
    move_loads [dict get $column_sinks $lane] $column
  }
  dict set column_drivers $lane [$block findInst clk_column_$lane]
  lappend register_nets [$column getName]
}
if {[llength [$core_port_net getITerms]] != 1} {
  error "clk_core still drives [expr {[llength [$core_port_net getITerms]] - 1}] sinks besides the trunk root"
}

# Channel clocks: a buffer at the pin for the lane's ch_clk pin, and a
# read clock driver in the SRAM band. Global routing took the branch round
# the lane on M2 and M3 rather than over it on M7 (run T1: 39 fF of wire,
# 435 to 515 ps of slew at the fast corner, read clocks 100 ps late there),
# so the branch runs up the channel west of the lane through three
# repeaters.
set read_drivers {}
dict for {lane inst} $lanes {
  set bterm [$block findBTerm "ch_clk\[$lane\]"]
  set port_net [$bterm getNet]
  set read_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "rclk"} {
      lappend read_pins $iterm
    }
  }
  if {[llength $read_pins] != 4} {
    error "ch_clk\[$lane\] drives [llength $read_pins] SRAM read clocks, planned 4"
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set net [clock_buffer ch_clk_port_$lane $port_buffer $x [expr {$core_y0 + 1.5}] $port_net]
  move_loads [list [$inst findITerm ch_clk]] $net
  set lane_box [$inst getBBox]
  set channel_x [expr {[ord::dbu_to_microns [$lane_box xMin]] - $halo_x - 2.0}]
  set lane_y0 [ord::dbu_to_microns [$lane_box yMin]]
  set lane_height [ord::dbu_to_microns [$lane_box getDY]]
  set branch $net
  foreach {index fraction} {0 0.0 1 0.5 2 1.0} {
    set branch [clock_buffer ch_clk_repeat_${lane}_$index $branch_buffer $channel_x [expr {$lane_y0 + $fraction * $lane_height}] $branch]
  }
  set read [clock_buffer ch_clk_sram_read_$lane $branch_buffer [dict get $tap_x $lane] [expr {$tap_y - 8.0}] $branch]
  move_loads $read_pins $read
  dict set read_drivers $lane [$block findInst ch_clk_sram_read_$lane]
}

# Double spacing on the trunk and the branches. The kit's width tables
# allow only 0.024 or 0.12 um on M4 and M5 and 0.032 or 0.16 um on M6 and
# M7, so the width stays the default.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1} -width {*1}
set trunk_nets {}
foreach inst $clock_cells {
  lappend trunk_nets [[$inst findITerm Y] getNet]
}
lappend trunk_nets $core_port_net
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
