include = "signoff/ple_lane.limits.toml"
design = "designs/ple_lane.json"
patience = 3

[files]
synth = "build/ple_lane/1_synth.v"
odb = "build/ple_lane/6_final.odb"
gds = "build/ple_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ple_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ple_lane_shift.sdc"]

# Port budgets of the lane, derived in sdc/ple_lane_func.sdc from the top's
# floorplan; they are the project's own, since the specification budgets only
# the top's ports.
[[timing.port]]
name = "sram_rdata*"
input_ns = [0.15, 0.30]

[[timing.port]]
name = "chan_ready"
input_ns = [0.0, 1.05]

[[timing.port]]
name = "chan_*"
output_ns = [0.0, 1.45]
load_ff = 8

[[timing.port]]
name = "sram_*"
output_ns = [0.0, 0.22]
load_ff = 8

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL declares the ports and ties the outputs low"

[power]
workload = "test=workload"
