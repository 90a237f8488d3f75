# Release 1.1: the functional ECO on release 1.0's routed top, under the
# top's own locked limits
include = "signoff/ple_top.limits.toml"
design = "designs/ple_top_eco.json"
patience = 6

# The final lane's views; CI's early check of the placed top reads the
# placed lane's (-D lane_views=build/ple_lane/views)
[vars]
lane_views = "build/ple_lane/views_final"

[files]
synth = "build/ple_top_eco/1_synth.v"
odb = "build/ple_top_eco/6_final.odb"
gds = "build/ple_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ple_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ple_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ple_lane"
lef = "$lane_views/ple_lane.lef"
gds = "build/ple_lane/6_final.gds"
lib = { slow = "$lane_views/ple_lane_SS.lib", fast = "$lane_views/ple_lane_FF.lib", typical = "$lane_views/ple_lane_TT.lib" }

# Ports that the specification's budgets leave out: scan in both modes, and
# every port in shift mode, with the budgets that the SDC gives them.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL declares the ports and ties the top's own outputs low"

# The register port is 32 bits wide, as the interface specifies; the widest
# register takes 10 bits, so the upper bits of a write are not stored.
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map's widest register holds 10 bits; write data bits 10 to 31 are ignored, as the register map specifies for unused bits"

# Register port between cfg_clk and clk_core: a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cfg.request", "u_reg_core.ack"]
reason = "request and acknowledge of the register port's four-phase handshake, each a level held until the other side answers, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cfg.held_wdata", "u_reg_cfg.held_addr", "u_reg_cfg.held_write"]
reason = "write data, address and direction, loaded only while no request is out and held for as long as the request is high; the core side uses them only in the cycle after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata"]
reason = "read data, loaded in the cycle in which the acknowledge rises and held until the request falls; the cfg side loads reg_rdata only when its synchronized acknowledge rises"

# Raw resets. The lanes take rst_core_n and their rst_ch_n bit raw, into
# the lane's own reset synchronizers (the lane's own sign-off lists those).
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ch_n"]
to = ["u_lane*.rst_core_n", "u_lane*.rst_ch_n"]
reason = "raw resets into each lane's reset inputs, which go to the lane's own two-stage reset synchronizers for clk_core and ch_clk, as the lane's sign-off configuration lists them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_ch_n"]
modes = ["func"]
reason = "raw resets, asserted at once and released through each domain's two-stage reset synchronizer (clk_core, cfg_clk and each channel's ch_clk)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_ch_n"]
modes = ["shift"]
reason = "scan shift keeps every reset released; the reset synchronizer flops are not on the chains"

[power]
workload = "test=workload"

# Release 1.0's ingress and status in place of the patched files. A transfer
# for a lane in reset then waits at the head of its skid until the reset ends,
# so the stall run, which resets lane 6 with its ch_clk stopped while the host
# still sends it transfers, must fail on the other lanes' utilization and on
# the discard counts.
[[fault]]
name = "ingress_waits_for_lane_reset"
build = "cp rtl/ple_top.sv rtl/ple_status.sv rtl/ple_route_skid.sv build/ple_top_eco/src/rtl/"
fails = "bench:run/test=stall"

# Release 1.0's final top is the start. In each lane the ECO replaces the
# discard NOR2 on its own site and adds an inverter, an OA21 and an OR2, so
# the eight NOR2s are the only start cells removed.
[frozen]
start = "build/ple_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_39686_", "_39685_", "_39684_", "_39683_", "_39682_", "_39681_", "_39680_", "_39878_"]
reason = "the discard NOR2 of each lane, replaced by a NAND2 of the same width on its site"

# The change's size: four cells and one removed in each lane, and nine nets
# in each lane with new or moved pins plus the two nets that the router
# could not reach on release 1.0's wires (flow/ple_top/eco_function_strip.txt)
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 74
