# Clock pin slew at TT on a stage's database, from placement or global
# route estimates: the worst pins of each clock against the 60 ps limit
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/$level/settings.tcl

set stage $::env(STAGE)
read_checkpoint $stage TT
read_built_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[string match 5_3_grt* $stage] || [string match 5_4* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set limit 60.0
set rows {}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $gates -filter "name == CLK"]]
foreach pin $clock_pins {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set slew [get_property $pin slew_max]
  lappend rows [list [get_full_name $pin] [get_property [lindex $clocks 0] name] $slew]
}
set rows [lsort -real -decreasing -index 2 $rows]
set file $reports/${stage}_clock_slew_tt.txt
set channel [open $file w]
foreach clock [lsort -unique [lmap row $rows {lindex $row 1}]] {
  set mine [lsearch -all -inline -index 1 $rows $clock]
  set worst [lindex $mine 0 2]
  set count 0
  foreach row $mine { if {[lindex $row 2] > $limit} { incr count } }
  puts $channel [format "%-10s %6d clock pins, worst %.1f ps, %d over %.0f ps" $clock [llength $mine] $worst $count $limit]
  foreach row [lrange $mine 0 4] {
    puts $channel [format "    %6.1f  %s" [lindex $row 2] [lindex $row 0]]
  }
}
close $channel
puts [exec cat $file]
