// BILBY-M2L top-level testbench

`timescale 1ns/1ps

`include "m2l_tb_lib.svh"

module bilby_m2l_tb;

  localparam int LANES_TB = 16;
  localparam logic [31:0] ID_VALUE = 32'h4D32_4C00 | LANES_TB;
  localparam real CFG_PERIOD_NS = 4.0;

  // Clocks
  real period_ns = 0.889;
  real core_high_ns = 0.444;
  real core_low_ns = 0.445;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // Ports
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         fac_in_valid = 1'b0;
  logic [8:0]   fac_in_beat = '0;
  logic         fac_in_tag = 1'b0;
  logic [255:0] fac_in_data = '0;
  wire          fac_out_valid;
  wire  [8:0]   fac_out_beat;
  wire          fac_out_tag;
  wire  [255:0] fac_out_data;

  logic         chg_valid = 1'b0;
  logic         chg_first = 1'b0;
  logic [63:0]  chg_data = '0;
  logic [18:0]  chg_desc = '0;
  wire          chg_ready;

  wire          res_valid;
  wire  [63:0]  res_data;
  wire  [15:0]  res_tid;
  wire          res_last;
  logic         res_ready = 1'b0;
  wire  [1:0]   res_free;

  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'b0;
  logic [11:0]  ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  wire          ctl_ack;
  wire  [31:0]  ctl_rdata;

  bilby_m2l dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fac_in_valid  (fac_in_valid),
    .fac_in_beat   (fac_in_beat),
    .fac_in_tag    (fac_in_tag),
    .fac_in_data   (fac_in_data),
    .fac_out_valid (fac_out_valid),
    .fac_out_beat  (fac_out_beat),
    .fac_out_tag   (fac_out_tag),
    .fac_out_data  (fac_out_data),
    .chg_valid     (chg_valid),
    .chg_first     (chg_first),
    .chg_data      (chg_data),
    .chg_desc      (chg_desc),
    .chg_ready     (chg_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tid       (res_tid),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .res_free      (res_free),
    .ctl_req       (ctl_req),
    .ctl_we        (ctl_we),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_ack       (ctl_ack),
    .ctl_rdata     (ctl_rdata)
  );

  string test_name = "workload";
  int seed = 1;

  // Failure log
  int fail_count = 0;

  function automatic void fail(string rule, string msg);
    fail_count++;
    if (fail_count <= 60) $display("CHECK FAIL [%s] at %0.3f ns: %s", rule, $realtime, msg);
    if (fail_count == 60) $display("further failures are counted only");
    if (fail_count >= 2000) begin
      $display("BENCH FAIL %0d check failures, run stopped", fail_count);
      $finish;
    end
  endfunction

  `include "m2l_tb_drivers.svh"
  `include "m2l_tb_monitors.svh"
  `include "m2l_tb_tests.svh"

  // Core clock from +period_ns, cfg clock at 4 ns with its own phase
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.1 || period_ns > 100.0) begin
        $display("BENCH FAIL period_ns %0f out of range", period_ns);
        $finish;
      end
    end
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    $display("core_clk period %0.3f ns, cfg_clk period %0.3f ns", period_ns, CFG_PERIOD_NS);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(1.313);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Test selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    m2l_lib::rng_seed(seed);
    $display("test %s, seed %0d", test_name, seed);
    run_test(test_name);
  end

endmodule
