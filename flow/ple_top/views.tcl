# Views of the final top for chip integration: abstract LEF and a Liberty
# timing model, one corner a session, written into VIEWS
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/views.tcl
source $flow_dir/$level/settings.tcl

set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views
read_checkpoint 6_final $corner
read_spef $level_dir/6_final.spef
set ::clock_tree_built 1

read_model_constraints {rst_core_n rst_ch_n* rst_cfg_n}
if {$corner eq "SS"} {
  write_abstract_view $views/ple_top.lef
}
write_timing_model -library_name ple_top_$corner -cell_name ple_top $views/ple_top_$corner.lib
