# Timing with two corners in one session, and the reports of the stages
# after placement

# SS for setup, FF for hold, each with its own Liberty
proc read_timing_corners {corners} {
  global platform lib_dir level
  define_corners {*}$corners
  source $platform/liberty_suppressions.tcl
  foreach corner $corners {
    foreach vt {LVT SLVT} {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
        read_liberty -corner $corner $file
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    if {$level eq "ple_top"} {
      read_liberty -corner $corner $::env(LANE_VIEWS)/ple_lane_${corner}.lib
    }
  }
}

proc read_checkpoint_corners {stage corners} {
  global level_dir
  read_db $level_dir/$stage.odb
  read_timing_corners $corners
}

# Constraints once the tree is built: propagated clocks, and port budgets
# that count from the tree's mean arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_level_constraints
}

# Clock latency at the registers and skew, per clock and corner
proc report_clock_tree {tag corners} {
  global reports
  set file $reports/${tag}_clock_tree.txt
  set channel [open $file w]
  close $channel
  foreach corner $corners {
    foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
      report_clock_latency -clocks $clock -scenes $corner -digits 1 >> $file
    }
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }
  puts [exec cat $file]
}

# Worst slack and total negative slack for setup and hold at each corner
proc report_corner_timing {tag corners} {
  global reports
  set file $reports/${tag}_corners.txt
  set channel [open $file w]
  puts $channel "corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
  foreach corner $corners {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    set setup_tns [sta::total_negative_slack -scene $corner -max]
    set hold_tns [sta::total_negative_slack -scene $corner -min]
    puts $channel [format "%-6s %8.1f %10.1f %8.1f %10.1f" $corner $setup $setup_tns $hold $hold_tns]
  }
  close $channel
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${tag}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $reports/${tag}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.txt
  tee -file $reports/${tag}_area.txt -quiet {report_design_area}
  puts [exec cat $file]
}
