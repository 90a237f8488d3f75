# Floorplan: outline from the scan netlist's area, rows, tracks, then the
# level's own macros and pins, then taps
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/settings.tcl

read_checkpoint 2_scan SS
set block [ord::get_db_block]

# Cell area of the scan netlist, macros apart
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Site grid and row pairs
set site_width 0.054
set row_height 0.270
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

source $flow_dir/$level/outline.tcl

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source $flow_dir/$level/floorplan.tcl

# Macros inside the core, on the manufacturing grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set core_box [$block getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$macro getName] is off the manufacturing grid"
  }
  if {![$macro isPlaced]} {
    error "macro [$macro getName] is not placed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Taps and end caps, with the rows cut around each macro by its halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set channel [open $reports/floorplan.txt w]
puts $channel [format "scan netlist cell area %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $channel [format "utilization at the scan netlist %.1f%%, planned after routing %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area * $area_growth + $macro_area) / $core_area}]]
close $channel
puts [exec cat $reports/floorplan.txt]

write_db $level_dir/3_floorplan.odb
