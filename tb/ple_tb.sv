`timescale 1ns/1ps

// Self-checking testbench of ple_top, run with +test=NAME
module ple_tb;

  `include "tb/ple_tb_model.svh"

  localparam int SCAN_CHAINS = ple_pkg::TOP_SCAN_CHAINS;
  localparam int MAX_ENTRIES = 512;
  localparam int CFG_TIMEOUT = 200;

  // ports
  logic         clk_core;
  logic         rst_core_n;
  logic [7:0]   ch_clk;
  logic [7:0]   rst_ch_n;
  logic         cfg_clk;
  logic         rst_cfg_n;
  logic         scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [2:0]   s_axis_tdest;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [7:0]   stat_lane_ready;
  logic [7:0]   stat_desc_ready;
  logic [7:0]   stat_lane_active;
  logic         stat_rate_pending;
  logic         stat_error;
  logic [7:0]   chan_valid;
  logic [7:0]   chan_ready;
  logic [511:0] chan_data;
  logic [63:0]  chan_keep;
  logic [15:0]  chan_die;
  logic [31:0]  chan_cw;
  logic [79:0]  chan_word;
  logic [15:0]  chan_rate;
  logic [7:0]   chan_first;
  logic [7:0]   chan_last;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  ple_top dut (.*);

  // run selection and failure reporting
  string test_name = "workload";
  int errors = 0;
  string first_error = "";
  real watchdog_ns = 60000.0;

  function automatic void fail(input string message);
    string line;
    line = $sformatf("t=%0.3f ns: %s", $realtime, message);
    errors++;
    if (errors == 1) begin
      first_error = line;
    end
    if (errors <= 25) begin
      $display("ERROR [%s] %s", test_name, line);
    end
    if (errors == 25) begin
      $display("BENCH FAIL: %0d errors in run %s, first: %s", errors, test_name, first_error);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s, first: %s", errors, test_name, first_error);
    end
    $finish;
  endtask

  // clocks: ch_clk lanes each at their own phase
  real period_core = 0.888;
  int core_cycle = 0;
  int ch_cycle [LANES];

  initial begin
    clk_core = 0;
    void'($value$plusargs("period_ns=%f", period_core));
    #0.3;
    forever #(period_core / 2.0) clk_core = ~clk_core;
  end

  // Lanes i and i+4 run in opposite phase, so the eight channel clocks share
  // eight edge times a period, which keeps the simulation fast.
  for (genvar g = 0; g < LANES; g++) begin : channel_clock
    initial begin
      ch_clk[g] = 0;
      #(0.05 + 0.278 * (g % 4) + 1.111 * (g / 4));
      forever #1.111 ch_clk[g] = ~ch_clk[g];
    end
  end

  initial begin
    cfg_clk = 0;
    #1.7;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.1f ns in run %s (%0d errors before)", $realtime, test_name, errors);
    $finish;
  end

  // entries of tests/cases/TEST.hex, per lane in sending order
  logic [255:0] entry [LANES][MAX_ENTRIES];
  int entry_count [LANES];
  logic [255:0] file_words [4096];

  task automatic load_entries(input string name);
    string path;
    int lane;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < 4096; i++) begin
      file_words[i] = '1;
    end
    $readmemh(path, file_words);
    for (int l = 0; l < LANES; l++) begin
      entry_count[l] = 0;
    end
    for (int i = 0; i < 4096; i++) begin
      if (file_words[i][255] == 1'b0) begin
        lane = desc_lane(file_words[i][63:0]);
        if (entry_count[lane] < MAX_ENTRIES) begin
          entry[lane][entry_count[lane]] = file_words[i];
          entry_count[lane]++;
        end
      end
    end
    begin
      int total;
      total = 0;
      for (int l = 0; l < LANES; l++) begin
        total += entry_count[l];
      end
      if (total == 0) begin
        fail($sformatf("no entries read from %s", path));
      end
      $display("INFO read %0d entries from %s", total, path);
    end
  endtask

  `include "tb/ple_tb_host.svh"
  `include "tb/ple_tb_check.svh"
  `include "tb/ple_tb_regs.svh"
  `include "tb/ple_tb_runs.svh"

endmodule
