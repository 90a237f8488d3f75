# Constraint checks and timing reports of the placement stage

# Unconstrained endpoints and untimed paths stop the flow
proc check_constraints {tag} {
  global reports
  set file $reports/${tag}_check_setup.txt
  tee -file $file -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  set text [exempt_block_constants $text $reports/${tag}_block_constants.txt]
  if {$text ne ""} {
    puts $text
    error "check_setup found problems, see $file"
  }
  tee -file $reports/${tag}_unconstrained.txt -quiet {report_checks -unconstrained -format end -group_path_count 1000}
  set channel [open $reports/${tag}_unconstrained.txt]
  set text [read $channel]
  close $channel
  if {[regexp {\(unconstrained\)|unconstrained} $text]} {
    error "unconstrained paths, see $reports/${tag}_unconstrained.txt"
  }
}

# Two kinds of endpoint at a hardened block are listed apart: one fed only
# by a block output that the block's timing model leaves without an arc (a
# scan output tied low until the chains are stitched), and a block's reset
# input, whose model checks only the release (rising) edge because assertion
# is asynchronous. Every other line of check_setup's report stays.
proc exempt_block_constants {text file} {
  set kept {}
  set exempt {}
  set lines [split $text "\n"]
  set in_unconstrained 0
  foreach line $lines {
    if {[regexp {There are \d+ unconstrained endpoints} $line]} {
      set in_unconstrained 1
      continue
    }
    if {$in_unconstrained && [regexp {^\s+(\S+)$} $line -> name]} {
      set driver [block_driver $name]
      if {$driver ne ""} {
        lappend exempt "$name: fed by $driver, which has no timing arc"
      } elseif {[block_release_pin $name]} {
        lappend exempt "$name: reset input, checked on its rising edge only"
      } else {
        lappend kept $line
      }
      continue
    }
    set in_unconstrained 0
    lappend kept $line
  }
  set channel [open $file w]
  puts $channel "endpoints at hardened blocks listed apart: [llength $exempt]"
  foreach line $exempt {
    puts $channel "  $line"
  }
  close $channel
  return [string trim [join $kept "\n"]]
}

# A hardened block's input whose setup and hold checks all test the rising edge
proc block_release_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    return 0
  }
  set edges {}
  foreach edge [get_timing_edges -to [get_pins $name]] {
    if {[$edge role] ni {setup hold}} continue
    foreach arc [$edge timing_arcs] {
      lappend edges [$arc to_edge_name]
    }
  }
  return [expr {[llength $edges] && [lsort -unique $edges] eq "rise"}]
}

# The block output pin behind a port or pin, through buffers, if it has no
# timing arc
proc block_driver {name} {
  set block [ord::get_db_block]
  set net ""
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm $pin_name] getNet]
    }
  }
  for {set depth 0} {$depth < 4 && $net ne "" && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
      if {[llength $pin] && [catch {get_timing_edges -to $pin} edges] == 0 && ![llength $edges]} {
        return "[$inst getName]/[[$driver getMTerm] getName]"
      }
      return ""
    }
    if {![string match BUF* [$master getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc report_timing_summary {tag} {
  global reports
  set file $reports/${tag}_timing.txt
  set channel [open $file w]
  puts $channel "group worst_slack_ps TNS_ps endpoints_failing"
  set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
  foreach group [concat $clocks {{path delay}}] {
    set worst [find_timing_paths -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} continue
    set worst_slack [get_property [lindex $worst 0] slack]
    set paths [find_timing_paths -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $channel [format "%-12s %8.1f %10.1f %d" [string map {" " _} $group] $worst_slack $tns [llength $paths]]
  }
  close $channel
  foreach clock $clocks {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${tag}_paths_$clock.txt
  }
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${tag}_hold_paths.txt
  report_tns -digits 1 > $reports/${tag}_tns.txt
  report_wns -digits 1 >> $reports/${tag}_tns.txt
  report_worst_slack -max -digits 1 >> $reports/${tag}_tns.txt
  report_worst_slack -min -digits 1 >> $reports/${tag}_tns.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.txt
  tee -file $reports/${tag}_area.txt -quiet {report_design_area}
  puts [exec cat $file]
}

# Share of SLVT among the standard cells, taps and fill apart
proc report_vt_share {tag} {
  global reports
  set counts {L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL]}]
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  set channel [open $reports/${tag}_vt.txt w]
  puts $channel [format "cells %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts SL] $share]
  close $channel
  puts [exec cat $reports/${tag}_vt.txt]
}
