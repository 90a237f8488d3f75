# Power grid: supplies for every instance, then the level's grid
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/settings.tcl

read_checkpoint 3_floorplan SS
set block [ord::get_db_block]

# Every VDD and VSS pin, the SRAMs' and the lanes' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$level/pdn.tcl
pdngen

check_supplies $block $reports/supplies.txt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/4_pdn.odb
