# Timing of the final database at SS and FF on its extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/reports.tcl
source $flow_dir/$level/settings.tcl

set corners {SS FF}
read_checkpoint_corners 6_final $corners
foreach corner $corners {
  read_spef -corner $corner $level_dir/6_final.spef
}
read_built_constraints

check_constraints final
report_clock_tree final $corners
report_corner_timing final $corners
report_vt_share final
tee -file $reports/final_cells.txt -quiet {report_cell_usage}
