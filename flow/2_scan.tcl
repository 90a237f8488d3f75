# Netlist to database, then every DFFHQN becomes its SDFH twin. OpenROAD's
# scan_replace crashes on ASAP7, so the swap is done here by odb.
source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing_libs SS
read_verilog $level_dir/1_synth.v
link_design $level
write_db $level_dir/1_synth.odb

set block [ord::get_db_block]
set db [ord::get_db]

# The enable is scan_en; the scan input is tied to it until the chains are
# stitched, so it is a constant in either mode and costs no tie cells.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en in $level"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}

# Only the reset synchronizers may stay without a scan twin
set channel [open $reports/scan.txt w]
puts $channel "scan flops: $swapped"
puts $channel "flops kept: [llength $kept]"
foreach line [lsort $kept] {
  puts $channel "  $line"
}
close $channel
foreach line $kept {
  lassign $line name master
  if {![string match DFFASRHQNx1_* $master]} {
    error "flop $name ($master) has no scan twin"
  }
}
puts "scan flops: $swapped, reset synchronizer flops: [llength $kept]"

write_db $level_dir/2_scan.odb
write_verilog $level_dir/2_scan.v
