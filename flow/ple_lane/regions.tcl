# ple_lane regions of the placement stage

# The ch_clk domain in one region at the middle of the south edge, beside
# the ch_clk pin and the channel outputs. Left to the placer, the drain's
# registers spread from the SRAM read data at the north edge to the
# channel pins at the south, and one leaf buffer of the tree drove eight
# registers over 46 um (run R5: 62.2 ps clock edge at TT against 60). The
# read data has most of the 2222 ps cycle to cross the lane. The placer
# keeps other cells out of a region, so it is sized to its own cells at
# this fill, four times as wide as it is tall.
set channel_region_fill 0.55

proc clock_domain_cells {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [dict values $found]
}

proc place_regions {} {
  set block [ord::get_db_block]
  set cells [clock_domain_cells ch_clk]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set region_area [expr {$area / $::channel_region_fill}]
  set height [expr {sqrt($region_area / 4.0)}]
  set width [expr {$region_area / $height}]

  set core [$block getCoreArea]
  set pin [[$block findBTerm ch_clk] getBBox]
  set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set half [ord::microns_to_dbu [expr {$width / 2}]]
  set rows [expr {int(ceil($height / 0.27))}]
  set x0 [expr {max([$core xMin], $center - $half)}]
  set x1 [expr {min([$core xMax], $center + $half)}]
  set y0 [$core yMin]
  set y1 [expr {$y0 + $rows * [ord::microns_to_dbu 0.27]}]

  set region [odb::dbRegion_create $block ch_clk_domain]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ch_clk_domain]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "ch_clk domain: %d cells, %.1f um2, in a region of %.1f x %.1f um" [llength $cells] $area \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}
