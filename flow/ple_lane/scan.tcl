# ple_lane scan chains: eight on clk_core, one on ch_clk, by clock port
set scan_chains {
  clk_core {0 1 2 3 4 5 6 7}
  ch_clk {8}
}

# Shift order: tiles of 64 rows, and in each tile bands of eight rows
set scan_tile 17.28
set scan_band 2.16
