// Ring drain on the channel clock. Each cycle it can read the next ring word
// from bank rp mod 4, row rp / 4, tag it from the current sector's tag and
// pass it to a four-entry output buffer. Reads are issued against credits of
// that buffer, so the two cycles of read latency are covered and a word
// leaves on every cycle that chan_ready is high. The next sector's tag is
// loaded as the last word of a sector is read, which keeps sectors back to back.
module ple_drain
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop_n,
  input  logic        scan_en,
  input  logic        in_reset,
  input  logic        clear_pointers,

  // crossings from and to the write side
  input  logic [RING_PTR_BITS-1:0] write_gray,
  input  logic [TAG_PTR_BITS-1:0]  tag_write_gray,
  input  chan_tag_t [TAG_DEPTH-1:0] tag_entries,
  output logic [RING_PTR_BITS-1:0] read_gray,
  output logic [TAG_PTR_BITS-1:0]  tag_read_gray,

  // bank reads, data one cycle after the enable
  output logic [3:0]   sram_ren,
  output logic [27:0]  sram_raddr,
  input  logic [255:0] sram_rdata,

  // channel
  output logic         chan_valid,
  input  logic         chan_ready,
  output logic [63:0]  chan_data,
  output logic [7:0]   chan_keep,
  output logic [1:0]   chan_die,
  output logic [3:0]   chan_cw,
  output logic [9:0]   chan_word,
  output logic [1:0]   chan_rate,
  output logic         chan_first,
  output logic         chan_last
);

  // tag and position of one word
  typedef struct packed {
    logic       head_partial;
    logic       tail_partial;
    logic [1:0] die;
    logic [3:0] cw;
    logic [9:0] word;
    logic [1:0] rate;
    logic       first;
    logic       last;
  } word_tag_t;

  localparam int SLOTS = 4;

  // write pointers
  logic [RING_PTR_BITS-1:0] write_gray_sync;
  logic [TAG_PTR_BITS-1:0]  tag_write_gray_sync;
  logic [RING_PTR_BITS-1:0] write_ptr;
  logic [TAG_PTR_BITS-1:0]  tag_write_ptr;

  ple_sync #(
    .WIDTH(RING_PTR_BITS)
  ) u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  ple_sync #(
    .WIDTH(TAG_PTR_BITS)
  ) u_tag_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tag_write_gray),
    .q(tag_write_gray_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      tag_write_ptr <= '0;
    end else begin
      write_ptr <= ring_from_gray(write_gray_sync);
      tag_write_ptr <= tag_from_gray(tag_write_gray_sync);
    end
  end

  // current sector
  logic                     current_valid;
  logic [9:0]               words_left;
  logic [3:0]               cw;
  logic [9:0]               word;
  logic [1:0]               rate;
  logic [1:0]               next_rate;
  logic [1:0]               die;
  logic                     rot;
  logic                     first;
  logic [RING_PTR_BITS-1:0] read_ptr;
  logic [TAG_PTR_BITS-1:0]  tag_read_ptr;
  logic [2:0]               credits_used;

  logic      pop;
  logic      words_ready;
  logic      tag_ready;
  logic      credit;
  logic      read;
  logic      last_word;
  logic      load;
  logic      codeword_end;
  chan_tag_t next_tag;
  word_tag_t read_tag;

  assign pop = chan_valid & chan_ready;
  assign words_ready = read_ptr != write_ptr;
  assign tag_ready = tag_read_ptr != tag_write_ptr;
  assign credit = (credits_used != 3'(SLOTS)) | pop;
  assign read = current_valid & words_ready & credit;
  assign last_word = words_left == 10'd1;
  assign load = tag_ready & (~current_valid | (read & last_word));
  assign codeword_end = word == codeword_words(rate) - 10'd1;
  assign next_tag = tag_entries[tag_read_ptr[TAG_PTR_BITS-2:0]];

  assign read_tag.head_partial = first & rot;
  assign read_tag.tail_partial = last_word & ~rot;
  assign read_tag.die = die;
  assign read_tag.cw = cw;
  assign read_tag.word = word;
  assign read_tag.rate = rate;
  assign read_tag.first = first;
  assign read_tag.last = last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      read_ptr <= '0;
      tag_read_ptr <= '0;
      credits_used <= '0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
      end else if (read & last_word) begin
        current_valid <= 1'b0;
      end
      read_ptr <= read_ptr + RING_PTR_BITS'(read);
      tag_read_ptr <= tag_read_ptr + TAG_PTR_BITS'(load);
      credits_used <= credits_used + 3'(read) - 3'(pop);
    end
  end

  // sector position, advanced per word read
  logic position_gclk;

  ple_clock_gate u_position_gate (
    .clk(clk),
    .en(load | read),
    .test_en(scan_en),
    .gclk(position_gclk)
  );

  always_ff @(posedge position_gclk) begin
    if (load) begin
      words_left <= next_tag.len_words;
      cw <= next_tag.cw0;
      word <= next_tag.word0;
      rate <= next_tag.rate0;
      next_rate <= next_tag.rate1;
      die <= next_tag.die;
      rot <= next_tag.rot;
      first <= 1'b1;
    end else begin
      words_left <= words_left - 10'd1;
      first <= 1'b0;
      if (codeword_end) begin
        word <= '0;
        cw <= cw + 4'd1;
        if (cw == 4'd15) begin
          rate <= next_rate;
        end
      end else begin
        word <= word + 10'd1;
      end
    end
  end

  // read stage
  logic [1:0] read_bank;
  logic       read_valid;
  word_tag_t  read_tag_q;
  logic [1:0] data_bank;
  logic       data_valid;
  word_tag_t  data_tag;
  logic [6:0] read_row;
  logic       read_gclk;
  logic       data_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ren <= '0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sram_ren <= {3'd0, read} << read_ptr[1:0];
      read_valid <= read;
      data_valid <= read_valid;
    end
  end

  ple_clock_gate u_read_gate (
    .clk(clk),
    .en(read | ~rst_n),
    .test_en(scan_en),
    .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (!rst_n) begin
      read_row <= '0;
    end else begin
      read_row <= read_ptr[8:2];
    end
    read_bank <= read_ptr[1:0];
    read_tag_q <= read_tag;
  end

  assign sram_raddr = {BANKS{read_row}};

  // data stage
  ple_clock_gate u_data_gate (
    .clk(clk),
    .en(read_valid),
    .test_en(scan_en),
    .gclk(data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_bank <= read_bank;
    data_tag <= read_tag_q;
  end

  // words read so far, published once the bank has been read
  logic [RING_PTR_BITS-1:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= read_done + RING_PTR_BITS'(read_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_pointers) begin
      read_gray <= '0;
      tag_read_gray <= '0;
    end else if (!in_reset) begin
      read_gray <= ring_to_gray(read_done);
      tag_read_gray <= tag_to_gray(tag_read_ptr);
    end
  end

  // output buffer
  logic [63:0]      slot_data [SLOTS];
  word_tag_t        slot_tag [SLOTS];
  logic [1:0]       slot_write;
  logic [1:0]       slot_read;
  logic [2:0]       slot_count;
  logic [2:0]       slot_count_next;
  logic [63:0]      bank_data;
  word_tag_t        out_tag;

  assign bank_data = sram_rdata[64*data_bank +: 64];
  assign slot_count_next = slot_count + 3'(data_valid) - 3'(pop);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_gclk;
    logic [63:0] data_q;
    word_tag_t   tag_q;

    ple_clock_gate u_slot_gate (
      .clk(clk),
      .en(data_valid & (slot_write == 2'(s))),
      .test_en(scan_en),
      .gclk(slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      data_q <= bank_data;
      tag_q <= data_tag;
    end

    assign slot_data[s] = data_q;
    assign slot_tag[s] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
      slot_count <= '0;
    end else begin
      slot_write <= slot_write + 2'(data_valid);
      slot_read <= slot_read + 2'(pop);
      slot_count <= slot_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      chan_valid <= 1'b0;
    end else begin
      chan_valid <= slot_count_next != 3'd0;
    end
  end

  // channel fields
  assign out_tag = slot_tag[slot_read];
  assign chan_data = slot_data[slot_read];
  assign chan_keep = {{4{~out_tag.tail_partial}}, {4{~out_tag.head_partial}}};
  assign chan_die = out_tag.die;
  assign chan_cw = out_tag.cw;
  assign chan_word = out_tag.word;
  assign chan_rate = out_tag.rate;

  // Qualified by chan_valid, so that the two flags are known after reset
  // while the output buffer still holds no word.
  assign chan_first = chan_valid & out_tag.first;
  assign chan_last = chan_valid & out_tag.last;

endmodule
