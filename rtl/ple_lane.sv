module ple_lane
  import ple_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ch_clk,
  input  logic         rst_ch_n,

  // scan: chains 0 to 7 on clk_core, chain 8 on ch_clk
  input  logic         scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // sector beats from the gearbox
  input  logic         sec_valid,
  output logic         sec_ready,
  input  logic [63:0]  sec_data,
  input  logic         sec_last,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // rate table and rate change
  input  logic [7:0]   rate_table,
  input  logic         rate_req,
  input  logic [1:0]   rate_req_class,
  input  logic         rate_commit,
  output logic         lane_rate_done,
  output logic         lane_idle,
  output logic         lane_in_reset,
  output logic         lane_desc_err,
  output logic         lane_frame_err,

  // ring SRAM write side (clk_core), one shared data word
  output logic [63:0]  sram_wdata,
  output logic [3:0]   sram_wen,
  output logic [27:0]  sram_waddr,
  output logic [31:0]  sram_wmask,

  // ring SRAM read side (ch_clk)
  output logic [3:0]   sram_ren,
  output logic [27:0]  sram_raddr,
  input  logic [255:0] sram_rdata,

  // channel output (ch_clk)
  output logic         chan_valid,
  input  logic         chan_ready,
  output logic [63:0]  chan_data,
  output logic [7:0]   chan_keep,
  output logic [1:0]   chan_die,
  output logic [3:0]   chan_cw,
  output logic [9:0]   chan_word,
  output logic [1:0]   chan_rate,
  output logic         chan_first,
  output logic         chan_last
);

endmodule
