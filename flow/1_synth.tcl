# Synthesis of one level (yosys -c): ple_lane alone, or ple_top with the lane
# and the SRAM as black boxes.
yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set reports $out/reports
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $reports

# LVT at SS maps the logic and all flops; SLVT is left to timing repair
set map_libs {}
foreach group {SIMPLE AO OA INVBUF} {
  lappend map_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_*.lib]
}
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sram_lib $platform/lib/NLDM/fakeregfile_128x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, the rest follows the kit's list
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros instantiated in RTL
foreach lib [concat $map_libs $seq_lib $sram_lib] {
  read_liberty -lib -ignore_miss_func $lib
}

# RTL
# every array is registers: the only memories are the SRAM macros
set slang_args [list --top $level --keep-hierarchy --ignore-assertions --no-implicit-memories]
# A black box is read as its port list alone, cut from its file, so that
# its submodules need not be read
set rtl_files $::env(RTL_FILES)
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
  set index [lsearch -glob $rtl_files */$module.sv]
  set channel [open [lindex $rtl_files $index]]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  set start [string first "module $module" $text]
  set end [string first ");" $text $start]
  if {$start < 0 || $end < 0} {
    error "no port list of $module"
  }
  set header [string range $text $start [expr {$end + 1}]]
  set stub $out/${module}_ports.sv
  set channel [open $stub w]
  puts $channel "$header\n\nendmodule"
  close $channel
  set rtl_files [lreplace $rtl_files $index $index $stub]
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $level

# Each regional gate's enable flop has the same input as the lane's running
# flop, and synthesis merged the two (runs T1 to T3), so the gate's enable
# came from a flop with loads all over the top. Both flops are kept, so that
# they stay apart as their module asks.
if {$level eq "ple_top"} {
  select -assert-count 16 {ple_lane_gate*/c:$driver$enable} {ple_lane_gate*/c:$driver$running}
  setattr -set keep 1 {ple_lane_gate*/c:$driver$enable} {ple_lane_gate*/c:$driver$running}
}

# coarse synthesis, keeping the level's units for the cell count
synth -top $level -run :fine
# black boxes count as one gate in the size estimate
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost 500
foreach module $::env(BLACK_BOXES) {
  setattr -mod -set keep_hierarchy 1 $module
}
synth -top $level -run coarse:fine -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -run fine: -noabc

chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops: plain DFFHQN for everything but the reset synchronizers
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# logic
set abc_liberty {}
foreach lib $map_libs {
  lappend abc_liberty -liberty $lib
}
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc {*}$abc_liberty {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports by unit, then flat
set stat_libs {}
foreach lib [concat $map_libs $seq_lib $sram_lib] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat_units.txt stat -top $level {*}$stat_libs
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $reports/synth_stat.json stat -json {*}$stat_libs

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
