module ple_top
  import ple_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [7:0]   ch_clk,
  input  logic [7:0]   rst_ch_n,
  input  logic         cfg_clk,
  input  logic         rst_cfg_n,

  // scan: lane i owns chains 9i to 9i+8, then the top's clk_core chains, then its cfg_clk chain
  input  logic         scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // sector ingress
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,

  // descriptors
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // status
  output logic [7:0]   stat_lane_ready,
  output logic [7:0]   stat_desc_ready,
  output logic [7:0]   stat_lane_active,
  output logic         stat_rate_pending,
  output logic         stat_error,

  // channel outputs, lane i in bits [i*W +: W]
  output logic [7:0]   chan_valid,
  input  logic [7:0]   chan_ready,
  output logic [511:0] chan_data,
  output logic [63:0]  chan_keep,
  output logic [15:0]  chan_die,
  output logic [31:0]  chan_cw,
  output logic [79:0]  chan_word,
  output logic [15:0]  chan_rate,
  output logic [7:0]   chan_first,
  output logic [7:0]   chan_last,

  // register port (cfg_clk)
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

endmodule
