// Descriptor buffer of one lane. Every slot is one credit at the router,
// returned when its descriptor has gone to the lane; the lane field is put
// back on the way out.
module ple_desc_buffer #(
  parameter int DEPTH = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_reset,
  input  logic        present_ok,

  // from the pipeline stage
  input  logic        in_valid,
  input  logic [60:0] in_data,

  // to the lane
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,

  output logic        credit_return,
  output logic        held
);

  localparam int PW = $clog2(DEPTH);
  localparam int FW = $clog2(DEPTH + 1);

  logic [60:0]      slot [DEPTH];
  logic [DEPTH-1:0] slot_clk;
  logic [PW-1:0]    write_ptr;
  logic [DEPTH-1:0] read_slot;
  logic [FW-1:0]    fill;
  logic             write;
  logic             transfer;
  logic [60:0]      head;

  assign write = in_valid & !lane_reset;

  // slots
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic [60:0] data_q;

    ple_clock_gate u_gate (
      .clk(clk),
      .en(write && (write_ptr == PW'(k))),
      .test_en(scan_en),
      .gclk(slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      data_q <= in_data;
    end

    assign slot[k] = data_q;
  end

  // read side, one-hot over the slots
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | (slot[k] & {61{read_slot[k]}});
    end
  end

  assign desc_valid = (fill != '0) & present_ok & !lane_reset;
  assign desc_data = {head[60:32], 3'(LANE), head[31:0]};
  assign transfer = desc_valid & desc_ready;
  assign held = fill != '0;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || lane_reset) begin
      write_ptr <= '0;
      read_slot <= DEPTH'(1);
      fill <= '0;
      credit_return <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (transfer) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      fill <= fill + FW'(write) - FW'(transfer);
      credit_return <= transfer;
    end
  end

endmodule
