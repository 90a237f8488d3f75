# Global routing on the level's layers, electrical and timing repair on the
# routed estimates, then antennas. Stops on any overflow.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/reports.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/closing.tcl

set corners {SS FF}
read_checkpoint_corners 5_2_cts $corners
set block [ord::get_db_block]
read_built_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_flow_dont_use

pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repairs on the routed estimates, each followed by legal places and the
# changed nets routed again
proc reroute_changed {tag} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/grt_congestion_$tag.rpt
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

estimate_parasitics -global_routing
report_corner_timing grt_before_repair $corners
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
reroute_changed design

# Setup keeps the buffers of the electrical repair: with buffer removal,
# run T4's setup repair took out 21 of them and left 23 slew pins
estimate_parasitics -global_routing
set_flow_dont_use 1
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
}
set_case_analysis 0 [get_ports scan_en]
set_flow_dont_use
reroute_changed timing

# Slew and capacitance again on the new routes of the timing repair's
# nets, until no pin is over its limit
set electrical_report [open $reports/grt_electrical_passes.txt w]
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set violations [electrical_violations]
  puts $electrical_report "pass $pass: $violations slew, capacitance and fanout violations before repair"
  if {!$violations} break
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
  reroute_changed electrical_$pass
}
estimate_parasitics -global_routing
set violations [electrical_violations]
puts $electrical_report "end of stage: $violations slew, capacitance and fanout violations"
close $electrical_report
puts "grt: $violations slew, capacitance and fanout violations at the end of the stage"

# Antennas: the kit's rules, and a diode if the level names one
if {[info exists antenna_diode] && $antenna_diode ne ""} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  check_placement -verbose
}
check_antennas -report_file $reports/grt_antennas.txt

global_connect
check_supplies $block $reports/grt_supplies.txt
check_placement -verbose -report_file_name $reports/grt_check.txt

# The routes stay in the database; the guides are kept for viewing
write_guides $level_dir/5_3_grt.guide
write_db $level_dir/5_3_grt.odb

estimate_parasitics -global_routing
check_constraints grt
report_clock_tree grt $corners
report_corner_timing grt $corners
report_vt_share grt
