// CRC-32 (IEEE 802.3, reflected) register advanced by 64 bits a cycle.
// Byte 0 of the word is data[7:0] and goes in first. The register holds the
// running remainder without the final inversion.
module ple_crc64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        init,
  input  logic [63:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // Each next-state bit is the parity of a fixed set of {crc, data} bits,
  // found by stepping the serial LFSR once per data bit on dependency masks.
  function automatic logic [95:0] next_terms(input int bit_index);
    logic [95:0] state [32];
    logic [95:0] feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = 96'd1 << (64 + k);
    end
    for (int i = 0; i < 64; i++) begin
      feedback = state[0] ^ (96'd1 << i);
      for (int k = 0; k < 31; k++) begin
        state[k] = state[k + 1] ^ (POLY[k] ? feedback : 96'd0);
      end
      state[31] = POLY[31] ? feedback : 96'd0;
    end
    return state[bit_index];
  endfunction

  logic [31:0] start;
  logic [31:0] next;
  logic        gclk;

  assign start = init ? 32'hFFFFFFFF : crc;

  for (genvar k = 0; k < 32; k++) begin : g_bit
    localparam logic [95:0] TERMS = next_terms(k);
    assign next[k] = ^(TERMS & {start, data});
  end

  ple_clock_gate u_gate (
    .clk(clk),
    .en(en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    crc <= next;
  end

endmodule
