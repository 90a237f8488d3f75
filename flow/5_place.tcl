# Placement: timing-driven global placement, port buffers, electrical repair,
# legalization, then timing at SS
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/reports.tcl

read_checkpoint 4_pdn SS
set block [ord::get_db_block]
read_level_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_flow_dont_use
check_constraints floorplan

# Regions of the level, found by query on the netlist
source $flow_dir/$level/regions.tcl
place_regions

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# A buffer at every port; scan_en is held by case analysis, which
# buffer_ports skips, so it gets its own
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_input_port scan_en BUFx4_ASAP7_75t_L
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Slew, capacitance and fanout, then legal positions. Under case analysis
# the scan enable is a constant that repair_design leaves unbuffered, so it
# is released for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup, with SLVT open to the repair, only where slack is negative
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  set_flow_dont_use 1
  repair_timing -setup -skip_last_gasp -repair_tns 20
  set_flow_dont_use
  detailed_placement
}
optimize_mirroring
check_placement -verbose -report_file_name $reports/place_check.txt

# Supplies of the buffers and tie cells added here
global_connect
check_supplies $block $reports/place_supplies.txt

write_db $level_dir/5_place.odb
write_verilog $level_dir/5_place.v

estimate_parasitics -placement
check_constraints place
report_timing_summary place
tee -file $reports/place_cells.txt -quiet {report_cell_usage}
report_vt_share place
