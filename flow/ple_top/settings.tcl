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

# Timing repair leaves the clock gates' outputs alone: before the clock
# tree the clocks are ideal, and the placement's setup repair stopped on a
# regional gate's output to a lane clock pin ("RSZ-2008 buffering pin
# g_lane[7].u_lane_gate.u_gate.u_icg/GCLK: wire step options empty"). The
# clock tree stage buffers these nets.
if {[info commands flow_repair_timing] eq "" && [info commands repair_timing] ne ""} {
  rename repair_timing flow_repair_timing
  proc repair_timing {args} {
    set gated_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend gated_nets $net
        }
      }
    }
    set code [catch {flow_repair_timing {*}$args} result options]
    foreach net $gated_nets {
      $net setDoNotTouch 0
    }
    return -options $options $result
  }
}
