# Libraries, constraints and reports shared by the OpenROAD stages

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $reports

set_thread_count $::env(NUM_THREADS)

# Threshold flavours: LVT maps the design, SLVT is open to timing repair only
set vt_flavours {L SL}

proc read_physical {} {
  global platform level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {$level eq "ple_top"} {
    read_lef $::env(LANE_VIEWS)/ple_lane.lef
  }
}

# One corner a session: SS for setup, FF for hold
proc read_timing_libs {corner} {
  global platform lib_dir level
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
      read_liberty $file
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  if {$level eq "ple_top"} {
    read_liberty $::env(LANE_VIEWS)/ple_lane_[string tolower $corner].lib
  }
}

proc read_checkpoint {stage corner} {
  global level_dir
  read_db $level_dir/$stage.odb
  read_timing_libs $corner
}

# Cells that the flow never places: the kit's list and the flops without a
# scan twin. SLVT is opened only to timing repair.
proc set_flow_dont_use {{allow_slvt 0}} {
  if {$allow_slvt} {
    unset_dont_use *_ASAP7_75t_SL
  } else {
    set_dont_use *_ASAP7_75t_SL
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
}

# A name in the constraints that matches nothing stops the flow
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::strict_QUERY {*}$args]
      set patterns [lindex $args end]
      if {"-of_objects" ni $args && ![string match -* $patterns] && [llength $args]} {
        foreach pattern $patterns {
          if {![llength [::strict_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      if {![llength $result] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $result
    }]
  }
  set status [catch {uplevel #0 [list source $file]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$status} {
    error "constraints $file: $message"
  }
}

proc read_level_constraints {} {
  global level flow_dir
  read_constraints [file normalize $flow_dir/../sdc/${level}_func.sdc]
}

proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# Every supply pin on a supply net of its kind
proc check_supplies {block file} {
  set missing {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set channel [open $file w]
  puts $channel "unconnected supply pins: [llength $missing]"
  foreach name $missing {
    puts $channel "  $name"
  }
  close $channel
  if {[llength $missing]} {
    error "[llength $missing] supply pins are not connected, see $file"
  }
}

# A buffer right behind an input port, done by odb: buffer_ports skips ports
# under case analysis, and insert_buffer crashed here
proc buffer_input_port {port_name cell_name} {
  set block [ord::get_db_block]
  set net [$block findNet $port_name]
  set bterm [$block findBTerm $port_name]
  set buffered [odb::dbNet_create $block ${port_name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] ${port_name}_port_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
