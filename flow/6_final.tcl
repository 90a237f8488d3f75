# Final database: filler in every free site (the taps stay), supplies, the
# database, DEF and netlist, then extraction and timing at SS and FF
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/reports.tcl
source $flow_dir/$level/settings.tcl

read_checkpoint 5_5_eco SS
set block [ord::get_db_block]

# Fill without decap cells, whose metal can break spacing to the routed
# wires; each threshold flavour's rows take its own filler
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supplies $block $reports/final_supplies.txt
check_placement -verbose -report_file_name $reports/final_check.txt

# A net named after an instance is read back from the SPEF as a pin of that
# instance, which left the clock trunk's nets unannotated (run T2), so such
# nets take a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Written before extraction, which drops the router's patches
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $level_dir/6_final.v

# The kit has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
