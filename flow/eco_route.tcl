# Buffer and sizing ECO on the routed database, one round a session
# (ECO_REPAIR=buffer). Each round reads the routed database and the SPEF
# extracted from it, repairs, legalizes the new and resized cells, strips
# the wires of the nets they touch and routes again. The round never
# extracts before it routes: extraction rewrites the wires in memory and
# drops the router's patches (run R2).

# Pins of a net, and master and place of a cell
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Slew, capacitance and slack misses with the scan enable free
proc eco_misses {} {
  unset_case_analysis [get_ports scan_en]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    ([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < 0)}]
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}

# The level's balance cells (eco_fixed_cells) and the nets they drive stay
# out of the repair. The marks are set by odb, which matches the names
# exactly, and are taken off again after the repair; the cells and nets
# marked here are returned.
proc eco_hold_fixed_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_fixed [$inst getName]]} continue
    set objects [list $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
      }
    }
    foreach object $objects {
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
      }
    }
  }
  return $held
}

# Loads over the slew limit on the extracted wires get a buffer of their
# own, placed at their centre, when a net has two or more of them. In the
# first buffer round of run T9, repair_design rebuffered net10074 (a BUFx10
# to 35 loads spread over 50 um) on estimated wires, and once routed again
# its far loads read 390.9 ps against 320. Returns the count of buffers.
proc eco_split_slew_loads {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set instances [eco_instances]
  set groups {}
  foreach pin [eco_slew_pins] {
    set iterm [eco_iterm $instances $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict lappend groups [[$iterm getNet] getName] $pin
  }
  set count 0
  dict for {net loads} $groups {
    if {[llength $loads] < 2} continue
    set x 0.0
    set y 0.0
    foreach pin $loads {
      lassign [[[eco_iterm $instances $pin] getInst] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $loads] / $micron}]
    set y [expr {$y / [llength $loads] / $micron}]
    insert_buffer -buffer_cell $::eco_split_buffer -net [get_nets $net] -load_pins [get_pins $loads] \
      -location [list $x $y] -buffer_name eco_split_$count -net_name eco_split_${count}_net
    puts [format "ECO split: %d loads of %s over the slew limit to a buffer at (%.1f, %.1f)" [llength $loads] $net $x $y]
    incr count
  }
  return $count
}
set eco_split_buffer BUFx6f_ASAP7_75t_L

# Repair, legal places for the changed cells, and their nets stripped.
# Returns the counts of changed cells and of nets to route.
proc eco_repair_and_strip {} {
  global setup_margin hold_margin reports
  set block [ord::get_db_block]
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [eco_net_pins $net]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [eco_inst_state $inst]
  }

  # Every net keeps its guide: a global route of the whole block would
  # write new guides for every net
  global_route -start_incremental

  # Repair with the scan enable free, so that shift paths count. A level
  # may set the ECO's own margins (eco_setup_margin, eco_hold_margin), so
  # that a round after threshold swaps mends misses without reworking
  # every path under the margins of the stages before routing.
  set setup [expr {[info exists ::eco_setup_margin] ? $::eco_setup_margin : $setup_margin}]
  set hold [expr {[info exists ::eco_hold_margin] ? $::eco_hold_margin : $hold_margin}]
  unset_case_analysis [get_ports scan_en]
  eco_split_slew_loads
  repair_design
  set_flow_dont_use 1
  repair_timing -setup -setup_margin $setup -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $hold -setup_margin 0
  set_flow_dont_use
  set_case_analysis 0 [get_ports scan_en]

  # Unchanged cells are locked around legalization
  set status {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [eco_inst_state $inst] \
        && [$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }

  # Nets of new, resized or moved cells, and nets whose pins changed
  set touched {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [eco_inst_state $inst]} {
      incr cells
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $before $name] \
        || [dict get $before $name] ne [eco_net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $name
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  return [list $cells $nets]
}

# Detailed route in a session that read the routed database: the router
# takes in the wires of every routed net and leaves them alone in its first
# three passes (rip-up only of nets without wires), then repairs markers.
# Returns the count of router markers left.
proc eco_detailed_route {tag} {
  global reports
  set block [ord::get_db_block]
  detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/${tag}_antennas.txt
  set markers 0
  foreach marker [[$block findMarkerCategory DRC] getAllMarkers] {
    incr markers
  }
  return $markers
}

# Wire of each net as text, to count the nets that the router rewrote
proc eco_wire_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set entries {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    dict set prints [$net getName] $entries
  }
  return $prints
}

# One round: reads the input database and its SPEF, writes the output
# database, its SPEF and a summary line
proc eco_round {round input spef output} {
  global level_dir corners reports platform
  uplevel #0 [list read_checkpoint_corners $input $corners]
  set block [ord::get_db_block]
  read_built_constraints
  set_wire_parasitics
  uplevel #0 {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    dict for {layer adjustment} $routing_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set_flow_dont_use
  eco_rename_nets
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$spef.spef
  }
  set held [eco_hold_fixed_cells]
  set misses_before [eco_misses]

  set start [clock seconds]
  lassign [eco_repair_and_strip] cells nets
  set repair_time [expr {[clock seconds] - $start}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  set channel [open $reports/eco_round${round}_nets.txt w]
  puts $channel [join $nets \n]
  close $channel

  # A round that changed nothing skips the router, whose every pass costs
  # about a full pass over the block
  set markers 0
  set rewritten 0
  set route_time 0
  if {[llength $nets]} {
    set untouched [dict remove [eco_wire_prints] {*}$nets]
    set start [clock seconds]
    set markers [eco_detailed_route eco_round$round]
    set route_time [expr {[clock seconds] - $start}]
    set after [eco_wire_prints]
    dict for {name print} $untouched {
      if {![dict exists $after $name] || [dict get $after $name] ne $print} {
        incr rewritten
      }
    }
  }

  global_connect
  check_supplies $block $reports/eco_round${round}_supplies.txt
  write_db $level_dir/$output.odb

  # Extraction after the database is written
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/$output.spef
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$output.spef
  }
  report_corner_timing eco_round$round $corners
  report_corner_timing eco $corners
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
  set misses_after [eco_misses]

  set summary [format "round %d: %d misses before, %d cells new, resized or moved, %d nets routed again, %d other nets rewritten by the router, %d router markers, %d misses after; repair %d s, detailed route %d s; %d balance cells and nets held" \
    $round $misses_before $cells [llength $nets] $rewritten $markers $misses_after $repair_time $route_time [llength $held]]
  puts "ECO: $summary"
  set channel [open $reports/eco_round${round}.txt w]
  puts $channel $summary
  puts $channel "misses_after $misses_after"
  puts $channel "cells $cells"
  puts $channel "markers $markers"
  close $channel
}

# A net named after an instance is read back from a SPEF as a pin of that
# instance (the top's clock trunk nets, run T2)
proc eco_rename_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}
