# ple_lane settings, read by every OpenROAD stage and by the floorplan check

# Floorplan: the core is sized so that the routed cells fill 58% of it. The
# plan expects cell area to grow 8 to 24% from the scan netlist to routing,
# so the scan netlist is taken 13% larger. The outline keeps the plan's
# 76 x 84 um proportions.
set utilization 0.58
set area_growth 1.13
set aspect [expr {84.0 / 76.0}]
set core_margin 0.54

# Pins: north and south edges only, on M3 and M5; supply pins on M6
set pin_layers {M3 M5}
set supply_pin_layer M6

# Routing: M1 to M6 in the lane, clocks on M4 and up
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Placement
set place_density 0.64

# Pin sides, as the floorplan check holds them
set pin_sides {
  north {sec_* desc_* rate_* lane_* sram_* clk_core rst_core_n scan_*}
  south {chan_* ch_clk rst_ch_n}
}
