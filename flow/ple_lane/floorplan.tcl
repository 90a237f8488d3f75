# ple_lane pins. The north edge faces the SRAM band: each pair of SRAMs has
# its pin channel above 25% and 75% of the lane's width, and the gearbox's
# beats, descriptors and rate control come down through the gaps between
# the pairs. The channel output leaves through the south edge.

proc lane_pins {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no lane pin matches $patterns"
  }
  return $names
}

# Ranges in fractions of the width, west to east
proc pin_region {edge from to} {
  set width [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]}]
  return "$edge:[format %.3f [expr {$from * $width}]]-[format %.3f [expr {$to * $width}]]"
}

# SRAM banks 0 and 1 under the west pair, 2 and 3 under the east pair
foreach {pair banks from to} {west {0 1} 0.15 0.35 east {2 3} 0.65 0.85} {
  set patterns {}
  foreach bank $banks {
    lappend patterns "sram_wen\\\[$bank\\\]" "sram_ren\\\[$bank\\\]"
    for {set bit [expr {7 * $bank}]} {$bit < 7 * $bank + 7} {incr bit} {
      lappend patterns "sram_waddr\\\[$bit\\\]" "sram_raddr\\\[$bit\\\]"
    }
    for {set bit [expr {8 * $bank}]} {$bit < 8 * $bank + 8} {incr bit} {
      lappend patterns "sram_wmask\\\[$bit\\\]"
    }
    for {set bit [expr {64 * $bank}]} {$bit < 64 * $bank + 64} {incr bit} {
      lappend patterns "sram_rdata\\\[$bit\\\]"
    }
  }
  set_io_pin_constraint -pin_names [lane_pins $patterns] -region [pin_region top $from $to]
}

# Shared write data, clock and reset at the centre, below the lane's regional
# gate; beats beside them
set_io_pin_constraint -pin_names [lane_pins {sram_wdata*}] -region [pin_region top 0.36 0.47]
set_io_pin_constraint -pin_names [lane_pins {clk_core rst_core_n}] -region [pin_region top 0.49 0.51]
set_io_pin_constraint -pin_names [lane_pins {sec_*}] -region [pin_region top 0.53 0.64]

# Descriptors and rate control west, status and scan east
set_io_pin_constraint -pin_names [lane_pins {desc_* rate_*}] -region [pin_region top 0.01 0.14]
set_io_pin_constraint -pin_names [lane_pins {lane_* scan_*}] -region [pin_region top 0.86 0.99]

# Channel output, its clock and reset on the south edge
set_io_pin_constraint -pin_names [lane_pins {ch_clk rst_ch_n}] -region [pin_region bottom 0.49 0.51]
set_io_pin_constraint -pin_names [lane_pins {chan_*}] -region [pin_region bottom 0.10 0.90]

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 1 -min_distance 1 -min_distance_in_tracks
