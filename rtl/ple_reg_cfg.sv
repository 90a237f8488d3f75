// Register port, cfg_clk side of the four-phase handshake. The bus is
// registered while no request is out, so it is held for a cycle before the
// request rises and for as long as it stays high. A request starts only once
// the synchronized acknowledge is low, and reg_ack with its read data come
// from flops loaded when that acknowledge rises.
module ple_reg_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // held bus to the core side
  output logic        request,
  output logic        held_write,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic req_in;
  logic ack_sync;

  ple_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ack),
    .q(ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      req_in <= reg_req;
      request <= req_in & (request | !ack_sync);
      reg_ack <= ack_sync & request;
      if (ack_sync && request && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  // held bus
  always_ff @(posedge clk) begin
    if (!request) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

endmodule
