// Saturating event counter, cleared by a register write
module ple_sat_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             count,
  input  logic             clear,
  output logic [WIDTH-1:0] value
);

  logic count_clk;

  ple_clock_gate u_gate (
    .clk(clk),
    .en(count | clear | !rst_n),
    .test_en(scan_en),
    .gclk(count_clk)
  );

  // a clear in the cycle of a count wins
  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else begin
      value <= (&value) ? value : value + 1'b1;
    end
  end

endmodule
