# Views of the lane for the top: abstract LEF and a Liberty timing model,
# one corner a session so that each view keeps its own delays. The views
# come from the final lane on its extracted parasitics (VIEW_STAGE 6_final,
# the default), from the globally routed lane on its route estimates
# (5_3_grt), or from the placed lane with ideal clocks (5_place).
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/settings.tcl

set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set views $::env(LANE_VIEWS)
file mkdir $views
read_checkpoint $stage $corner
set block [ord::get_db_block]

# Parasitics first, so that the port budgets count from the tree's arrival
if {$stage eq "6_final"} {
  read_spef $level_dir/6_final.spef
  set ::clock_tree_built 1
} elseif {$stage eq "5_3_grt"} {
  set_wire_parasitics
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# No driving cells in the model's constraints. The reset inputs lose their
# max delay here, so that the model keeps their recovery and removal checks
# and the top's own bound on its reset ports reaches them.
set lane_views 1
read_level_constraints
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_ch_n}]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ch_n}]

if {$corner eq "SS"} {
  # The lane owns every layer up to its top routing layer over its whole
  # area, so the abstract blocks them all
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/ple_lane.lef
}

set name ple_lane_$corner
write_timing_model -library_name $name -cell_name ple_lane $views/$name.lib

# The top's flow still reads the lower-case names
set alias $views/ple_lane_[string tolower $corner].lib
file delete $alias
file link -symbolic $alias $name.lib
