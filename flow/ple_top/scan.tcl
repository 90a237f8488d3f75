# ple_top scan chains: eight on clk_core and one on cfg_clk, by clock port.
# The lanes' chains pass through ports 0 to 71 in the netlist itself.
set scan_chains {
  clk_core {72 73 74 75 76 77 78 79}
  cfg_clk {80}
}

# Shift order: tiles of 64 rows, and in each tile bands of eight rows
set scan_tile 17.28
set scan_band 2.16
