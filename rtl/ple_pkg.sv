package ple_pkg;

  // sizing
  localparam int LAYOUT_WINDOW = 8;
  localparam int LANES = 8;
  localparam int DIES = 4;
  localparam int CLASSES = 4;
  localparam int QUEUE_DEPTH = 32;
  localparam int TAG_DEPTH = 16;

  // ring: 512 words of 64 bits in four word-interleaved banks
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 128;
  localparam int RING_WORDS = BANKS * BANK_ROWS;
  localparam int RING_PTR_BITS = 10;

  // scan chains
  localparam int LANE_CORE_CHAINS = 8;
  localparam int LANE_SCAN_CHAINS = LANE_CORE_CHAINS + 1;
  localparam int TOP_CORE_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_CORE_CHAINS + 1;

  // footprints: data, 16-byte record and 4-byte CRC, in 4-byte units
  localparam int SMALL_UNITS = 133;
  localparam int LARGE_UNITS = 1029;
  localparam int SMALL_BEATS = 64;
  localparam int LARGE_BEATS = 512;
  localparam int SMALL_WORDS = 67;
  localparam int LARGE_WORDS = 515;

  // descriptor fields
  localparam int DESC_TAG_LSB = 0;
  localparam int DESC_LANE_LSB = 32;
  localparam int DESC_DIE_LSB = 35;
  localparam int DESC_CLASS_LSB = 37;
  localparam int DESC_SIZE_BIT = 39;

  // codeword payload in 4-byte units and in 8-byte words, for rate index r
  function automatic logic [10:0] codeword_units(input logic [1:0] rate);
    codeword_units = 11'd1040 - {5'd0, rate, 4'd0};
  endfunction

  function automatic logic [9:0] codeword_words(input logic [1:0] rate);
    codeword_words = 10'd520 - {5'd0, rate, 3'd0};
  endfunction

  function automatic logic [14:0] stripe_units(input logic [1:0] rate);
    stripe_units = 15'd16640 - {5'd0, rate, 8'd0};
  endfunction

  function automatic logic [10:0] footprint_units(input logic large_sector);
    footprint_units = large_sector ? 11'(LARGE_UNITS) : 11'(SMALL_UNITS);
  endfunction

  function automatic logic [9:0] footprint_words(input logic large_sector);
    footprint_words = large_sector ? 10'(LARGE_WORDS) : 10'(SMALL_WORDS);
  endfunction

  // layout record of one queue entry
  typedef struct packed {
    logic [14:0] start_units;
    logic [15:0] seq;
    logic [1:0]  rate0;
    logic [1:0]  rate1;
    logic        straddle;
    logic        desc_err;
    logic [3:0]  cw0;
    logic [9:0]  word0;
    logic [9:0]  seg0_words;
    logic [9:0]  len_words;
  } layout_rec_t;

  // die context, committed or speculative
  typedef struct packed {
    logic [14:0] offset;
    logic [14:0] stripe_len;
    logic [1:0]  rate;
    logic [1:0]  wear_class;
    logic [15:0] seq;
  } die_ctx_t;

  // channel tag of one sector in the ring
  typedef struct packed {
    logic [9:0] len_words;
    logic [1:0] die;
    logic       rot;
    logic [3:0] cw0;
    logic [9:0] word0;
    logic [1:0] rate0;
    logic [9:0] seg0_words;
    logic [1:0] rate1;
  } chan_tag_t;

  // running state of one die: room left in its open stripe (0 when no stripe
  // is open or it is exactly full) and that stripe's rate and class
  typedef struct packed {
    logic [14:0] room;
    logic [1:0]  rate;
    logic [1:0]  wear_class;
  } die_state_t;

  // layout record as held in a queue entry; the length follows from the size
  // bit and the sequence number from the die's committed state
  typedef struct packed {
    logic [14:0] start_units;
    logic [1:0]  rate0;
    logic [1:0]  rate1;
    logic        straddle;
    logic        desc_err;
    logic [3:0]  cw0;
    logic [9:0]  word0;
    logic [9:0]  seg0_words;
  } entry_record_t;

  // tag queue pointer with wrap bit
  localparam int TAG_PTR_BITS = 5;

  // Gray code of the ring and tag queue pointers
  function automatic logic [RING_PTR_BITS-1:0] ring_to_gray(input logic [RING_PTR_BITS-1:0] count);
    ring_to_gray = count ^ (count >> 1);
  endfunction

  function automatic logic [RING_PTR_BITS-1:0] ring_from_gray(input logic [RING_PTR_BITS-1:0] gray);
    for (int i = 0; i < RING_PTR_BITS; i++) begin
      ring_from_gray[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [TAG_PTR_BITS-1:0] tag_to_gray(input logic [TAG_PTR_BITS-1:0] count);
    tag_to_gray = count ^ (count >> 1);
  endfunction

  function automatic logic [TAG_PTR_BITS-1:0] tag_from_gray(input logic [TAG_PTR_BITS-1:0] gray);
    for (int i = 0; i < TAG_PTR_BITS; i++) begin
      tag_from_gray[i] = ^(gray >> i);
    end
  endfunction

  // top level: buffer slots for each lane, ready margin, gate hold and ID
  localparam int TOP_BEAT_DEPTH = 5;
  localparam int TOP_DESC_DEPTH = 4;
  localparam int TOP_READY_MARGIN = 4;
  localparam int TOP_GATE_HOLD = 7;
  localparam logic [31:0] TOP_ID = 32'h504C_4501;

endpackage
