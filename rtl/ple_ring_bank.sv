module ple_ring_bank (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic [63:0] bit_mask;

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign bit_mask[8*b +: 8] = {8{wmask[b]}};
  end

  fakeregfile_128x64 u_mem (
    .wclk(wclk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(bit_mask),
    .rclk(rclk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
