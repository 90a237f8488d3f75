# ple_top clock report on the final database and its parasitics: insertion
# per sink group at SS and FF, the lanes' clock pins, and the setup and hold
# slack of every regional gate's enable
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/$level/settings.tcl

set corners {SS FF}
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]
read_checkpoint_corners $stage $corners
if {$stage eq "6_final"} {
  foreach corner $corners {
    read_spef -corner $corner $level_dir/6_final.spef
  }
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
read_built_constraints
source $flow_dir/$level/clock_groups.tcl
write_clock_report $reports/clock_report.txt
