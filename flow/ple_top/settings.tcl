# ple_top settings, read by every OpenROAD stage and by the floorplan check

# Floorplan: the core holds the eight lanes, the 32 SRAMs and the top's cells
# at 52% once the cells have grown 13% from the scan netlist to routing
set utilization 0.52
set area_growth 1.13
set core_margin 1.08

# Bands from south to north: port buffers, lanes, SRAMs, top logic
set south_strip 4.32
set lane_channel 10.0
set band_gap 2.16
set sram_channel 8.0
set min_logic_band 30.0
set west_margin 25.0

# Keep-outs around every macro, lanes and SRAMs alike
set halo_x 1.0
set halo_y 1.0

# Pins: north and south on M5, west on M4
set pin_layers {M3 M5}
set west_pin_layers {M4 M6}

# Routing: signals up to M7, clocks on M4 and up; grid up to M9
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set place_density 0.60

# Pin sides, as the floorplan check holds them
set pin_sides {
  north {s_axis_* desc_* stat_* clk_core rst_core_n scan_*}
  west {reg_* cfg_clk rst_cfg_n}
  south {chan_* ch_clk* rst_ch_n*}
}
