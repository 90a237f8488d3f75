# Clock trees on the stitched database, then the constraints again so that
# port budgets count from the built tree, then setup repair at SS, hold
# repair at SS and FF with the shift paths included, and legal placement.
# The level's tree settings are in flow/LEVEL/closing.tcl.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/reports.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/closing.tcl

set corners {SS FF}
read_checkpoint_corners 5_1_stitch $corners
set block [ord::get_db_block]
read_level_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_flow_dont_use

# The platform's clock wire is 51 ohm/um, near M3; the trees are routed
# on the clock layer named in the level's settings
set_wire_rc -clock -layer $clock_wire_layer

# Trees
if {[info commands before_clock_tree] ne ""} {
  before_clock_tree
}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets {*}$clock_tree_options
if {[info commands after_clock_tree] ne ""} {
  after_clock_tree
}
detailed_placement

# Port budgets from the tree's mean arrival at each corner
estimate_parasitics -placement
read_built_constraints
report_clock_tree cts_tree $corners
report_corner_timing cts_before_repair $corners

# Setup at SS with SLVT open to the repair, then hold at both corners with
# the scan enable free, so that the shift paths into SI are repaired too
set_flow_dont_use 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
set_flow_dont_use
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_check.txt

global_connect
check_supplies $block $reports/cts_supplies.txt

write_db $level_dir/5_2_cts.odb

estimate_parasitics -placement
check_constraints cts
report_clock_tree cts $corners
report_corner_timing cts $corners
report_vt_share cts
