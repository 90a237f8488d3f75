# ple_top macros and pins. Lanes sit in channel order along the south edge,
# all R0. Above each lane its four SRAMs stand in two pairs whose pin edges
# face a channel for the hold buffers, the west pair (banks 0 and 1) above
# the lane's SRAM pins at a quarter of its width, the east pair (banks 2
# and 3) at three quarters. Every macro is found by query.

set block [ord::get_db_block]
lassign [list [ord::dbu_to_microns [[$block getCoreArea] xMin]] [ord::dbu_to_microns [[$block getCoreArea] yMin]]] core_x0 core_y0
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Lanes by name
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ple_lane"} continue
  if {![regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    error "lane instance [$inst getName] has no index"
  }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 8} {
  error "found [dict size $lanes] lanes, planned 8"
}

# Lane row, centred, on a 0.432 um grid so the lanes' pins meet the tracks
set pitch [snap_up [expr {$lane_width + $lane_channel}] 0.432]
set row_width [expr {7 * $pitch + $lane_width}]
set row_x0 [snap_up [expr {$core_x0 + ($core_width - $row_width) / 2}] 0.432]
set lane_y0 [snap_up [expr {$core_y0 + $south_strip}] $row_height]
set lane_x {}
for {set lane 0} {$lane < 8} {incr lane} {
  dict set lane_x $lane [expr {$row_x0 + $lane * $pitch}]
  place_at [dict get $lanes $lane] [dict get $lane_x $lane] $lane_y0 R0
}

# SRAMs: lane from the channel clock on their read clock, bank from the lane
# pin that their read data drives
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_y0 [snap_up [expr {$lane_y0 + $lane_height + $band_gap}] 0.048]
set placed_srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set lane ""
  foreach bterm [[[$inst findITerm rclk] getNet] getBTerms] {
    regexp {^ch_clk\[(\d+)\]$} [$bterm getName] -> lane
  }
  set bank ""
  foreach iterm [[[$inst findITerm {rdata_out[0]}] getNet] getITerms] {
    if {[regexp {^sram_rdata\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      set bank [expr {$bit / 64}]
    }
  }
  if {$lane eq "" || $bank eq ""} {
    error "SRAM [$inst getName] is not tied to a lane's channel clock and read data"
  }
  set centre [expr {[dict get $lane_x $lane] + ($bank < 2 ? 0.25 : 0.75) * $lane_width}]
  if {$bank % 2 == 0} {
    set x [expr {$centre - $sram_channel / 2 - $sram_width}]
    set orientation MY
  } else {
    set x [expr {$centre + $sram_channel / 2}]
    set orientation R0
  }
  place_at $inst [snap_up $x $site_width] $sram_y0 $orientation
  incr placed_srams
}
if {$placed_srams != 32} {
  error "placed $placed_srams SRAMs, planned 32"
}

# Pins
proc top_pins {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no top pin matches $patterns"
  }
  return $names
}
proc span {edge from to} {
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}

# North: clock and reset at the trunk root in the centre, ingress and
# descriptors beside them, scan above the lanes that the chains run into
set_io_pin_constraint -pin_names [top_pins {clk_core rst_core_n}] -region [span top [expr {0.495 * $die_x1}] [expr {0.505 * $die_x1}]]
set_io_pin_constraint -pin_names [top_pins {s_axis_*}] -region [span top [expr {0.33 * $die_x1}] [expr {0.49 * $die_x1}]]
set_io_pin_constraint -pin_names [top_pins {desc_*}] -region [span top [expr {0.51 * $die_x1}] [expr {0.58 * $die_x1}]]
set_io_pin_constraint -pin_names [top_pins {stat_*}] -region [span top [expr {0.58 * $die_x1}] [expr {0.64 * $die_x1}]]
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < 81} {incr chain} {
  set names [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]
  if {$chain >= 36 && $chain < 72} {
    lappend east_chains {*}$names
  } else {
    lappend west_chains {*}$names
  }
}
set_io_pin_constraint -pin_names [top_pins [concat scan_en $west_chains]] -region [span top [expr {0.04 * $die_x1}] [expr {0.30 * $die_x1}]]
set_io_pin_constraint -pin_names [top_pins $east_chains] -region [span top [expr {0.70 * $die_x1}] [expr {0.96 * $die_x1}]]

# West: the register port beside the logic band
set logic_y0 [expr {$sram_y0 + $sram_height + $band_gap}]
set_io_pin_constraint -pin_names [top_pins {reg_* cfg_clk rst_cfg_n}] -region [span left $logic_y0 [expr {$die_y1 - 2}]]

# South: channel i's bits, clock and reset below lane i
foreach {port width} {chan_valid 1 chan_ready 1 chan_data 64 chan_keep 8 chan_die 2 chan_cw 4 chan_word 10 chan_rate 2 chan_first 1 chan_last 1} {
  for {set bit 0} {$bit < 8 * $width} {incr bit} {
    dict lappend channel_pins [expr {$bit / $width}] "$port\\\[$bit\\\]"
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [dict get $lane_x $lane]
  set middle [expr {$x0 + $lane_width / 2}]
  set_io_pin_constraint -pin_names [top_pins [list "ch_clk\\\[$lane\\\]" "rst_ch_n\\\[$lane\\\]"]] \
    -region [span bottom [expr {$middle - 1}] [expr {$middle + 1}]]
  set_io_pin_constraint -pin_names [top_pins [dict get $channel_pins $lane]] \
    -region [span bottom [expr {$x0 + 0.1 * $lane_width}] [expr {$x0 + 0.9 * $lane_width}]]
}

# Pins at least 0.5 um apart, so that each bus spreads over its span. At
# one track apart the placer stacked the 256 ingress bits within 7 um of
# the north edge, and global routing overflowed on M4 and M6 below them.
place_pins -hor_layers $west_pin_layers -ver_layers $pin_layers -corner_avoidance 2 -min_distance 0.5
