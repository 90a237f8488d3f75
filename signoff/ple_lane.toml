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

# The ring's SRAMs sit at the top, outside the lane; the top's bench, which
# tests the lane where it stands, needs their model
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL declares the ports and ties the outputs low"

# Crossings, as the plan's crossings table gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_wr.write_gray", "u_ring_wr.tag_write_gray"]
gated_by = ["u_ch_reset.in_reset"]
reason = "ring and tag queue write pointers, Gray with wrap bit, into the drain through two-flop synchronizers, cleared by the channel side's synchronous reset; bounded by one core period, datapath only"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain.read_gray", "u_drain.tag_read_gray"]
gated_by = ["u_core_reset.in_reset"]
reason = "ring and tag queue read pointers, Gray with wrap bit, back to the core side through two-flop synchronizers, cleared by the core side's synchronous reset; bounded by one channel period, datapath only"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.in_reset", "u_ch_reset.in_reset"]
reason = "reset status of each side, a level, to the other side's two-flop synchronizer, so that published pointers are cleared only once both sides are in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_wr.g_tag[*].entry"]
reason = "tag queue words, written before the tag write pointer moves and held until the drain has read them, so the drain reads only entries that its synchronized tag write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ch_n"]
modes = ["func"]
reason = "raw resets, combined, asserted at once and released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ch_n"]
modes = ["shift"]
reason = "scan shift keeps both resets released; the reset synchronizer flops are not on the chains"

[power]
workload = "test=workload"
