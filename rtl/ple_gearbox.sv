// Gearbox of one lane: a buffer of 256-bit beats read out as four 64-bit lane
// beats, lowest word first. Every buffer slot is one credit at the ingress,
// returned when the slot's last word has gone to the lane. Beats are presented
// only while present_ok says the lane has a running clock, and a lane reset
// empties the buffer.
module ple_gearbox #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane_reset,
  input  logic         present_ok,

  // from the pipeline stage
  input  logic         in_valid,
  input  logic [256:0] in_data,

  // to the lane
  output logic         sec_valid,
  input  logic         sec_ready,
  output logic [63:0]  sec_data,
  output logic         sec_last,

  output logic         credit_return,
  output logic         held
);

  localparam int PW = $clog2(DEPTH);
  localparam int FW = $clog2(DEPTH + 1);
  localparam int WORDS = 4 * DEPTH;

  logic [256:0]     slot [DEPTH];
  logic [DEPTH-1:0] slot_clk;
  logic [PW-1:0]    write_ptr;
  logic [FW-1:0]    fill;
  logic [WORDS-1:0] read_word;
  logic [WORDS-1:0] last_word;
  logic             write;
  logic             transfer;
  logic             finish;

  assign write = in_valid & !lane_reset;

  // slots
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic [256:0] data_q;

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
    assign last_word[4*k +: 4] = 4'b1000;
  end

  // The read position is one-hot over every word of every slot, so the word
  // going to the lane is a plain AND-OR of the slots.
  always_comb begin
    sec_data = '0;
    sec_last = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int w = 0; w < 4; w++) begin
        sec_data = sec_data | (slot[k][64*w +: 64] & {64{read_word[4*k+w]}});
      end
      sec_last = sec_last | (slot[k][256] & read_word[4*k+3]);
    end
  end

  assign sec_valid = (fill != '0) & present_ok & !lane_reset;
  assign transfer = sec_valid & sec_ready;
  assign finish = transfer & |(read_word & last_word);
  assign held = fill != '0;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || lane_reset) begin
      write_ptr <= '0;
      read_word <= WORDS'(1);
      fill <= '0;
      credit_return <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (transfer) begin
        read_word <= {read_word[WORDS-2:0], read_word[WORDS-1]};
      end
      fill <= fill + FW'(write) - FW'(finish);
      credit_return <= finish;
    end
  end

endmodule
