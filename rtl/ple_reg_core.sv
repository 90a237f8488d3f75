// Register port, clk_core side of the four-phase handshake. The access is made
// once, in the cycle after the synchronized request rises and the core is out
// of reset. Acknowledge and read data have no core reset, so a core reset in
// mid-handshake cannot take them away; they clear once the request is low.
module ple_reg_core (
  input  logic        clk,
  input  logic        core_rst_n,

  // held bus from the cfg side
  input  logic        request,
  input  logic        held_write,
  input  logic [7:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // access to the register map
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_value
);

  logic req_sync;
  logic access;

  ple_sync u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(req_sync)
  );

  assign access = req_sync & !ack & core_rst_n;
  assign access_write = access & held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack <= 1'b0;
      rdata <= '0;
    end else if (access) begin
      ack <= 1'b1;
      rdata <= read_value;
    end
  end

endmodule
