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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL declares the ports and ties the outputs low"

[power]
workload = "test=workload"
