// Byte aligner. It takes the head descriptor, passes the sector's beats,
// then the two record words and the CRC word, one 64-bit word a cycle, and
// rotates each word by 4 bytes when the footprint starts at an odd unit.
// Words are issued only while the ring has room, and once issued they flow
// through the word stage and the output stage without a stall; the CRC
// register runs beside the output stage, so the CRC word follows record word 1
// directly.
module ple_aligner
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sector beats from the input buffer
  input  logic        beat_valid,
  output logic        beat_pop,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  // queue head
  input  logic        head_valid,
  input  logic [63:0] head_desc,
  input  layout_rec_t head_rec,
  output logic        head_take,

  // room in the ring and the tag queue
  input  logic        ring_room,
  input  logic        tag_room,

  // word stage, to the ring write side
  output logic        issue,
  output logic        word_valid,
  output logic        word_rot,
  output logic        word_crc,

  // output stage
  output logic [63:0] wdata,

  output logic        desc_err,
  output logic        frame_err,
  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    RECORD0,
    RECORD1,
    CHECK
  } state_t;

  state_t      state;
  logic [8:0]  beats_left;
  logic        fill;
  logic        discard;
  logic        first;
  logic        frame_bad;

  // descriptor and record of the sector in progress
  logic [63:0] desc_q;
  logic [14:0] start_q;
  logic [15:0] seq_q;
  logic [1:0]  rate0_q;
  logic [1:0]  rate1_q;
  logic        straddle_q;
  logic        desc_err_q;
  logic        rot_q;
  logic        take_gclk;

  logic        data_ready;
  logic        data_issue;
  logic        end_of_data;
  logic        early_last;
  logic        late_last;
  logic [63:0] record1;
  logic [63:0] word_d;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_gclk;
  logic [31:0] crc;
  logic [63:0] out_word;
  logic        out_gclk;

  // issue
  assign head_take = (state == IDLE) & head_valid & tag_room;
  assign data_ready = (state == DATA) & ~discard & (fill | beat_valid);
  assign issue = ring_room & (data_ready | (state == RECORD0) | (state == RECORD1) | (state == CHECK));
  assign data_issue = issue & (state == DATA);
  assign end_of_data = data_issue & (beats_left == 9'd0);
  assign early_last = data_issue & ~fill & beat_last & (beats_left != 9'd0);
  assign late_last = end_of_data & ~fill & ~beat_last;
  assign beat_pop = discard ? beat_valid : data_issue & ~fill;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      beats_left <= '0;
      fill <= 1'b0;
      discard <= 1'b0;
      first <= 1'b0;
      frame_bad <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_take) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (end_of_data) begin
            state <= RECORD0;
          end
        end
        RECORD0: begin
          if (issue) begin
            state <= RECORD1;
          end
        end
        RECORD1: begin
          if (issue) begin
            state <= CHECK;
          end
        end
        default: begin
          if (issue) begin
            state <= IDLE;
          end
        end
      endcase

      if (head_take) begin
        beats_left <= head_desc[DESC_SIZE_BIT] ? 9'(LARGE_BEATS - 1) : 9'(SMALL_BEATS - 1);
      end else if (data_issue) begin
        beats_left <= beats_left - 9'd1;
      end

      if (head_take) begin
        first <= 1'b1;
      end else if (issue) begin
        first <= 1'b0;
      end

      // early last fills with zero, late last drops up to the next last
      if (head_take) begin
        fill <= 1'b0;
      end else if (early_last) begin
        fill <= 1'b1;
      end

      if (late_last) begin
        discard <= 1'b1;
      end else if (beat_valid & beat_last) begin
        discard <= 1'b0;
      end

      if (head_take) begin
        frame_bad <= 1'b0;
      end else if (early_last | late_last) begin
        frame_bad <= 1'b1;
      end
    end
  end

  // taken descriptor
  ple_clock_gate u_take_gate (
    .clk(clk),
    .en(head_take),
    .test_en(scan_en),
    .gclk(take_gclk)
  );

  always_ff @(posedge take_gclk) begin
    desc_q <= head_desc;
    start_q <= head_rec.start_units;
    seq_q <= head_rec.seq;
    rate0_q <= head_rec.rate0;
    rate1_q <= head_rec.rate1;
    straddle_q <= head_rec.straddle;
    desc_err_q <= head_rec.desc_err;
    rot_q <= head_rec.start_units[0];
  end

  assign record1 = {25'd0, frame_bad, desc_err_q, straddle_q, rate1_q, rate0_q, seq_q, 1'b0, start_q};

  always_comb begin
    case (state)
      DATA: word_d = fill ? 64'd0 : beat_data;
      RECORD0: word_d = desc_q;
      RECORD1: word_d = record1;
      default: word_d = 64'd0;
    endcase
  end

  // word stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= issue;
    end
  end

  ple_clock_gate u_word_gate (
    .clk(clk),
    .en(issue),
    .test_en(scan_en),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word_data <= word_d;
    word_first <= first;
    word_crc <= (state == CHECK);
    word_rot <= rot_q;
  end

  // CRC over data and record, alone in its stage
  ple_crc64 u_crc (
    .clk(clk),
    .scan_en(scan_en),
    .en(word_valid & ~word_crc),
    .init(word_first),
    .data(word_data),
    .crc(crc)
  );

  // output stage: CRC insertion and rotation
  assign out_word = word_crc ? {32'd0, ~crc} : word_data;

  ple_clock_gate u_out_gate (
    .clk(clk),
    .en(word_valid),
    .test_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    wdata <= word_rot ? {out_word[31:0], out_word[63:32]} : out_word;
  end

  // error pulses, once per sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_err <= 1'b0;
      frame_err <= 1'b0;
      idle <= 1'b1;
    end else begin
      desc_err <= issue & (state == RECORD1) & desc_err_q;
      frame_err <= issue & (state == RECORD1) & frame_bad;
      idle <= (state == IDLE) & ~head_take & ~discard & ~word_valid & ~issue;
    end
  end

endmodule
