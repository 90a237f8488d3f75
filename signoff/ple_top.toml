include = "signoff/ple_top.limits.toml"
design = "designs/ple_top.json"
patience = 6

[files]
synth = "build/ple_top/1_synth.v"
odb = "build/ple_top/6_final.odb"
gds = "build/ple_top/6_final.gds"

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
lef = "build/ple_lane/views/ple_lane.lef"
gds = "build/ple_lane/6_final.gds"
lib = { slow = "build/ple_lane/views/ple_lane_SS.lib", fast = "build/ple_lane/views/ple_lane_FF.lib", typical = "build/ple_lane/views/ple_lane_TT.lib" }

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

[power]
workload = "test=workload"
