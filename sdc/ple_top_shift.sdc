# ple_top, scan shift mode (ps, fF): every clock at 100 MHz

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name ch_clk$lane -period 10000 [get_ports "ch_clk\[$lane\]"]
}
set_clock_uncertainty -setup 65 [get_clocks ch_clk*]
set_clock_uncertainty -hold 8 [get_clocks ch_clk*]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set config [at_mean_arrival cfg_clk]

# Sector ingress
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tdest*}]
set_input_delay {*}$core -max 355 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 355 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Descriptors
set_input_delay {*}$core -max 490 [get_ports {desc_data* desc_valid}]
set_input_delay {*}$core -min 0 [get_ports {desc_data* desc_valid}]
set_output_delay {*}$core -max 490 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Status
set_output_delay {*}$core -max 445 [get_ports stat_*]
set_output_delay {*}$core -min 0 [get_ports stat_*]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$config -max 5000 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata*}]

# Channel i on ch_clk[i], bits [i*W +: W] of each vector
foreach {port width} {chan_valid 1 chan_data 64 chan_keep 8 chan_die 2 chan_cw 4 chan_word 10 chan_rate 2 chan_first 1 chan_last 1} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set bits {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend bits "$port\[$bit\]"
    }
    set channel [at_mean_arrival ch_clk$lane]
    set_output_delay {*}$channel -max 1000 [get_ports $bits]
    set_output_delay {*}$channel -min 0 [get_ports $bits]
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  set channel [at_mean_arrival ch_clk$lane]
  set_input_delay {*}$channel -max 1000 [get_ports "chan_ready\[$lane\]"]
  set_input_delay {*}$channel -min 0 [get_ports "chan_ready\[$lane\]"]
}

# Scan: lane i's chains 9i to 9i+7 on clk_core and 9i+8 on ch_clk[i], the
# top's chains 72 to 79 on clk_core and 80 on cfg_clk. Their budgets are the
# lane's own for the chains that run straight into a lane.
for {set chain 0} {$chain < 81} {incr chain} {
  set lane [expr {$chain / 9}]
  if {$chain == 80} {
    set clock $config
  } elseif {$chain < 72 && $chain % 9 == 8} {
    set clock [at_mean_arrival ch_clk$lane]
  } else {
    set clock $core
  }
  set_input_delay {*}$clock -max 250 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 250 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Crossings keep their functional bounds, which lie within the shift period
# Register port request and its held address, data and write flag, cfg to core: one cfg_clk period, datapath only.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# The crossing above is bounded by the max delay alone; the synchronizer and the held bus take care of hold.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Register port acknowledge and its held read data, core to cfg: one core period, datapath only.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# The crossing above is bounded by the max delay alone; the synchronizer and the held bus take care of hold.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# Asynchronous resets
# The core and channel resets assert synchronizers on clk_core here and in the lanes at once; bound them by the core period.
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_core_n rst_ch_n*}]
# The register port reset asserts the cfg_clk synchronizer only; bound it by the cfg_clk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_cfg_n]
# Assertion is asynchronous and release is synchronized, so the reset inputs have no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ch_n* rst_cfg_n}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it carries 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
# The SRAM has a typical view only, so it carries 10% instead of 5%.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
