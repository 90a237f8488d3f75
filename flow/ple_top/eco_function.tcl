# Release 1.1 on release 1.0's final top, in two edits for each lane.
#
# The discard term in the status block, flush AND NOT lane_reset, becomes
# flush OR lane_reset, so that the ingress skids drop a transfer for a lane
# in reset. In the layout the term is one NOR2 of the inverted flush and
# lane_reset, beside the skids. It becomes a NAND2 of the same size and
# flavour on the same site, with an inverter beside it on its lane_reset
# input. The only inverted lane_reset in the layout is at the lane's
# column, up to 300 um away: a first try that used it put 400 ps of wire
# and buffers into the discard path (-174.3 ps at SS).
#
# FLUSH is also set while the lane is in reset and a transfer for it waits in
# either skid. The flush register's D is an AND2 of the core reset and the
# old next state, so an OA21 of the two skids' held bits and lane_reset,
# placed at the skids, is ORed into the next state ahead of that AND2. The
# core reset keeps its place, and its long nets keep their wires. The held
# bits keep their short wires too, and the OA21 drives the one long wire.
#
# The new cells are legalized with every other cell locked, and only the
# nets whose pins changed are routed again.
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/reports.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/closing.tcl
source $flow_dir/eco_route.tcl

set corners {SS FF}
set start $::env(ECO_START)
# EDIT_ONLY=1 writes the edited netlist without routing, for a quick
# equivalence check of the edit
set edit_only [expr {[info exists ::env(EDIT_ONLY)] && $::env(EDIT_ONLY)}]

set step_start [clock seconds]
proc step {name} {
  puts [format "ECO step %s at %d s" $name [expr {[clock seconds] - $::step_start}]]
}
read_db $start.odb
read_timing_corners $corners
set block [ord::get_db_block]
read_built_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {!$edit_only} {
  foreach corner $corners {
    read_spef -corner $corner $start.spef
  }
  report_corner_timing eco_function_before $corners
}

# Placement and pins of every cell before the edits
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [eco_inst_state $inst]
}

# Every net keeps its guide; the router takes the edits from here on
step read
remove_fillers
step remove_fillers
global_route -start_incremental
step start_incremental

# Name of one bit of a bus, as the database holds it
proc bit {name index} {
  return "$name\\\[$index\\\]"
}

# Register behind a net, through buffers and inverters, and the count of
# inverters on the way from its QN
proc source_register {net} {
  set inverters 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INVx* $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $inst $inverters]
    }
  }
}

proc driver_inst {net_name pattern} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set inst [[$net getFirstOutput] getInst]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "$net_name is driven by [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc input_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# A skid's held bit of one lane. Where synthesis buffered the named net and
# the flow later removed the buffer, the bit is the net that drove that
# buffer in release 1.0's scan netlist, which keeps its name.
proc held_net {name lane netlist_text} {
  set block [ord::get_db_block]
  set net [$block findNet [bit $name $lane]]
  if {$net ne "NULL"} {
    return $net
  }
  set at [string first ".Y(\\$name\[$lane\] )" $netlist_text]
  set start [string last ";" $netlist_text $at]
  set instance [string range $netlist_text $start $at]
  if {$at < 0 || ![regexp {^\s*(BUFx\w+)\s} [string range $instance 1 end] -> master] \
      || ![regexp {\.A\(\s*([^\s)]+)\s*\)} $instance -> input]} {
    error "$name\[$lane\] is neither in the database nor a buffer's output in the scan netlist"
  }
  set net [$block findNet $input]
  if {$net eq "NULL"} {
    error "$name\[$lane\]: buffer input $input of the scan netlist is not in the database"
  }
  puts "ECO: $name\[$lane\] is [$net getName], the input of its removed $master"
  return $net
}

# Gates to swap, found by the status block's net and register names
set channel [open $::env(ECO_SCAN_NETLIST)]
set scan_netlist [read $channel]
close $channel
set swaps {}
for {set lane 0} {$lane < 8} {incr lane} {
  set discard [driver_inst [bit lane_discard $lane] NOR2x*]
    set flush [$block findInst "[bit u_status.flush $lane]\$_SDFF_PN0_"]
  set reset [$block findInst "[bit u_status.lane_reset $lane]\$_SDFF_PN1_"]
  if {$flush eq "NULL" || $reset eq "NULL"} {
    error "lane $lane: flush or lane_reset register not found"
  }

  # The NOR2 reads the flush register's QN on one pin and lane_reset on the
  # other (repair swapped them on some lanes)
  set flush_pin ""
  set reset_pin ""
  foreach pin {A B} {
    set source [source_register [input_net $discard $pin]]
    if {$source eq [list $flush 0]} {
      set flush_pin $pin
    } elseif {$source eq [list $reset 1]} {
      set reset_pin $pin
    }
  }
  if {$flush_pin eq "" || $reset_pin eq ""} {
    error "lane $lane: [$discard getName] does not read flush and lane_reset"
  }

  # The flush register's D: an AND2 of the core reset and the old next state
  set flush_d [[$flush findITerm D] getNet]
  set flush_and [[$flush_d getFirstOutput] getInst]
  if {![string match AND2x* [[$flush_and getMaster] getName]]} {
    error "lane $lane: flush D is driven by [[$flush_and getMaster] getName]"
  }
  set core_reset [$block findInst "[bit u_core_reset.delay 1]\$_DFF_P_"]
  set next_pin ""
  foreach pin {A B} {
    if {[source_register [input_net $flush_and $pin]] ne [list $core_reset 1]} {
      set next_pin $pin
    }
  }
  if {$next_pin eq ""} {
    error "lane $lane: [$flush_and getName] reads the core reset on both pins"
  }
  set beat_held [held_net beat_held $lane $scan_netlist]
  set desc_held [held_net desc_held $lane $scan_netlist]
  lappend swaps $lane $discard $flush_pin $reset_pin $flush_and $next_pin $beat_held $desc_held
}

# Swaps: a NAND2 of the same drive and flavour on the NOR2's site
set touched {}
set removed {}
set added {}
foreach {lane discard flush_pin reset_pin flush_and next_pin beat_held desc_held} $swaps {
  set old_master [[$discard getMaster] getName]
  set new_master [string map {NOR2 NAND2} $old_master]
  set master [[ord::get_db] findMaster $new_master]
  if {$master eq "NULL"} {
    error "no master $new_master"
  }
  set flush_net [input_net $discard $flush_pin]
  set reset_net [input_net $discard $reset_pin]
  set out_net [[$discard findITerm Y] getNet]
  lassign [$discard getLocation] x y
  set orient [$discard getOrient]
  set old_name [$discard getName]
  set flavour [lindex [split $old_master _] end]

  odb::dbInst_destroy $discard
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$flavour] eco_lane_reset_inverter_$lane]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set reset_n_net [odb::dbNet_create $block eco_lane_reset_n_${lane}_net]
  [$inverter findITerm A] connect $reset_net
  [$inverter findITerm Y] connect $reset_n_net

  set name eco_lane_discard_$lane
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  [$inst findITerm $flush_pin] connect $flush_net
  [$inst findITerm $reset_pin] connect $reset_n_net
  [$inst findITerm Y] connect $out_net
  foreach net [list $flush_net $reset_net $reset_n_net $out_net] {
    dict set touched [$net getName] 1
  }
  lappend removed $old_name
  lappend added $name eco_lane_reset_inverter_$lane
  puts [format "ECO lane %d: %s %s replaced by %s %s at (%.3f, %.3f); %s %s, %s %s, Y %s" $lane \
    $old_master $old_name $new_master $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    $flush_pin [$flush_net getName] $reset_pin [$reset_n_net getName] [$out_net getName]]

  # FLUSH set term: the OA21 at the skids, the OR2 at the AND2 ahead of the
  # register
  set old_next [input_net $flush_and $next_pin]
  set set_net [odb::dbNet_create $block eco_flush_set_${lane}_net]
  set next_net [odb::dbNet_create $block eco_flush_next_${lane}_net]

  set term [odb::dbInst_create $block [[ord::get_db] findMaster OA21x2_ASAP7_75t_L] eco_flush_set_$lane]
  $term setLocation $x $y
  lassign [$flush_and getLocation] x y
  $term setPlacementStatus PLACED
  [$term findITerm A1] connect $beat_held
  [$term findITerm A2] connect $desc_held
  [$term findITerm B] connect $reset_net
  [$term findITerm Y] connect $set_net

  set or [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_L] eco_flush_next_$lane]
  $or setLocation $x $y
  $or setPlacementStatus PLACED
  [$or findITerm A] connect $old_next
  [$or findITerm B] connect $set_net
  [$or findITerm Y] connect $next_net
  [$flush_and findITerm $next_pin] disconnect
  [$flush_and findITerm $next_pin] connect $next_net

  foreach net [list $beat_held $desc_held $reset_net $old_next $set_net $next_net] {
    dict set touched [$net getName] 1
  }
  lappend added eco_flush_set_$lane eco_flush_next_$lane
  puts [format "ECO lane %d: OA21x2 eco_flush_set_%d (%s, %s, %s) and OR2x2 eco_flush_next_%d (%s) ahead of %s/%s" \
    $lane $lane [$beat_held getName] [$desc_held getName] [$reset_net getName] \
    $lane [$old_next getName] [$flush_and getName] $next_pin]
}
global_connect
step edits

# New cells to legal sites beside their logic, every other cell locked
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
foreach name $added {
  [$block findInst $name] setPlacementStatus PLACED
  lassign [[$block findInst $name] getLocation] x y
  puts [format "ECO placed %s at (%.3f, %.3f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

step legalize
set placement_report $reports/eco_function_placement.txt
check_placement -verbose -report_file_name $placement_report

if {$edit_only} {
  write_verilog -remove_cells TAPCELL_ASAP7_75t_L $level_dir/eco_function_edit.v
  write_db $level_dir/eco_function_edit.odb
  exit
}

# Nets whose pins the router could not reach on release 1.0's wires
set channel [open $flow_dir/$level/eco_function_strip.txt]
foreach name [split [string trim [read $channel]] \n] {
  if {[string match #* $name] || $name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    error "ECO: $name of eco_function_strip.txt is not in the database"
  }
  dict set touched $name 1
}
close $channel

# Only the touched nets lose their wires and are routed again; every other
# net keeps its guide and its wires
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_function_congestion.rpt

# The router keeps the wires of every untouched net and computes no access
# points for their pins. When a later pass rips one of them up near a marker
# it can stop on such a pin (DRT-1231), and a second route in the same
# session then starts from a damaged state (18,929 markers after its first
# pass). The nets listed in eco_function_strip.txt, found so, are stripped
# and routed with the edited ones. A new such stop fails the stage and names
# the net to add.
proc route_or_name_the_pin {} {
  global level_dir
  if {![catch {eco_detailed_route eco_function} result]} {
    return $result
  }
  if {$result eq "DRT-1231"} {
    set channel [open $level_dir/logs/5_5_eco.log]
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set pin [lindex $pins end]
    set split [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$pin ne "" && $inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      error "ECO: the router stopped at $pin without an access point; add [$net getName] to flow/ple_top/eco_function_strip.txt"
    }
  }
  error "ECO: detailed route failed: $result"
}

set untouched [dict remove [eco_wire_prints] {*}[dict keys $touched]]
set route_start [clock seconds]
set markers [route_or_name_the_pin]
set route_time [expr {[clock seconds] - $route_start}]
set rewritten {}
set after [eco_wire_prints]
dict for {name print} $untouched {
  if {![dict exists $after $name] || [dict get $after $name] ne $print} {
    lappend rewritten $name
  }
}

global_connect
check_supplies $block $reports/eco_function_supplies.txt
# Written before extraction, which drops the router's patches
write_db $level_dir/5_5_eco.odb

set channel [open $reports/eco_function_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $reports/eco_function_rewritten.txt w]
puts $channel [join [lsort $rewritten] \n]
close $channel

# Timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco_function_after.spef
foreach corner $corners {
  read_spef -corner $corner $level_dir/eco_function_after.spef
}
report_corner_timing eco_function_after $corners

# The router's own report lists what it left. The database's marker
# category can hold one more with an empty report (run T9's buffer round).
set channel [open $reports/eco_function_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set summary [format "%d cells added (%s), %d cells removed (%s), %d nets routed again, %d other nets rewritten by the router, %d violations in the router's report, %d markers in the database, detailed route %d s" \
  [llength $added] [join $added " "] [llength $removed] [join $removed " "] [dict size $touched] \
  [llength $rewritten] $violations $markers $route_time]
puts "ECO: $summary"
set channel [open $reports/eco_function_summary.txt w]
puts $channel $summary
close $channel
if {$violations} {
  error "ECO: the router left $violations violations"
}
