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

# A buffer round of its own (ECO_REPAIR=buffer), started by the stage below
if {[info exists ::env(ECO_ROUND)]} {
  source $flow_dir/eco_vt.tcl
  source $flow_dir/eco_route.tcl
  if {[file exists $flow_dir/$level/eco.tcl]} {
    source $flow_dir/$level/eco.tcl
  }
  eco_round $::env(ECO_ROUND) $::env(ECO_INPUT) $::env(ECO_SPEF) $::env(ECO_OUTPUT)
  exit
}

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
# A level's own ECO steps: a clock trim ahead of the repairs
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}
# Buffer rounds, each in a session of its own that reads the routed
# database and the SPEF extracted from it (flow/eco_route.tcl). The
# detailed router keeps every routed net's wires and routes the stripped
# ones, but each of its passes visits the whole block (run E1). The last
# round's database becomes 5_5_eco.odb; the summary follows the lines given.
proc eco_buffer_rounds {input spef summary} {
  global level_dir reports flow_dir
  set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set output 5_5_eco_round$round
    exec env ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$output \
      openroad -no_init -no_splash -exit $flow_dir/5_5_eco.tcl >@ stdout 2>@ stderr
    set channel [open $reports/eco_round$round.txt]
    set lines [split [read $channel] \n]
    close $channel
    lappend summary [lindex $lines 0]
    set left [lindex [lsearch -inline $lines {misses_after *}] 1]
    set cells [lindex [lsearch -inline $lines {cells *}] 1]
    set input $output
    set spef $output
    if {$left == 0 || $cells == 0} break
  }
  set channel [open $reports/eco_summary.txt w]
  puts $channel [join $summary \n]
  close $channel
  puts "ECO: [join $summary "\nECO: "]"
  file copy -force $level_dir/$input.odb $level_dir/5_5_eco.odb
}

unset_case_analysis [get_ports scan_en]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  ([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < 0) + [llength [eco_clock_edge_pins]] + \
  ([info commands eco_clock_trim_needed] ne "" && [eco_clock_trim_needed])}]
set_case_analysis 0 [get_ports scan_en]
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "vt"}]
if {$repair ni {vt buffer 0}} {
  error "ECO_REPAIR $repair: use vt, buffer or 0"
}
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
  # Misses that the swaps left (slew from a wire's resistance, hold on a
  # path without a clock cell to swap) go to buffer rounds on the swapped
  # routed database where the level asks for them (eco_buffer_after_swaps).
  # The SPEF from before the swaps still serves, as a swap changes no wire.
  if {[info exists eco_buffer_after_swaps] && $eco_buffer_after_swaps} {
    source $flow_dir/eco_route.tcl
    if {[eco_misses]} {
      eco_buffer_rounds 5_5_eco 5_5_eco_before [list $summary]
    }
  }
} elseif {!$misses || $repair eq "0"} {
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
  eco_buffer_rounds 5_4_route 5_5_eco_before {}
}
