module ple_desc_queue
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // tail
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // rate table and change
  input  logic [7:0]  rate_table,
  input  logic        rate_req,
  input  logic [1:0]  rate_req_class,
  input  logic        rate_commit,
  output logic        snap_complete,

  // head, to the aligner
  output logic        head_valid,
  output logic [63:0] head_desc,
  output layout_rec_t head_rec,
  input  logic        head_take,

  output logic        queue_empty
);

endmodule
