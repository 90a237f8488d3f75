# ple_top: eight lanes in channel order along the south edge, all R0, with
# channels of at most 12 um; four SRAMs above each lane; each channel's pins
# below its lane
set lanes {}
set srams {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {$master eq "ple_lane"} {
    if {[regexp {u_lane(\d+)$} [$macro getName] -> index]} {
      dict set lanes $index $macro
    } else {
      fail "lane [$macro getName] has no index"
    }
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend srams $macro
  }
}
if {[dict size $lanes] != 8 || [llength $srams] != 32} {
  fail "[dict size $lanes] lanes and [llength $srams] SRAMs, planned 8 and 32"
}

set lane_boxes {}
set previous_x1 ""
for {set lane 0} {$lane < 8 && [dict exists $lanes $lane]} {incr lane} {
  set inst [dict get $lanes $lane]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict set lane_boxes $lane [list $x0 $y0 $x1 $y1]
  if {[$inst getOrient] ne "R0"} {
    fail "lane $lane is [$inst getOrient], planned R0"
  }
  if {$y0 - $core_y0 > 10.0} {
    fail [format "lane %d stands %.1f um above the core's south edge" $lane [expr {$y0 - $core_y0}]]
  }
  if {$previous_x1 ne ""} {
    set channel_width [expr {$x0 - $previous_x1}]
    if {$channel_width <= 0 || $channel_width > 12.0} {
      fail [format "channel west of lane %d is %.2f um, planned above 0 and at most 12" $lane $channel_width]
    }
  }
  set previous_x1 $x1
}
if {[dict size $lane_boxes] == 8} {
  pass "lanes 0 to 7 in channel order along the south edge, R0, channels at most 12 um"
}

# SRAMs: above a lane, in the band, R0 or MY, on the grid, apart
set sram_misses 0
set per_lane {}
foreach sram $srams {
  lassign [box_um [$sram getBBox]] x0 y0 x1 y1
  set owner ""
  dict for {lane box} $lane_boxes {
    lassign $box lx0 ly0 lx1 ly1
    if {$x0 >= $lx0 - 1e-6 && $x1 <= $lx1 + 1e-6 && $y0 >= $ly1} {
      set owner $lane
    }
  }
  if {$owner eq ""} {
    fail "SRAM [$sram getName] is not above a lane"
    incr sram_misses
  } else {
    dict incr per_lane $owner
  }
  if {[$sram getOrient] ni {R0 MY}} {
    fail "SRAM [$sram getName] is [$sram getOrient], planned R0 or MY"
    incr sram_misses
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[[$sram getBBox] xMin] % $grid || [[$sram getBBox] yMin] % $grid} {
    fail "SRAM [$sram getName] is off the manufacturing grid"
    incr sram_misses
  }
  foreach other $srams {
    if {$other ne $sram && [overlaps [box_um [$sram getBBox]] [box_um [$other getBBox]]]} {
      fail "SRAMs [$sram getName] and [$other getName] overlap"
      incr sram_misses
    }
  }
}
dict for {lane count} $per_lane {
  if {$count != 4} {
    fail "lane $lane has $count SRAMs above it, planned 4"
    incr sram_misses
  }
}
if {!$sram_misses && [llength $srams] == 32} {
  pass "four SRAMs above each lane, R0 or MY, apart and on the grid"
}

# Channel pins below their lane
set widths {chan_valid 1 chan_ready 1 chan_data 64 chan_keep 8 chan_die 2 chan_cw 4 chan_word 10 chan_rate 2 chan_first 1 chan_last 1 ch_clk 1 rst_ch_n 1}
set channel_misses 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> port bit] || ![dict exists $widths $port]} continue
  set lane [expr {$bit / [dict get $widths $port]}]
  if {![dict exists $lane_boxes $lane]} continue
  lassign [dict get $lane_boxes $lane] lx0 ly0 lx1 ly1
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  if {$x0 < $lx0 - 6.0 || $x1 > $lx1 + 6.0} {
    fail "[$bterm getName] is not below lane $lane"
    incr channel_misses
  }
}
if {!$channel_misses} {
  pass "each channel's pins below its lane"
}
