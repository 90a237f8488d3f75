# Views of a level for the level above it: the timing model's constraints
# and the abstract

# The level's functional constraints without driving cells, because
# write_timing_model would add their delay to every arc. The reset inputs
# lose their max delay and hold false path, so that the model keeps their
# recovery and removal checks and the parent's own bound reaches them.
proc read_model_constraints {reset_ports} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
  set status [catch {read_level_constraints} message]
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  if {$status} {
    error $message
  }
  unset_path_exceptions -setup -from [get_ports $reset_ports]
  unset_path_exceptions -hold -from [get_ports $reset_ports]
}

# Every layer up to the level's signal routing layer is blocked over the
# whole die, and the occupied layers above it are blocked whole as well
proc write_abstract_view {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set top_level [[$tech findLayer $::max_routing_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $file
}
