// Layout unit. Each cycle it reads up to LAYOUT_WINDOW accepted entries from the
// layout pointer, forms the footprint prefix sums of each die, and advances every
// die's room in its open stripe by the die's share of the window in one cycle.
// In the two stages after the loop each slot places its descriptor in the stripe
// and codeword, and the record goes back into the entry. Slot k always serves the
// entries whose index is k modulo the window, so records return on fixed wires.
module ple_layout
  import ple_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // queue contents
  input  logic [5:0]                        tail_ptr,
  input  logic [QUEUE_DEPTH-1:0]            entry_large,
  input  logic [QUEUE_DEPTH-1:0][1:0]       entry_die,
  input  logic [QUEUE_DEPTH-1:0][1:0]       entry_class,
  input  logic [7:0]                        rate_table,

  // re-lay from the head with the committed die states
  input  logic                              relay,
  input  logic [5:0]                        relay_ptr,
  input  die_state_t [DIES-1:0]             relay_state,

  // records back into the entries, entry j from slot j mod LAYOUT_WINDOW
  output logic [QUEUE_DEPTH-1:0]            write_en,
  output entry_record_t [LAYOUT_WINDOW-1:0] slot_record
);

  localparam int W = LAYOUT_WINDOW;
  localparam int ROWS = (QUEUE_DEPTH + W - 1) / W;

  // A window may not hold two entries of one slot. With a window that does not
  // divide the queue this happens across the wrap from the last entry to entry 0,
  // so such a window stops at the last entry.
  localparam bit CLIP = (QUEUE_DEPTH % W) != 0;

  function automatic logic [3:0] slot_of(input logic [4:0] index);
    slot_of = '0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (index == 5'(j)) begin
        slot_of = 4'(j % W);
      end
    end
  endfunction

  // balanced adder tree, the window has at most 12 slots
  function automatic logic [3:0] popcount(input logic [W-1:0] bits);
    logic [15:0][3:0] part;
    for (int i = 0; i < 16; i++) begin
      part[i] = (i < W) ? {3'd0, bits[i]} : 4'd0;
    end
    for (int step = 1; step < 16; step = step * 2) begin
      for (int i = 0; i < 16; i = i + 2 * step) begin
        part[i] = part[i] + part[i + step];
      end
    end
    popcount = part[0];
  endfunction

  // 1,029 and 133 units are 8 * 128 + 5 and 128 + 5, and a window holds at most
  // 12 footprints, so the low seven bits of a sum are five times the count and
  // the upper bits a small add of the two counts. All three counts come from
  // their own adder trees to keep the stage short.
  function automatic logic [13:0] footprint_sum(input logic [3:0] large_count,
                                                input logic [3:0] small_count,
                                                input logic [3:0] total_count);
    logic [6:0] blocks;
    logic [6:0] tails;
    blocks = {large_count, 3'd0} + {3'd0, small_count};
    tails = {1'b0, total_count, 2'd0} + {3'd0, total_count};
    footprint_sum = {blocks, tails};
  endfunction

  // window select
  logic [5:0]             lay_ptr;
  logic [5:0]             pending;
  logic [5:0]             limit;
  logic [3:0]             count;
  logic [QUEUE_DEPTH-1:0] window_mask;
  logic [3:0]             base_slot;
  logic [W-1:0]           order_mark;
  logic [W-1:0]           slot_valid;
  logic [W-1:0]           slot_large;
  logic [W-1:0][1:0]      slot_die;
  logic [W-1:0][1:0]      slot_class;
  logic [W-1:0][DIES-1:0] slot_die_hot;

  always_comb begin
    pending = tail_ptr - lay_ptr;
    limit = 6'(W);
    if (CLIP && (6'(QUEUE_DEPTH) - {1'b0, lay_ptr[4:0]}) < limit) begin
      limit = 6'(QUEUE_DEPTH) - {1'b0, lay_ptr[4:0]};
    end
    count = (pending < limit) ? pending[3:0] : limit[3:0];

    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      window_mask[j] = (5'(j) - lay_ptr[4:0]) < {1'b0, count};
    end

    base_slot = slot_of(lay_ptr[4:0]);
    for (int k = 0; k < W; k++) begin
      order_mark[k] = base_slot <= 4'(k);
    end

    for (int k = 0; k < W; k++) begin
      logic [DIES-1:0] die_hot;

      slot_valid[k] = 1'b0;
      slot_large[k] = 1'b0;
      slot_die[k] = '0;
      slot_class[k] = '0;
      slot_die_hot[k] = '0;
      for (int q = 0; q < ROWS; q++) begin
        if (k + q * W < QUEUE_DEPTH) begin
          slot_valid[k] = slot_valid[k] | window_mask[k + q * W];
          slot_large[k] = slot_large[k] | (window_mask[k + q * W] & entry_large[k + q * W]);
          slot_die[k] = slot_die[k] | ({2{window_mask[k + q * W]}} & entry_die[k + q * W]);
          slot_class[k] = slot_class[k] | ({2{window_mask[k + q * W]}} & entry_class[k + q * W]);
        end
      end
      for (int d = 0; d < DIES; d++) begin
        die_hot[d] = slot_valid[k] & (slot_die[k] == 2'(d));
      end
      slot_die_hot[k] = die_hot;
    end
  end

  // stage valids and layout pointer
  logic read_valid;
  logic sum_valid;
  logic step_valid;
  logic place_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lay_ptr <= '0;
      read_valid <= 1'b0;
      sum_valid <= 1'b0;
      step_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      lay_ptr <= relay ? relay_ptr : lay_ptr + {2'd0, count};
      read_valid <= (count != '0) & ~relay;
      sum_valid <= read_valid & ~relay;
      step_valid <= sum_valid & ~relay;
      place_valid <= step_valid & ~relay;
    end
  end

  // read stage
  logic                   read_clk;
  logic [QUEUE_DEPTH-1:0] read_mask;
  logic [W-1:0]           read_mark;
  logic [W-1:0]           read_large;
  logic [W-1:0][1:0]      read_class;
  logic [W-1:0][DIES-1:0] read_die_hot;

  ple_clock_gate u_read_gate (
    .clk(clk),
    .en(count != '0),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_mask <= window_mask;
    read_mark <= order_mark;
    read_large <= slot_large;
    read_class <= slot_class;
    read_die_hot <= slot_die_hot;
  end

  // segmented prefix sums
  logic [W-1:0][13:0]     end_units;
  logic [W-1:0][13:0]     begin_units;
  logic [W-1:0][1:0]      slot_rate;
  logic [W-1:0][3:0]      slot_rate_hot;
  logic [DIES-1:0][13:0]  share;

  always_comb begin
    for (int k = 0; k < W; k++) begin
      logic [W-1:0] ahead;
      logic [3:0]   large_count;
      logic [3:0]   small_count;
      logic [3:0]   total_count;
      logic         own_large;
      logic         own_small;
      logic [6:0]   own_blocks;
      logic [13:0]  units_ahead;
      logic [3:0]   rate_hot;

      // slot m holds the same die and comes ahead of slot k in window order
      for (int m = 0; m < W; m++) begin
        if (m < k) begin
          ahead[m] = (read_mark[m] | ~read_mark[k]) & |(read_die_hot[m] & read_die_hot[k]);
        end else if (m > k) begin
          ahead[m] = (read_mark[m] & ~read_mark[k]) & |(read_die_hot[m] & read_die_hot[k]);
        end else begin
          ahead[m] = 1'b0;
        end
      end

      large_count = popcount(ahead & read_large);
      small_count = popcount(ahead & ~read_large);
      total_count = popcount(ahead);
      own_large = read_large[k];
      own_small = |read_die_hot[k] & ~read_large[k];
      own_blocks = {3'd0, own_large, 2'd0, own_small};
      units_ahead = footprint_sum(large_count, small_count, total_count);
      begin_units[k] = units_ahead;
      end_units[k] = {units_ahead[13:7] + own_blocks, units_ahead[6:0] + {4'd0, own_large | own_small, 1'b0, own_large | own_small}};
      slot_rate[k] = rate_table[2 * read_class[k] +: 2];
      for (int r = 0; r < 4; r++) begin
        rate_hot[r] = slot_rate[k] == 2'(r);
      end
      slot_rate_hot[k] = rate_hot;
    end

    for (int d = 0; d < DIES; d++) begin
      logic [W-1:0]    column;
      logic [DIES-1:0] hot;
      for (int k = 0; k < W; k++) begin
        hot = read_die_hot[k];
        column[k] = hot[d];
      end
      share[d] = footprint_sum(popcount(column & read_large), popcount(column & ~read_large), popcount(column));
    end
  end

  // sum stage, the registers in front of the loop
  logic                   sum_clk;
  logic [QUEUE_DEPTH-1:0] sum_mask;
  logic [W-1:0][13:0]     sum_end;
  logic [W-1:0][13:0]     sum_begin;
  logic [W-1:0][3:0]      sum_rate_hot;
  logic [W-1:0][1:0]      sum_class;
  logic [W-1:0]           sum_large;
  logic [W-1:0][DIES-1:0] sum_die_hot;
  logic [DIES-1:0][13:0]  sum_share;

  ple_clock_gate u_sum_gate (
    .clk(clk),
    .en(read_valid),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_mask <= read_mask;
    sum_end <= end_units;
    sum_begin <= begin_units;
    sum_rate_hot <= slot_rate_hot;
    sum_class <= read_class;
    sum_large <= read_large;
    sum_die_hot <= read_die_hot;
    sum_share <= share;
  end

  // Running-offset loop, the only single-cycle loop of the lane. The die crosses
  // a stripe end when its share exceeds its room. The slot that reaches past the
  // end first (its prefix sum exceeds the room and the sum before it does not)
  // names the class and rate of the next stripe. A window is shorter than any
  // stripe, so a die crosses at most once.
  die_state_t [DIES-1:0]  state;
  die_state_t [DIES-1:0]  state_next;
  logic [W-1:0][14:0]     room_of_slot;
  logic [W-1:0]           reach;
  logic [W-1:0]           first;
  logic [DIES-1:0][3:0]   next_rate_hot;
  logic [DIES-1:0][1:0]   next_rate;
  logic [DIES-1:0][1:0]   next_class;

  always_comb begin
    for (int k = 0; k < W; k++) begin
      logic [DIES-1:0] hot;

      hot = sum_die_hot[k];
      room_of_slot[k] = '0;
      for (int d = 0; d < DIES; d++) begin
        room_of_slot[k] = room_of_slot[k] | ({15{hot[d]}} & state[d].room);
      end
      reach[k] = {1'b0, sum_end[k]} > room_of_slot[k];
      first[k] = reach[k] & ({1'b0, sum_begin[k]} <= room_of_slot[k]);
    end

    for (int d = 0; d < DIES; d++) begin
      logic [15:0]      difference;
      logic             crossing;
      logic [3:0][14:0] wrapped;
      logic [14:0]      stripe;
      logic [14:0]      room_next;
      logic [DIES-1:0]  hot;
      logic [3:0]       rate_hot;
      die_state_t       advanced;

      rate_hot = '0;
      next_class[d] = '0;
      for (int k = 0; k < W; k++) begin
        hot = sum_die_hot[k];
        rate_hot = rate_hot | ({4{hot[d] & first[k]}} & sum_rate_hot[k]);
        next_class[d] = next_class[d] | ({2{hot[d] & first[k]}} & sum_class[k]);
      end
      next_rate_hot[d] = rate_hot;
      next_rate[d] = {rate_hot[3] | rate_hot[2], rate_hot[3] | rate_hot[1]};

      difference = {1'b0, state[d].room} - {2'd0, sum_share[d]};
      crossing = difference[15];

      // Stripe lengths are multiples of 256 units, so the room in the next stripe
      // differs from the difference only in bits 14:8. All four candidates are
      // formed while the crossing slot's rate is still being selected, and the
      // one-hot rate picks one. No rate is hot unless the die crosses.
      room_next = crossing ? 15'd0 : difference[14:0];
      for (int r = 0; r < 4; r++) begin
        stripe = stripe_units(2'(r));
        wrapped[r] = {difference[14:8] + stripe[14:8], difference[7:0]};
        room_next = room_next | ({15{rate_hot[r]}} & wrapped[r]);
      end

      advanced.room = room_next;
      advanced.rate = crossing ? next_rate[d] : state[d].rate;
      advanced.wear_class = crossing ? next_class[d] : state[d].wear_class;
      state_next[d] = advanced;
    end
  end

  logic state_clk;

  ple_clock_gate u_state_gate (
    .clk(clk),
    .en(sum_valid | relay | ~rst_n),
    .test_en(scan_en),
    .gclk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (relay) begin
      state <= relay_state;
    end else begin
      state <= state_next;
    end
  end

  // step stage, the stripes seen before and after the loop
  logic                   step_clk;
  logic [QUEUE_DEPTH-1:0] step_mask;
  logic [W-1:0]           step_reach;
  logic [W-1:0][13:0]     step_begin;
  logic [W-1:0][14:0]     step_room;
  logic [W-1:0]           step_large;
  logic [W-1:0][1:0]      step_class;
  logic [W-1:0][DIES-1:0] step_die_hot;
  logic [DIES-1:0][1:0]   step_open_rate;
  logic [DIES-1:0][1:0]   step_open_class;
  logic [DIES-1:0][14:0]  step_open_offset;
  logic [DIES-1:0][1:0]   step_next_rate;
  logic [DIES-1:0][1:0]   step_next_class;

  ple_clock_gate u_step_gate (
    .clk(clk),
    .en(sum_valid),
    .test_en(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_mask <= sum_mask;
    step_reach <= reach;
    step_begin <= sum_begin;
    step_room <= room_of_slot;
    step_large <= sum_large;
    step_class <= sum_class;
    step_die_hot <= sum_die_hot;
    for (int d = 0; d < DIES; d++) begin
      step_open_rate[d] <= state[d].rate;
      step_open_class[d] <= state[d].wear_class;
      step_open_offset[d] <= stripe_units(state[d].rate) - state[d].room;
    end
    step_next_rate <= next_rate;
    step_next_class <= next_class;
  end

  // placement and codeword position, one unit a slot
  for (genvar k = 0; k < W; k++) begin : g_slot
    ple_layout_slot u_slot (
      .clk(clk),
      .scan_en(scan_en),
      .load(step_valid & |step_die_hot[k]),
      .die_hot(step_die_hot[k]),
      .reach(step_reach[k]),
      .begin_units(step_begin[k]),
      .room(step_room[k]),
      .large_sector(step_large[k]),
      .wear_class(step_class[k]),
      .open_rate(step_open_rate),
      .open_class(step_open_class),
      .open_offset(step_open_offset),
      .next_rate(step_next_rate),
      .next_class(step_next_class),
      .record(slot_record[k])
    );
  end

  // place stage mask
  logic                   place_clk;
  logic [QUEUE_DEPTH-1:0] place_mask;

  ple_clock_gate u_place_gate (
    .clk(clk),
    .en(step_valid),
    .test_en(scan_en),
    .gclk(place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_mask <= step_mask;
  end

  // A record that lands in the cycle of a re-lay needs no kill: the queue clears
  // every laid bit in that cycle and the re-lay writes the entry again.
  assign write_en = {QUEUE_DEPTH{place_valid}} & place_mask;

endmodule
