# Timing ECO on the routed database: slew, setup and hold repair on the
# extracted parasitics, the changed nets routed again, and the new misses
# reported. The stage runs whatever the slack, so that a clean block passes
# through unchanged.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/reports.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/closing.tcl

set corners {SS FF}
read_checkpoint_corners 5_4_route $corners
set block [ord::get_db_block]
read_built_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_flow_dont_use

# Extracted parasitics, one SPEF for both corners as in the final stage
proc read_extracted {name} {
  global platform level_dir corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$name.spef
  }
}
# A net named after an instance is read back from a SPEF as a pin of that
# instance (the top's clock trunk nets, run T2), so such nets take a suffix
# here and in the final stage
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

read_extracted 5_5_eco_before
report_corner_timing eco_before_repair $corners

# A block without misses, shift mode included, goes through unchanged: an
# ECO's detailed routing takes as long as the first pass (run R1's lane: 43
# minutes on three threads for the first iteration)
source $flow_dir/eco_vt.tcl
unset_case_analysis [get_ports scan_en]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  ([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < 0) + [llength [eco_clock_edge_pins]]}]
set_case_analysis 0 [get_ports scan_en]
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
if {$misses && $repair eq "vt"} {
  # Threshold swaps only: the flavours of a cell share its layout and pins,
  # so the routed wires and their extraction stay as they are
  set summary [eco_vt_swaps]
  puts "ECO: $summary"
  set channel [open $reports/eco_summary.txt w]
  puts $channel $summary
  close $channel
  report_corner_timing eco $corners
  unset_case_analysis [get_ports scan_en]
  report_corner_timing eco_scan_free $corners
  set_case_analysis 0 [get_ports scan_en]
  write_db $level_dir/5_5_eco_swapped.odb
  # The routed database with the same swaps, in a session of its own: this
  # session's database lost the router's patches in extraction
  set channel [open $level_dir/5_5_eco_swaps.txt w]
  foreach {name master} $eco_swapped {
    puts $channel [list $name $master]
  }
  close $channel
  exec openroad -no_init -no_splash -exit $flow_dir/eco_vt_apply.tcl >@ stdout 2>@ stderr
} elseif {!$misses || !$repair} {
  set summary [expr {$misses ? "$misses slew, capacitance or slack misses left, repair switched off, database unchanged" : "no misses, database unchanged"}]
  puts "ECO: $summary"
  set channel [open $reports/eco_summary.txt w]
  puts $channel $summary
  close $channel
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
  report_corner_timing eco $corners

  # A copy of the routed database, since extraction dropped the router's
  # patches from the one in this session (run R2: 7,690 M2 minimum-area
  # misses at sign-off)
  file copy -force $level_dir/5_4_route.odb $level_dir/5_5_eco.odb
} else {

  # The routed database keeps its wires and guides. No global route of the
  # whole block: a full one ahead of the repair (runs R2 and T2) rewrote
  # every guide, and the detailed router then routed the whole block again
  # (420,000 violations in the lane's first iteration). The incremental
  # global route below covers only the nets that the repair changes, and
  # the repair estimates new nets from placement; every other net keeps
  # its extracted parasitics.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $level_dir/5_5_eco_before.spef
  }

  # Pins of every net, and master and place of every cell, before the repair
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  proc inst_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [inst_state $inst]
  }

  # Repair with the scan enable free, so that shift paths and its own slew
  # are repaired too
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_flow_dont_use 1
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_flow_dont_use
  set_case_analysis 0 [get_ports scan_en]

  # Only new and resized cells move in legalisation: every unchanged cell
  # is locked around it and gets its own status back afterwards
  set status {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [inst_state $inst] \
        && [$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }

  # Nets whose pins changed or moved lose their wires
  set moved {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [inst_state $inst]} {
      incr changed
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set moved [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $moved $name] || ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "ECO: $changed cells new, resized or moved, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/eco_antennas.txt
  set markers 0
  foreach marker [[$block findMarkerCategory DRC] getAllMarkers] {
    incr markers
  }
  set channel [open $reports/eco_summary.txt w]
  puts $channel "cells new, resized or moved: $changed"
  puts $channel "nets routed again: $rerouted"
  puts $channel "router markers: $markers"
  close $channel
  puts "router markers: $markers"

  global_connect
  check_supplies $block $reports/eco_supplies.txt
  write_db $level_dir/5_5_eco.odb

  read_extracted 5_5_eco_after
  report_corner_timing eco $corners
}
