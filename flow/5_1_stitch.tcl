# Scan stitching on the placed database: the scan flops of each clock domain
# are ordered by location and cut into that domain's chains, each chain
# joined from its scan input port to its scan output port. The level's
# chains are given in flow/LEVEL/scan.tcl as scan_chains, a dict from clock
# port to chain indices, and scan_tile and scan_band, the sizes of the
# tiles and bands of the shift order.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/scan.tcl

read_checkpoint 5_place SS
set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# Clock gate (or clock port) that clocks a pin's net, through buffers
proc clock_gate {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Flops in the fan-in of a net, through at most a few gates (a stage's
# synchronous reset puts a gate between two stages)
proc fanin_flops {net {depth 3}} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend found {*}[fanin_flops [$pin getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Scan flops by domain
set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set port [clock_port $net]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domain_flops $port $inst
}

# Synchronizer stages: a stage fed by another stage of the same
# synchronizer follows it in the chain, so that no chain ends on a first
# stage and a first stage drives its own second stage alone
set next_stage {}
set later_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*sync)\.[a-z_]+\\?\[} [$inst getName] -> group]} continue
  set previous {}
  foreach flop [lsort -unique [fanin_flops [[$inst findITerm D] getNet]]] {
    if {[regexp {^(.*sync)\.[a-z_]+\\?\[} [$flop getName] -> other] && $other eq $group} {
      lappend previous $flop
    }
  }
  if {[llength $previous] > 1} {
    error "synchronizer stage [$inst getName] is fed by [llength $previous] stages"
  }
  if {[llength $previous]} {
    dict set next_stage [lindex $previous 0] $inst
    dict set later_stages $inst 1
  }
}

puts "synchronizer stages that follow another: [dict size $later_stages]"

# Shift order: units (a flop, or a synchronizer's stages in order) in
# tiles of scan_tile um, taken in rows from south to north, west to east in
# even rows and back in odd ones. Inside a tile the units of one clock gate
# follow each other, so that neighbours in a chain hang on nearly the same
# leaf of the tree, and each gate's units run in the same serpentine over
# bands of scan_band um. The order is then cut into chains of balanced
# length.
proc serpentine {x y step} {
  set row [expr {int($y) / $step}]
  return [list $row [expr {$row % 2 ? -(int($x) / $step) : int($x) / $step}]]
}
set tile [ord::microns_to_dbu $scan_tile]
set band [ord::microns_to_dbu $scan_band]
set chain_report {}
set chain_count 0
dict for {port indices} $scan_chains {
  if {![dict exists $domain_flops $port]} {
    error "no scan flops on clock $port"
  }
  set keyed {}
  foreach inst [dict get $domain_flops $port] {
    if {[dict exists $later_stages $inst]} continue
    set unit [list $inst]
    while {[dict exists $next_stage [lindex $unit end]]} {
      lappend unit [dict get $next_stage [lindex $unit end]]
    }
    set gate [clock_gate [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    lassign [serpentine $x $y $tile] tile_row tile_column
    lassign [serpentine $x $y $band] band_row band_column
    set along [expr {$band_row % 2 ? -$x : $x}]
    lappend keyed [list $tile_row $tile_column $gate $band_row $along [$inst getName] $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 \
      [lsort -integer -index 3 [lsort -integer -index 4 [lsort -index 5 $keyed]]]]]] {
    lappend order [lindex $item 6]
  }
  set total 0
  foreach unit $order {
    incr total [llength $unit]
  }
  if {$total != [llength [dict get $domain_flops $port]]} {
    error "synchronizer stages of $port form a loop"
  }

  set chains [llength $indices]
  set position 0
  set done 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set target [expr {round(double($total) * ($chain + 1) / $chains)}]
    set flops {}
    while {$position < [llength $order] && ($done < $target || ![llength $flops])} {
      set unit [lindex $order $position]
      lappend flops {*}$unit
      incr done [llength $unit]
      incr position
    }
    dict set chain_report [lindex $indices $chain] [list $port $flops]
  }
  incr chain_count $chains
}

# Stitch: scan input port, each flop's SI from the previous QN, the last QN
# to the scan output port's driver, which held a tie cell until now
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set channel [open $reports/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chain_report]] {
  lassign [dict get $chain_report $index] port flops
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"

  set in_net [port_net $scan_in]
  if {[llength [$in_net getITerms]]} {
    error "$scan_in already drives [llength [$in_net getITerms]] pins"
  }
  set previous $in_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # The output port keeps its buffer; the tie cell behind it goes
  set out_net [port_net $scan_out]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$scan_out has no buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # Names without brackets, which a SPEF reader takes for a bus
  buffer_input_port $scan_in BUFx4_ASAP7_75t_L
  [$block findInst "${scan_in}_port_buffer"] rename "scan_in_${index}_port_buffer"
  [$block findNet "${scan_in}_buffered"] rename "scan_in_${index}_buffered"

  puts $channel "CHAIN $index $port $scan_in $scan_out [llength $flops]"
  foreach inst $flops {
    puts $channel "FLOP [string map {\\ {}} [$inst getName]]"
  }
}
close $channel

# Legal places for the new port buffers, then slew and load on the chain
# nets, with the scan enable free so that it is repaired as a net
read_level_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_flow_dont_use
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose -report_file_name $reports/stitch_check.txt

global_connect
check_supplies $block $reports/stitch_supplies.txt

set lengths {}
dict for {index chain} $chain_report {
  lappend lengths [llength [lindex $chain 1]]
}
puts "scan chains: $chain_count, lengths [join $lengths { }]"

write_db $level_dir/5_1_stitch.odb
write_verilog $level_dir/5_1_stitch.v
