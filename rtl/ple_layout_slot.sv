// One window slot of the layout unit: start offset, straddle split and class
// check from the die's state around the loop, then the codeword position.
module ple_layout_slot
  import ple_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load,

  // slot, after the loop
  input  logic [DIES-1:0]       die_hot,
  input  logic                  reach,
  input  logic [13:0]           begin_units,
  input  logic [14:0]           room,
  input  logic                  large_sector,
  input  logic [1:0]            wear_class,

  // each die's open stripe before the window and the stripe it crosses into
  input  logic [DIES-1:0][1:0]  open_rate,
  input  logic [DIES-1:0][1:0]  open_class,
  input  logic [DIES-1:0][14:0] open_offset,
  input  logic [DIES-1:0][1:0]  next_rate,
  input  logic [DIES-1:0][1:0]  next_class,

  output entry_record_t         record
);

  // die select
  logic [1:0]  own_open_rate;
  logic [1:0]  own_open_class;
  logic [14:0] own_open_offset;
  logic [1:0]  own_next_rate;
  logic [1:0]  own_next_class;

  always_comb begin
    own_open_rate = '0;
    own_open_class = '0;
    own_open_offset = '0;
    own_next_rate = '0;
    own_next_class = '0;
    for (int d = 0; d < DIES; d++) begin
      own_open_rate = own_open_rate | ({2{die_hot[d]}} & open_rate[d]);
      own_open_class = own_open_class | ({2{die_hot[d]}} & open_class[d]);
      own_open_offset = own_open_offset | ({15{die_hot[d]}} & open_offset[d]);
      own_next_rate = own_next_rate | ({2{die_hot[d]}} & next_rate[d]);
      own_next_class = own_next_class | ({2{die_hot[d]}} & next_class[d]);
    end
  end

  // Placement. The footprint starts inside the open stripe when the sum before
  // it is below the room, else it starts in the next stripe at the excess.
  logic [15:0] distance;
  logic        in_open;
  logic [14:0] start_units;
  logic        straddle;
  logic [1:0]  rate0;
  logic [1:0]  rate1;
  logic        desc_err;
  logic [9:0]  first_words;
  logic [9:0]  seg0_words;

  always_comb begin
    distance = {2'd0, begin_units} - {1'b0, room};
    in_open = distance[15];
    start_units = in_open ? own_open_offset + {1'b0, begin_units} : distance[14:0];
    straddle = in_open & reach;
    rate0 = in_open ? own_open_rate : own_next_rate;
    rate1 = straddle ? own_next_rate : rate0;
    desc_err = wear_class != (in_open ? own_open_class : own_next_class);
    // words left in the open stripe, (1 - distance) / 2 rounded down
    first_words = ~distance[10:1] + 10'd1;
    seg0_words = straddle ? first_words : footprint_words(large_sector);
  end

  // place stage
  logic        place_clk;
  logic [14:0] place_start;
  logic [1:0]  place_rate0;
  logic [1:0]  place_rate1;
  logic        place_straddle;
  logic        place_err;
  logic [9:0]  place_seg0;

  ple_clock_gate u_place_gate (
    .clk(clk),
    .en(load),
    .test_en(scan_en),
    .gclk(place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_start <= start_units;
    place_rate0 <= rate0;
    place_rate1 <= rate1;
    place_straddle <= straddle;
    place_err <= desc_err;
    place_seg0 <= seg0_words;
  end

  // Codeword position. A codeword holds 65 - rate blocks of 16 units, so the
  // codeword is the start in blocks divided by 65 - rate. The quotient by 64 is
  // off by at most one below 1,040 blocks, and the excess over it says which way.
  logic [10:0] blocks;
  logic [4:0]  chunk;
  logic [7:0]  excess;
  logic [7:0]  modulus;
  logic [14:0] stripe;
  logic [4:0]  codeword;
  logic [7:0]  remainder;

  always_comb begin
    blocks = place_start[14:4];
    chunk = blocks[10:6];
    case (place_rate0)
      2'd0: excess = {2'd0, blocks[5:0]} - {3'd0, chunk};
      2'd1: excess = {2'd0, blocks[5:0]};
      2'd2: excess = {2'd0, blocks[5:0]} + {3'd0, chunk};
      default: excess = {2'd0, blocks[5:0]} + {2'd0, chunk, 1'b0};
    endcase
    stripe = stripe_units(place_rate0);
    modulus = {1'b0, stripe[14:8]};

    if (excess[7]) begin
      codeword = chunk - 5'd1;
      remainder = excess + modulus;
    end else if (excess >= modulus) begin
      codeword = chunk + 5'd1;
      remainder = excess - modulus;
    end else begin
      codeword = chunk;
      remainder = excess;
    end

    record.start_units = place_start;
    record.rate0 = place_rate0;
    record.rate1 = place_rate1;
    record.straddle = place_straddle;
    record.desc_err = place_err;
    record.cw0 = codeword[3:0];
    record.word0 = {remainder[6:0], place_start[3:1]};
    record.seg0_words = place_seg0;
  end

endmodule
