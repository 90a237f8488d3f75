// Descriptor queue of QUEUE_DEPTH entries with tail, layout and head pointers.
// ple_layout lays accepted entries out against speculative die states and writes
// each record back beside its descriptor. A take by the aligner moves the die's
// committed state past the footprint, which fixes the rate of every stripe that
// it reaches. A rate commit reloads the speculative states from the committed
// ones and lays every untaken entry out again from the head.
module ple_desc_queue
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // tail
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // rate table and change
  input  logic [7:0]  rate_table,
  input  logic        rate_req,
  input  logic [1:0]  rate_req_class,
  input  logic        rate_commit,
  output logic        snap_complete,

  // head, to the aligner
  output logic        head_valid,
  output logic [63:0] head_desc,
  output layout_rec_t head_rec,
  input  logic        head_take,

  output logic        queue_empty
);

  localparam int W = LAYOUT_WINDOW;

  logic                   accept;
  logic                   take;
  logic [5:0]             tail_ptr;
  logic [5:0]             head_ptr;
  logic [5:0]             count;
  logic [5:0]             count_next;
  logic [QUEUE_DEPTH-1:0] laid;
  logic [QUEUE_DEPTH-1:0] taken;

  assign accept = desc_valid & desc_ready;
  assign take = head_take & head_valid;

  // entries
  logic [QUEUE_DEPTH-1:0][63:0]       entry_desc;
  entry_record_t [QUEUE_DEPTH-1:0]    entry_record;
  logic [QUEUE_DEPTH-1:0]             entry_large;
  logic [QUEUE_DEPTH-1:0][1:0]        entry_die;
  logic [QUEUE_DEPTH-1:0][1:0]        entry_class;
  logic [QUEUE_DEPTH-1:0]             write_en;
  entry_record_t [LAYOUT_WINDOW-1:0]  slot_record;

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_entry
    logic          desc_clk;
    logic          record_clk;
    logic [63:0]   desc;
    entry_record_t record;

    ple_clock_gate u_desc_gate (
      .clk(clk),
      .en(accept && tail_ptr[4:0] == 5'(j)),
      .test_en(scan_en),
      .gclk(desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc <= desc_data;
    end

    ple_clock_gate u_record_gate (
      .clk(clk),
      .en(write_en[j]),
      .test_en(scan_en),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= slot_record[j % W];
    end

    assign entry_desc[j] = desc;
    assign entry_record[j] = record;
    assign entry_large[j] = desc[DESC_SIZE_BIT];
    assign entry_die[j] = desc[DESC_DIE_LSB +: 2];
    assign entry_class[j] = desc[DESC_CLASS_LSB +: 2];
  end

  // committed die states and their stripe sequence numbers
  die_state_t [DIES-1:0]  committed;
  die_state_t [DIES-1:0]  committed_next;
  logic [DIES-1:0][15:0]  committed_seq;
  logic [DIES-1:0][15:0]  committed_seq_next;

  // Head register. It loads the head entry once the entry is laid, so an entry
  // reaches the aligner one cycle after its record and the outputs come straight
  // from flops. A take leaves one empty cycle before the next entry.
  logic          head_load;
  logic          head_clk;
  logic [1:0]    load_die;
  entry_record_t head_entry;
  logic [15:0]   head_seq;
  logic [1:0]    head_die;
  logic [1:0]    head_class;
  logic          head_large;

  assign head_load = ~head_valid & laid[head_ptr[4:0]] & ~rate_commit;
  assign load_die = entry_die[head_ptr[4:0]];

  ple_clock_gate u_head_gate (
    .clk(clk),
    .en(head_load),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  // The head entry starts in its die's committed stripe, or in the next one
  // when that stripe has no room left, so its sequence number is not stored.
  logic [DIES-1:0][15:0] start_seq;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      start_seq[d] = committed_seq[d] + {15'd0, committed[d].room == '0};
    end
  end

  always_ff @(posedge head_clk) begin
    head_desc <= entry_desc[head_ptr[4:0]];
    head_entry <= entry_record[head_ptr[4:0]];
    head_seq <= start_seq[load_die];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~rate_commit & ((head_valid & ~head_take) | head_load);
    end
  end

  assign head_die = head_desc[DESC_DIE_LSB +: 2];
  assign head_class = head_desc[DESC_CLASS_LSB +: 2];
  assign head_large = head_desc[DESC_SIZE_BIT];

  always_comb begin
    head_rec.start_units = head_entry.start_units;
    head_rec.seq = head_seq;
    head_rec.rate0 = head_entry.rate0;
    head_rec.rate1 = head_entry.rate1;
    head_rec.straddle = head_entry.straddle;
    head_rec.desc_err = head_entry.desc_err;
    head_rec.cw0 = head_entry.cw0;
    head_rec.word0 = head_entry.word0;
    head_rec.seg0_words = head_entry.seg0_words;
    head_rec.len_words = footprint_words(head_large);
  end

  // committed die states, advanced past each taken footprint
  die_state_t             taken_state;
  logic [15:0]            end_units;
  logic [15:0]            span;
  logic [14:0]            first_stripe;
  logic [14:0]            second_stripe;

  always_comb begin
    first_stripe = stripe_units(head_entry.rate0);
    second_stripe = stripe_units(head_entry.rate1);
    end_units = {1'b0, head_entry.start_units} + {5'd0, footprint_units(head_large)};
    span = {1'b0, first_stripe} + (head_entry.straddle ? {1'b0, second_stripe} : 16'd0);
    taken_state.room = 15'(span - end_units);
    taken_state.rate = head_entry.rate1;
    if (head_entry.straddle || head_entry.start_units == '0) begin
      taken_state.wear_class = head_class;
    end else begin
      taken_state.wear_class = committed[head_die].wear_class;
    end

    committed_next = committed;
    committed_seq_next = committed_seq;
    if (take) begin
      committed_next[head_die] = taken_state;
      committed_seq_next[head_die] = head_seq + {15'd0, head_entry.straddle};
    end
  end

  logic committed_clk;

  ple_clock_gate u_committed_gate (
    .clk(clk),
    .en(take | ~rst_n),
    .test_en(scan_en),
    .gclk(committed_clk)
  );

  // The sequence numbers reset to all ones: no stripe is open and the first
  // stripe opened gets 0.
  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed <= '0;
      committed_seq <= '1;
    end else begin
      committed <= committed_next;
      committed_seq <= committed_seq_next;
    end
  end

  // Rate change notes. A request notes every die whose committed stripe is open
  // in the requested class, taking a footprint taken in the same cycle into
  // account. The note clears once a taken footprint reaches that stripe's end.
  logic [DIES-1:0] noted;
  logic            closes;

  assign closes = take & (head_entry.straddle | (taken_state.room == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noted <= '0;
    end else if (rate_commit) begin
      noted <= '0;
    end else if (rate_req) begin
      for (int d = 0; d < DIES; d++) begin
        noted[d] <= (committed_next[d].room != '0) && (committed_next[d].wear_class == rate_req_class);
      end
    end else if (closes) begin
      for (int d = 0; d < DIES; d++) begin
        if (head_die == 2'(d)) begin
          noted[d] <= 1'b0;
        end
      end
    end
  end

  assign snap_complete = ~|noted;

  // pointers and flags
  always_comb begin
    count = tail_ptr - head_ptr;
    count_next = count + {5'd0, accept} - {5'd0, take};
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      taken[j] = take && head_ptr[4:0] == 5'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      head_ptr <= '0;
      laid <= '0;
      desc_ready <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      tail_ptr <= tail_ptr + {5'd0, accept};
      head_ptr <= head_ptr + {5'd0, take};
      laid <= rate_commit ? '0 : (laid | write_en) & ~taken;
      desc_ready <= count_next != 6'(QUEUE_DEPTH);
      queue_empty <= count_next == '0;
    end
  end

  // layout unit
  ple_layout u_layout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tail_ptr(tail_ptr),
    .entry_large(entry_large),
    .entry_die(entry_die),
    .entry_class(entry_class),
    .rate_table(rate_table),
    .relay(rate_commit),
    .relay_ptr(head_ptr + {5'd0, take}),
    .relay_state(committed_next),
    .write_en(write_en),
    .slot_record(slot_record)
  );

endmodule

