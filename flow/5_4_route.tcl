# Detailed routing within the level's layers, then the router's own checks
# and antennas
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/settings.tcl

read_checkpoint 5_3_grt SS
set block [ord::get_db_block]
# The routing layers bound the detailed router too: nothing above the
# level's top layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The tree builder gives its root nets double spacing, which a clock pin
# at the edge can't keep from the next pin (ch_clk beside rst_ch_n,
# clk_core beside rst_core_n), so the router left one marker there after
# all its passes. Nets that reach a port keep default rules.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [llength [$net getBTerms]]} {
    puts "default rules for [$net getName]"
    $net setNonDefaultRule NULL
  }
}

detailed_route -output_drc $reports/route_drc.rpt -output_maze $level_dir/logs/route_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/route_antennas.txt

# Router markers left at the end
set markers 0
foreach marker [[$block findMarkerCategory DRC] getAllMarkers] {
  incr markers
}
set channel [open $reports/route_summary.txt w]
puts $channel "router markers: $markers"
close $channel
puts "router markers: $markers"

write_db $level_dir/5_4_route.odb
