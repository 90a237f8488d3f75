// Ring write side. It turns each aligned word into bank writes (a rotated
// word writes bytes 4 to 7 of ring word j and bytes 0 to 3 of word j+1, each
// bank with its own row and byte mask), counts completed words and publishes
// that count to the drain in Gray code. It also holds the tag queue, whose
// entries the drain reads under the synchronized tag pointer.
module ple_ring_wr
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_reset,
  input  logic        clear_pointers,

  // aligner
  input  logic        issue,
  input  logic        word_valid,
  input  logic        word_rot,
  input  logic        word_crc,
  output logic        ring_room,
  output logic        tag_room,

  // sector taken from the queue
  input  logic        take,
  input  chan_tag_t   take_tag,

  // bank writes
  output logic [3:0]  sram_wen,
  output logic [27:0] sram_waddr,
  output logic [31:0] sram_wmask,

  // crossings to and from the drain
  output logic [RING_PTR_BITS-1:0] write_gray,
  output logic [TAG_PTR_BITS-1:0]  tag_write_gray,
  output chan_tag_t [TAG_DEPTH-1:0] tag_entries,
  input  logic [RING_PTR_BITS-1:0] read_gray,
  input  logic [TAG_PTR_BITS-1:0]  tag_read_gray,

  // drained test for rate changes
  output logic [11:0] taken_end,
  output logic [11:0] read_count,

  output logic        idle
);

  logic [RING_PTR_BITS-1:0] issue_ptr;
  logic [RING_PTR_BITS-1:0] fill_ptr;
  logic [RING_PTR_BITS-1:0] write_ptr;
  logic [RING_PTR_BITS-1:0] read_sync;
  logic [RING_PTR_BITS-1:0] read_ptr;
  logic [RING_PTR_BITS-1:0] used;
  logic [TAG_PTR_BITS-1:0]  tag_write_ptr;
  logic [TAG_PTR_BITS-1:0]  tag_read_sync;
  logic [TAG_PTR_BITS-1:0]  tag_read_ptr;
  logic                     write_valid;
  logic                     publish_pending;

  // issue pointer and full test
  // A beat may touch word issue_ptr + 1, and one more beat can be issued
  // before this flag is seen, so the flag keeps two words in reserve.
  assign used = issue_ptr - read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= '0;
      ring_room <= 1'b0;
    end else begin
      issue_ptr <= issue_ptr + RING_PTR_BITS'(issue);
      ring_room <= used < RING_PTR_BITS'(RING_WORDS - 2);
    end
  end

  // bank write
  logic [RING_PTR_BITS-1:0] high_ptr;
  logic [1:0]  low_bank;
  logic [1:0]  high_bank;
  logic [7:0]  low_mask;
  logic        split;
  logic [3:0]  wen_d;
  logic [27:0] waddr_d;
  logic [31:0] wmask_d;
  logic        write_gclk;

  assign high_ptr = fill_ptr + 1'b1;
  assign low_bank = fill_ptr[1:0];
  assign high_bank = high_ptr[1:0];
  assign split = word_rot & ~word_crc;

  always_comb begin
    if (word_rot) begin
      low_mask = 8'hF0;
    end else if (word_crc) begin
      low_mask = 8'h0F;
    end else begin
      low_mask = 8'hFF;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign wen_d[b] = word_valid & ((low_bank == 2'(b)) | (split & (high_bank == 2'(b))));
    assign waddr_d[7*b +: 7] = (low_bank == 2'(b)) ? fill_ptr[8:2] : high_ptr[8:2];
    assign wmask_d[8*b +: 8] = (low_bank == 2'(b)) ? low_mask : 8'h0F;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr <= '0;
      sram_wen <= '0;
      write_valid <= 1'b0;
      write_ptr <= '0;
      publish_pending <= 1'b0;
    end else begin
      fill_ptr <= fill_ptr + RING_PTR_BITS'(word_valid);
      sram_wen <= wen_d;
      write_valid <= word_valid;
      write_ptr <= write_ptr + RING_PTR_BITS'(write_valid);
      publish_pending <= write_valid;
    end
  end

  // bank rows and masks, cleared in reset so that no SRAM pin is unknown
  ple_clock_gate u_write_gate (
    .clk(clk),
    .en(word_valid | ~rst_n),
    .test_en(scan_en),
    .gclk(write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (!rst_n) begin
      sram_waddr <= '0;
      sram_wmask <= '0;
    end else begin
      sram_waddr <= waddr_d;
      sram_wmask <= wmask_d;
    end
  end

  // published pointers are held through reset until the drain is in reset too
  always_ff @(posedge clk) begin
    if (clear_pointers) begin
      write_gray <= '0;
      tag_write_gray <= '0;
    end else if (!in_reset) begin
      write_gray <= ring_to_gray(write_ptr);
      tag_write_gray <= tag_to_gray(tag_write_ptr);
    end
  end

  // read pointers from the drain
  logic [RING_PTR_BITS-1:0] read_gray_sync;
  logic [TAG_PTR_BITS-1:0]  tag_read_gray_sync;

  ple_sync #(
    .WIDTH(RING_PTR_BITS)
  ) u_read_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  ple_sync #(
    .WIDTH(TAG_PTR_BITS)
  ) u_tag_read_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tag_read_gray),
    .q(tag_read_gray_sync)
  );

  logic [1:0]               read_wraps;
  logic                     read_wrap;

  assign read_sync = ring_from_gray(read_gray_sync);
  assign read_wrap = read_ptr[RING_PTR_BITS-1] & ~read_sync[RING_PTR_BITS-1];
  assign tag_read_sync = tag_from_gray(tag_read_gray_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      tag_read_ptr <= '0;
      read_wraps <= '0;
    end else begin
      read_ptr <= read_sync;
      tag_read_ptr <= tag_read_sync;
      read_wraps <= read_wraps + 2'(read_wrap);
    end
  end

  // read pointer extended by its wraps, to compare with taken_end
  assign read_count = {read_wraps, read_ptr};

  // tag queue
  // The room flag lags a take by a cycle, which is safe because the aligner
  // takes at most one descriptor in 68 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_room <= 1'b0;
    end else begin
      tag_room <= (tag_write_ptr ^ tag_read_ptr) != {1'b1, {(TAG_PTR_BITS - 1){1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_ptr <= '0;
      taken_end <= '0;
    end else if (take) begin
      tag_write_ptr <= tag_write_ptr + 1'b1;
      taken_end <= taken_end + 12'(take_tag.len_words);
    end
  end

  for (genvar e = 0; e < TAG_DEPTH; e++) begin : g_tag
    logic      tag_gclk;
    chan_tag_t entry;

    ple_clock_gate u_tag_gate (
      .clk(clk),
      .en(take & (tag_write_ptr[TAG_PTR_BITS-2:0] == (TAG_PTR_BITS - 1)'(e))),
      .test_en(scan_en),
      .gclk(tag_gclk)
    );

    always_ff @(posedge tag_gclk) begin
      entry <= take_tag;
    end

    assign tag_entries[e] = entry;
  end

  assign idle = ~word_valid & ~write_valid & ~publish_pending;

endmodule
