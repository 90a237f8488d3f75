# ple_lane settings of the stages after placement: clock trees for clk_core
# and ch_clk, repair margins, global routing

# Estimates for the tree's wires on M5, where it is routed
set clock_wire_layer M5

# Buffers of the tree and its root
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Leaf clusters at most 20 um across: with the builder's default of 50 um,
# one BUFx12 drove eight drain registers over 46 um in run R5
set clock_tree_options {-dont_use_dummy_load -sink_clustering_size 16 -sink_clustering_max_diameter 20}

# Repair margins in ps. Setup on the extracted lane read 21 ps worse than
# on the global routes, so setup is repaired with 25 ps to spare. Hold
# keeps 5 ps more than the block needs, since flat timing at the top reads
# hold inside the lane 4 to 6 ps worse.
set setup_margin 25
set hold_margin 5

# Slew and capacitance repair on the global routes keeps this share (in %)
# of the limits free. With none, one buffer (place698, 72 loads) read 336
# ps at SS and 343 ps at FF on extraction against the 320 ps limit (run R4).
set grt_slew_margin 20

# Global routing: tracks kept free for the detailed router on each layer.
# The platform's flat 25% left ten edges overflowing on M3, M5 and M6 at
# the north edge, where the pins stand. With 25% on M2 and 20% on M3, run
# R6's first global route used M2 to 53% and M3 to 48% but M5 to 13% and
# M6 to 4%, and R5's detailed route of that kind took 104 minutes, most
# of it on M2 and M3 spacing, so the lower layers keep more free. With 50%
# and 35% there and 10% above, 20 edges overflowed on M3 and M5.
set routing_adjustment {M2 0.45 M3 0.30 M4 0.15 M5 0.05 M6 0.05}
