// Lane: descriptor queue and layout, byte aligner with CRC, ring write side
// on clk_core, and the ring drain on ch_clk. The four ring banks sit outside
// the lane. Both domains reset on either reset input, and each side clears
// its published pointers only after it has seen the other side in reset.
module ple_lane
  import ple_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ch_clk,
  input  logic         rst_ch_n,

  // scan: chains 0 to 7 on clk_core, chain 8 on ch_clk
  input  logic         scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // sector beats from the gearbox
  input  logic         sec_valid,
  output logic         sec_ready,
  input  logic [63:0]  sec_data,
  input  logic         sec_last,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // rate table and rate change
  input  logic [7:0]   rate_table,
  input  logic         rate_req,
  input  logic [1:0]   rate_req_class,
  input  logic         rate_commit,
  output logic         lane_rate_done,
  output logic         lane_idle,
  output logic         lane_in_reset,
  output logic         lane_desc_err,
  output logic         lane_frame_err,

  // ring SRAM write side (clk_core), one shared data word
  output logic [63:0]  sram_wdata,
  output logic [3:0]   sram_wen,
  output logic [27:0]  sram_waddr,
  output logic [31:0]  sram_wmask,

  // ring SRAM read side (ch_clk)
  output logic [3:0]   sram_ren,
  output logic [27:0]  sram_raddr,
  input  logic [255:0] sram_rdata,

  // channel output (ch_clk)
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

  // resets
  logic raw_rst_n;
  logic core_in_reset;
  logic core_rst_n;
  logic core_stop_n;
  logic core_clear;
  logic ch_in_reset;
  logic ch_rst_n;
  logic ch_stop_n;
  logic ch_clear;

  assign raw_rst_n = rst_core_n & rst_ch_n;

  ple_ring_reset u_core_reset (
    .clk(clk_core),
    .raw_rst_n(raw_rst_n),
    .peer_in_reset(ch_in_reset),
    .in_reset(core_in_reset),
    .rst_n(core_rst_n),
    .stop_n(core_stop_n),
    .clear_pointers(core_clear)
  );

  ple_ring_reset u_ch_reset (
    .clk(ch_clk),
    .raw_rst_n(raw_rst_n),
    .peer_in_reset(core_in_reset),
    .in_reset(ch_in_reset),
    .rst_n(ch_rst_n),
    .stop_n(ch_stop_n),
    .clear_pointers(ch_clear)
  );

  assign lane_in_reset = core_in_reset;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // rate inputs, registered once
  logic [7:0] rate_table_q;
  logic       rate_req_q;
  logic [1:0] rate_req_class_q;
  logic       rate_commit_q;
  logic       table_gclk;
  logic       class_gclk;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rate_req_q <= 1'b0;
      rate_commit_q <= 1'b0;
    end else begin
      rate_req_q <= rate_req;
      rate_commit_q <= rate_commit;
    end
  end

  // the table changes only with a commit, and is followed during reset
  ple_clock_gate u_table_gate (
    .clk(clk_core),
    .en(rate_commit | core_in_reset),
    .test_en(scan_en),
    .gclk(table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    rate_table_q <= rate_table;
  end

  ple_clock_gate u_class_gate (
    .clk(clk_core),
    .en(rate_req),
    .test_en(scan_en),
    .gclk(class_gclk)
  );

  always_ff @(posedge class_gclk) begin
    rate_req_class_q <= rate_req_class;
  end

  // input buffers
  logic        queue_desc_valid;
  logic        queue_desc_ready;
  logic [63:0] queue_desc_data;
  logic        desc_empty;
  logic        beat_valid;
  logic        beat_pop;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_empty;

  ple_aligner_skid #(
    .WIDTH(64)
  ) u_desc_skid (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .stop_n(core_stop_n),
    .scan_en(scan_en),
    .in_valid(desc_valid),
    .in_ready(desc_ready),
    .in_data(desc_data),
    .out_valid(queue_desc_valid),
    .out_ready(queue_desc_ready),
    .out_data(queue_desc_data),
    .empty(desc_empty)
  );

  ple_aligner_skid #(
    .WIDTH(65)
  ) u_beat_skid (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .stop_n(core_stop_n),
    .scan_en(scan_en),
    .in_valid(sec_valid),
    .in_ready(sec_ready),
    .in_data({sec_last, sec_data}),
    .out_valid(beat_valid),
    .out_ready(beat_pop),
    .out_data({beat_last, beat_data}),
    .empty(beat_empty)
  );

  // descriptor queue and layout
  logic        snap_complete;
  logic        head_valid;
  logic [63:0] head_desc;
  layout_rec_t head_rec;
  logic        head_take;
  logic        queue_empty;

  ple_desc_queue u_queue (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_valid(queue_desc_valid),
    .desc_ready(queue_desc_ready),
    .desc_data(queue_desc_data),
    .rate_table(rate_table_q),
    .rate_req(rate_req_q),
    .rate_req_class(rate_req_class_q),
    .rate_commit(rate_commit_q),
    .snap_complete(snap_complete),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_rec(head_rec),
    .head_take(head_take),
    .queue_empty(queue_empty)
  );

  // aligner
  logic ring_room;
  logic tag_room;
  logic issue;
  logic word_valid;
  logic word_rot;
  logic word_crc;
  logic aligner_idle;

  ple_aligner u_aligner (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_pop(beat_pop),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_rec(head_rec),
    .head_take(head_take),
    .ring_room(ring_room),
    .tag_room(tag_room),
    .issue(issue),
    .word_valid(word_valid),
    .word_rot(word_rot),
    .word_crc(word_crc),
    .wdata(sram_wdata),
    .desc_err(lane_desc_err),
    .frame_err(lane_frame_err),
    .idle(aligner_idle)
  );

  // ring write side and tag queue
  chan_tag_t                        take_tag;
  chan_tag_t [TAG_DEPTH-1:0]        tag_entries;
  logic [RING_PTR_BITS-1:0]         write_gray;
  logic [TAG_PTR_BITS-1:0]          tag_write_gray;
  logic [RING_PTR_BITS-1:0]         read_gray;
  logic [TAG_PTR_BITS-1:0]          tag_read_gray;
  logic [11:0]                      taken_end;
  logic [11:0]                      read_count;
  logic                             ring_idle;

  assign take_tag.len_words = footprint_words(head_desc[DESC_SIZE_BIT]);
  assign take_tag.die = head_desc[DESC_DIE_LSB +: 2];
  assign take_tag.rot = head_rec.start_units[0];
  assign take_tag.cw0 = head_rec.cw0;
  assign take_tag.word0 = head_rec.word0;
  assign take_tag.rate0 = head_rec.rate0;
  assign take_tag.seg0_words = head_rec.seg0_words;
  assign take_tag.rate1 = head_rec.rate1;

  ple_ring_wr u_ring_wr (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_reset(core_in_reset),
    .clear_pointers(core_clear),
    .issue(issue),
    .word_valid(word_valid),
    .word_rot(word_rot),
    .word_crc(word_crc),
    .ring_room(ring_room),
    .tag_room(tag_room),
    .take(head_take),
    .take_tag(take_tag),
    .sram_wen(sram_wen),
    .sram_waddr(sram_waddr),
    .sram_wmask(sram_wmask),
    .write_gray(write_gray),
    .tag_write_gray(tag_write_gray),
    .tag_entries(tag_entries),
    .read_gray(read_gray),
    .tag_read_gray(tag_read_gray),
    .taken_end(taken_end),
    .read_count(read_count),
    .idle(ring_idle)
  );

  // drain
  ple_drain u_drain (
    .clk(ch_clk),
    .rst_n(ch_rst_n),
    .stop_n(ch_stop_n),
    .scan_en(scan_en),
    .in_reset(ch_in_reset),
    .clear_pointers(ch_clear),
    .write_gray(write_gray),
    .tag_write_gray(tag_write_gray),
    .tag_entries(tag_entries),
    .read_gray(read_gray),
    .tag_read_gray(tag_read_gray),
    .sram_ren(sram_ren),
    .sram_raddr(sram_raddr),
    .sram_rdata(sram_rdata),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_data(chan_data),
    .chan_keep(chan_keep),
    .chan_die(chan_die),
    .chan_cw(chan_cw),
    .chan_word(chan_word),
    .chan_rate(chan_rate),
    .chan_first(chan_first),
    .chan_last(chan_last)
  );

  // rate change done
  // The target is the end of every sector taken when the noted stripes are
  // complete, so the last words of those stripes have left the ring once
  // the read count reaches it. Taken sectors are waited for even when
  // snap_complete never falls, because a noted stripe can complete in the
  // cycles before snap_complete shows the request.
  typedef enum logic [2:0] {
    RATE_IDLE,
    RATE_NOTE,
    RATE_SNAP,
    RATE_WAIT,
    RATE_DRAIN
  } rate_state_t;

  rate_state_t rate_state;
  logic [11:0] drain_target;
  logic [11:0] taken_distance;
  logic [11:0] target_distance;
  logic        taken_drained;
  logic        target_drained;

  assign taken_distance = taken_end - read_count;
  assign target_distance = drain_target - read_count;

  // Both tests are registered. The taken test is dropped in the cycle after a
  // take and the target test in the cycle after the target is loaded, so
  // neither can answer for a target that has since moved.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      taken_drained <= 1'b0;
      target_drained <= 1'b0;
    end else begin
      taken_drained <= ~head_take & ((taken_distance == 12'd0) | taken_distance[11]);
      target_drained <= (rate_state == RATE_DRAIN) & ((target_distance == 12'd0) | target_distance[11]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rate_state <= RATE_IDLE;
      lane_rate_done <= 1'b1;
      drain_target <= '0;
    end else if (rate_commit_q) begin
      rate_state <= RATE_IDLE;
      lane_rate_done <= 1'b1;
    end else if (rate_req_q) begin
      rate_state <= RATE_NOTE;
    end else begin
      case (rate_state)
        RATE_NOTE: begin
          rate_state <= RATE_SNAP;
        end
        RATE_SNAP, RATE_WAIT: begin
          if (snap_complete) begin
            drain_target <= taken_end;
            lane_rate_done <= taken_drained;
            if (taken_drained) begin
              rate_state <= RATE_IDLE;
            end else begin
              rate_state <= RATE_DRAIN;
            end
          end else begin
            rate_state <= RATE_WAIT;
            lane_rate_done <= 1'b0;
          end
        end
        RATE_DRAIN: begin
          if (target_drained) begin
            rate_state <= RATE_IDLE;
            lane_rate_done <= 1'b1;
          end
        end
        default: begin
          rate_state <= RATE_IDLE;
        end
      endcase
    end
  end

  // idle
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lane_idle <= 1'b0;
    end else begin
      lane_idle <= queue_empty & aligner_idle & ring_idle & desc_empty & beat_empty & (rate_state == RATE_IDLE);
    end
  end

endmodule
