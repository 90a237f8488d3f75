# ple_lane, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 888 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name ch_clk -period 2222 [get_ports ch_clk]
set_clock_uncertainty -setup 65 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [get_clocks ch_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift is off in functional mode, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. The drivers are left out when the timing views are
# written, because write_timing_model would add their delay to every arc.
if {![info exists ::lane_views] || !$::lane_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers. The
# top clocks its own registers, the SRAM write clocks and the lane pins
# together, so a budget is the top's part of the path plus skew.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set channel [at_mean_arrival ch_clk]

# Sector beats, descriptors and rate control from the top's flops above the
# SRAM band: about 70 ps clock to output, 90 ps for 50 um through the band
# with one repeater, and 50 ps of skew between the top's and the lane's
# registers, so 250 ps (28% of the period).
set core_inputs [get_ports {sec_valid sec_data* sec_last desc_valid desc_data* rate_table* rate_req rate_req_class* rate_commit}]
set_input_delay {*}$core -max 250 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Ready and status to the top's flops over the same distance: 90 ps of wire,
# 50 ps setup of a scan flop at SS, 50 ps of skew, 60 ps of margin for
# the top's logic, so 250 ps.
set core_outputs [get_ports {sec_ready desc_ready lane_rate_done lane_idle lane_in_reset lane_desc_err lane_frame_err}]
set_output_delay {*}$core -max 250 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SRAM writes to the band just above the lane: 55 ps setup (50 ps derated by
# 10%), about 100 ps of hold buffers at SS, 20 ps of wire and 45 ps of skew
# between the lane's registers and the branch to the SRAM write clock, so
# 220 ps. Hold at the SRAM pins is repaired at the top.
set sram_writes [get_ports {sram_wdata* sram_wen* sram_waddr* sram_wmask*}]
set_output_delay {*}$core -max 220 $sram_writes
set_output_delay {*}$core -min 0 $sram_writes

# SRAM reads on ch_clk, same budget as the writes
set sram_reads [get_ports {sram_ren* sram_raddr*}]
set_output_delay {*}$channel -max 220 $sram_reads
set_output_delay {*}$channel -min 0 $sram_reads

# Read data: 240 ps clock to output (218 ps derated by 10%), 20 ps of wire and
# 40 ps of skew to the delay-matched read clock, so 300 ps. The earliest is
# 196 ps less the skew, so 150 ps.
set_input_delay {*}$channel -max 300 [get_ports sram_rdata*]
set_input_delay {*}$channel -min 150 [get_ports sram_rdata*]

# Channel output to the top's south ports right below the lane. The top's
# budget is 1000 ps from the ch_clk edge, and up to 450 ps of insertion delay
# lies between that edge and the lane's registers, so 1450 ps here.
set channel_outputs [get_ports {chan_valid chan_data* chan_keep* chan_die* chan_cw* chan_word* chan_rate* chan_first chan_last}]
set_output_delay {*}$channel -max 1450 $channel_outputs
set_output_delay {*}$channel -min 0 $channel_outputs

# Channel ready: 1000 ps at the top's port and 50 ps for its buffer and wire,
# taken as if the lane's registers were clocked at the edge itself.
set_input_delay {*}$channel -max 1050 [get_ports chan_ready]
set_input_delay {*}$channel -min 0 [get_ports chan_ready]

# Scan chains 0 to 7 on clk_core, chain 8 on ch_clk, with the budgets of
# the functional ports beside them
set_input_delay {*}$core -max 250 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 250 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$channel -max 1050 [get_ports {scan_in[8]}]
set_input_delay {*}$channel -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$channel -max 1450 [get_ports {scan_out[8]}]
set_output_delay {*}$channel -min 0 [get_ports {scan_out[8]}]

# Crossings
# Ring write and tag pointers (Gray) and the held tag words, core to channel: one core period, datapath only.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks ch_clk]
# The crossing above is bounded by the max delay alone; the synchronizer takes care of hold.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ch_clk]
# Ring read pointer (Gray) and reset status, channel to core: one channel period, datapath only.
set_max_delay -ignore_clock_latency 2222 -from [get_clocks ch_clk] -to [get_clocks clk_core]
# The crossing above is bounded by the max delay alone; the synchronizer takes care of hold.
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks clk_core]

# Asynchronous resets
# Both resets assert the reset synchronizers of both domains at once; bound them by the faster clock's period.
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_core_n rst_ch_n}]
# Assertion is asynchronous and release is synchronized, so the reset inputs have no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ch_n}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
