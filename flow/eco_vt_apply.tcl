# Applies the ECO stage's threshold swaps (5_5_eco_swaps.txt: instance and
# new master a line) to the routed database and writes 5_5_eco.odb
source [file join [file dirname [info script]] common.tcl]
read_db $level_dir/5_4_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $level_dir/5_5_eco_swaps.txt]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set cell [$db findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "ECO swap: no instance $name or master $master"
  }
  if {![$inst swapMaster $cell]} {
    error "ECO swap: $name could not take $master"
  }
  incr count
}
close $channel
puts "ECO: $count threshold swaps applied to the routed database"
write_db $level_dir/5_5_eco.odb
