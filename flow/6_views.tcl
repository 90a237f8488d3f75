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

# No output load either: write_timing_model counts it twice in every
# clock-to-output arc (12 ps at SS with the constraints' 8 fF), and the top
# gives each pin its own load
set_load 0 [all_outputs]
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

# Timing model on a grid of input slews
# write_timing_model gives scalar setup and hold arcs at the session's port
# slews and leaves the derates out of every arc. The top derates the model's
# delay arcs but not its checks, and it drives the lane's pins with slews
# from 10 to over 600 ps, so the model is written once for each pair of
# data and clock slews, and once more with ideal clocks for each data slew.
# The checks become tables over both slews with the derates put back and
# the clock-to-output arcs tables over the clock slew. The clock tree paths
# stay scalars at the smallest clock slew, as the top's clock balance reads
# them.
set data_slews {5 40 100 200 400 800}
set clock_slews {5 40 80}

# The lane's constraints derate cells and nets by 5% either way
set early_derate 0.95
set late_derate 1.05

set name ple_lane_$corner
set scratch $views/${name}_grid
file mkdir $scratch
set clock_ports [get_ports {clk_core ch_clk}]
set data_ports [all_inputs -no_clocks]
foreach data_slew $data_slews {
  set_input_transition $data_slew $data_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    write_timing_model -library_name $name -cell_name ple_lane $scratch/propagated_${data_slew}_$clock_slew.lib
  }
}

# Earliest clock-to-output delays. The model's delay arcs follow the latest
# paths, and OpenSTA keeps one arc of a kind between two pins, reads no
# min_delay_arc and drops an unconditional arc beside a conditional one
# that holds. So the FF view, which the top reads for hold, is shifted to
# the earliest paths by their difference at the port, and the other views
# keep the latest.
set earliest_outputs [expr {$corner eq "FF"}]
set output_shift {}
if {$earliest_outputs} {
  set_input_transition [lindex $data_slews 0] $data_ports
  set_input_transition [lindex $clock_slews 0] $clock_ports
  unset_timing_derate
  foreach edge {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -from [all_registers -clock_pins] -${edge}_to [all_outputs] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach path_end $ends {
        set clock_pin [get_full_name [lindex [get_property [get_property $path_end startpoint_clock] sources] 0]]
        set key [list [get_full_name [get_property $path_end endpoint]] $clock_pin $edge]
        dict set output_arrival $key $delay [get_property [lindex [get_property $path_end points] end] arrival]
      }
    }
  }
  dict for {key arrivals} $output_arrival {
    if {[dict size $arrivals] != 2} {
      error "timing model: no earliest and latest path to [lindex $key 0] both"
    }
    dict set output_shift $key [expr {[dict get $arrivals min] - [dict get $arrivals max]}]
  }
}

# Ideal clocks, for the data delay in each check
unset_propagated_clock [all_clocks]
foreach data_slew $data_slews {
  set_input_transition $data_slew $data_ports
  write_timing_model -library_name $name -cell_name ple_lane $scratch/ideal_$data_slew.lib
}

# Values and index of every table, by pin, related pin, timing type and table
proc read_model_tables {file} {
  set tables {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin] || [regexp {^\s*timing\(\) \{$} $line]} {
      set related ""
      set type ""
      set index {}
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{$} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^)]*)"\);$} $line -> index]} {
    } elseif {[regexp {^\s*values\("([^)]*)"\);$} $line -> values]} {
      set key [list $pin $related $type $table]
      if {[dict exists $tables $key]} {
        close $channel
        error "timing model $file: two tables for $key"
      }
      dict set tables $key [list [lmap value [split $index ,] {string trim $value}] \
        [lmap value [split $values ,] {string trim $value}]]
    }
  }
  close $channel
  return $tables
}

proc table_values {tables key} {
  if {![dict exists $tables $key]} {
    error "timing model: no table for $key in every model of the grid"
  }
  return [lindex [dict get $tables $key] 1]
}

foreach data_slew $data_slews {
  set ideal($data_slew) [read_model_tables $scratch/ideal_$data_slew.lib]
  foreach clock_slew $clock_slews {
    set propagated($data_slew,$clock_slew) [read_model_tables $scratch/propagated_${data_slew}_$clock_slew.lib]
  }
}

# A check with the derates put back. With D the data delay from the pin, C
# the clock latency to the register and S its setup time, the model's setup
# margin is D - C + S and the ideal clocks' D + S, and a hold margin C - D +
# H and H - D. S and H are taken for part of D here, which moves a check by
# 1 to 2 ps.
proc derated_check {type propagated ideal} {
  if {[string match setup* $type]} {
    set data $ideal
    set clock [expr {$ideal - $propagated}]
    return [expr {$propagated + ($::late_derate - 1) * $data + (1 - $::early_derate) * $clock}]
  }
  set data [expr {-$ideal}]
  set clock [expr {$propagated - $ideal}]
  return [expr {$propagated + ($::late_derate - 1) * $clock + (1 - $::early_derate) * $data}]
}

proc table_row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

# The reference model with its tables replaced
set data_reference [lindex $data_slews 0]
set clock_reference [lindex $clock_slews 0]
set channel [open $scratch/propagated_${data_reference}_$clock_reference.lib]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set model {}
set pin ""
set related ""
set type ""
set skip 0
foreach line $lines {
  if {$skip} {
    set skip [expr {![regexp {^\s*\}$} $line]}]
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin] || [regexp {^\s*timing\(\) \{$} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
  }
  if {[regexp {^(\s*)lu_table_template\(template_1\) \{$} $line -> indent]} {
    set loads [lindex [dict get $propagated($data_reference,$clock_reference) \
      [lindex [dict keys $propagated($data_reference,$clock_reference) {* * rising_edge cell_rise}] 0]] 0]
    lappend model \
      "${indent}lu_table_template(check_template) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  variable_2 : related_pin_transition;" \
      "${indent}  index_1(\"[join $data_slews {, }]\");" \
      "${indent}  index_2(\"[join $clock_slews {, }]\");" \
      "${indent}\}" \
      "${indent}lu_table_template(output_template) \{" \
      "${indent}  variable_1 : input_net_transition;" \
      "${indent}  variable_2 : total_output_net_capacitance;" \
      "${indent}  index_1(\"[join $clock_slews {, }]\");" \
      "${indent}  index_2(\"[join $loads {, }]\");" \
      "${indent}\}"
  }
  if {![regexp {^(\s*)(\w+)\((\w+)\) \{$} $line -> indent table template] || $table eq "lu_table_template"
      || $type in {min_clock_tree_path max_clock_tree_path}} {
    lappend model $line
    continue
  }
  set key [list $pin $related $type $table]
  switch -glob $type {
    setup_* - hold_* {
      set rows {}
      foreach data_slew $data_slews {
        set row {}
        foreach clock_slew $clock_slews {
          lappend row [derated_check $type [table_values $propagated($data_slew,$clock_slew) $key] \
            [table_values $ideal($data_slew) $key]]
        }
        lappend rows [table_row $row]
      }
      lappend model "$indent$table\(check_template) \{" \
        "$indent  values([join $rows ", \\\n$indent         "]);" "$indent\}"
    }
    rising_edge - falling_edge {
      set shift 0
      if {$earliest_outputs && $table in {cell_rise cell_fall}} {
        set shift_key [list $pin $related [string range $table 5 end]]
        if {![dict exists $output_shift $shift_key]} {
          error "timing model: no earliest path for $key"
        }
        set shift [dict get $output_shift $shift_key]
      }
      set rows {}
      foreach clock_slew $clock_slews {
        set values [table_values $propagated($data_reference,$clock_slew) $key]
        lappend rows [table_row [lmap value $values {expr {$value + $shift}}]]
      }
      lappend model "$indent$table\(output_template) \{" \
        "$indent  values([join $rows ", \\\n$indent         "]);" "$indent\}"
    }
    default {
      error "timing model: no table over the slews for $type arcs ($key)"
    }
  }
  set skip 1
}
set channel [open $views/$name.lib w]
puts $channel [join $model \n]
close $channel
file delete -force $scratch

# The top's flow still reads the lower-case names
set alias $views/ple_lane_[string tolower $corner].lib
file delete $alias
file link -symbolic $alias $name.lib
