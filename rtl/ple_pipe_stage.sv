// One pipeline stage on the way from the ingress to the lane buffers
module ple_pipe_stage #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_lane,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [1:0]       out_lane,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  ple_clock_gate u_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_lane <= in_lane;
    out_data <= in_data;
  end

endmodule
