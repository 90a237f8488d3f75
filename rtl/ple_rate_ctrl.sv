// Rate table and rate-change controller. An accepted request first waits for
// every lane clock to run, then sends rate_req to all lanes and ignores their
// done flags until the request has reached them. It commits once every lane
// is done, in reset or out of service, writing the table and pulsing
// rate_commit in the same cycle.
module ple_rate_ctrl
  import ple_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // register write to RATE_REQ
  input  logic             request_write,
  input  logic [1:0]       request_class,
  input  logic [1:0]       request_rate,

  input  logic [LANES-1:0] lane_rate_done,
  input  logic [LANES-1:0] lane_excused,

  output logic [7:0]       rate_table,
  output logic             rate_req,
  output logic [1:0]       rate_req_class,
  output logic             rate_commit,
  output logic             pending,
  output logic             refused,
  output logic [1:0]       last_rate
);

  // Wake covers en_request and the gate enable flop plus one cycle of running
  // clock. Settle covers the lane's three edges before lane_rate_done reflects
  // the request and our own register on it, with a cycle to spare.
  localparam logic [2:0] WAKE_CYCLES = 3'd3;
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  typedef enum logic [1:0] {
    RATE_IDLE,
    RATE_WAKE,
    RATE_SETTLE,
    RATE_WAIT
  } rate_state_t;

  rate_state_t      state;
  logic [2:0]       timer;
  logic [LANES-1:0] done;
  logic             all_done;
  logic [1:0]       request_class_q;

  assign all_done = &(done | lane_excused);
  assign rate_req_class = request_class_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RATE_IDLE;
      timer <= 3'd0;
      done <= '1;
      rate_table <= 8'hE4;
      rate_req <= 1'b0;
      rate_commit <= 1'b0;
      pending <= 1'b0;
      refused <= 1'b0;
      request_class_q <= 2'd0;
      last_rate <= 2'd0;
    end else begin
      done <= lane_rate_done;
      rate_req <= 1'b0;
      rate_commit <= 1'b0;
      refused <= request_write & pending;
      timer <= timer - {2'd0, timer != 3'd0};

      case (state)
        RATE_IDLE: begin
          if (request_write) begin
            state <= RATE_WAKE;
            timer <= WAKE_CYCLES - 3'd1;
            pending <= 1'b1;
            request_class_q <= request_class;
            last_rate <= request_rate;
          end
        end
        RATE_WAKE: begin
          if (timer == 3'd0) begin
            state <= RATE_SETTLE;
            timer <= SETTLE_CYCLES - 3'd1;
            rate_req <= 1'b1;
          end
        end
        RATE_SETTLE: begin
          if (timer == 3'd0) begin
            state <= RATE_WAIT;
          end
        end
        default: begin
          if (all_done) begin
            state <= RATE_IDLE;
            pending <= 1'b0;
            rate_commit <= 1'b1;
            for (int c = 0; c < CLASSES; c++) begin
              if (request_class_q == 2'(c)) begin
                rate_table[2*c +: 2] <= last_rate;
              end
            end
          end
        end
      endcase
    end
  end

endmodule
