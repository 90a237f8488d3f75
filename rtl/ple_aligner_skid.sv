// Two-entry input buffer with a registered ready.
module ple_aligner_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             pop;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             main_gclk;
  logic             spare_gclk;

  assign accept = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign main_free = ~out_valid | pop;
  assign main_load = main_free & (spare_valid | accept);
  assign spare_load = accept & ~main_free;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= ~main_free | spare_valid | accept;
      spare_valid <= spare_load | (spare_valid & ~main_free);
    end
  end

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~(spare_load | (spare_valid & ~main_free));
    end
  end

  // data registers
  ple_clock_gate u_main_gate (
    .clk(clk),
    .en(main_load),
    .test_en(scan_en),
    .gclk(main_gclk)
  );

  always_ff @(posedge main_gclk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  ple_clock_gate u_spare_gate (
    .clk(clk),
    .en(spare_load),
    .test_en(scan_en),
    .gclk(spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_data <= in_data;
  end

  assign empty = ~out_valid;

endmodule
