# Outline: eight lanes side by side at the south edge with channels of
# lane_channel between them, the SRAM band above, top logic above that. The
# logic band is as tall as the utilization target asks, and no lower than
# min_logic_band.
set lane_master [[ord::get_db] findMaster ple_lane]
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set row_width [expr {8 * $lane_width + 7 * $lane_channel}]
set die_width [snap_up [expr {$row_width + 2 * $west_margin + 2 * $core_margin}] 0.432]
set core_width [expr {$die_width - 2 * $core_margin}]
set lower_bands [expr {$south_strip + $lane_height + $band_gap + $sram_height + $band_gap}]
set needed_height [expr {($macro_area + $cell_area * $area_growth) / $utilization / $core_width}]
set core_height [expr {max($needed_height, $lower_bands + $min_logic_band)}]
set die_height [snap_up [expr {$core_height + 2 * $core_margin}] [expr {2 * $row_height}]]
