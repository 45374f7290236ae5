// Self-checking top-level testbench of violet_host.
`timescale 1ns/1ps
`include "vh_model_pkg.sv"

module vh_tb;
  import vh_model_pkg::*;

  // CLOCKS AND RESET
  real period_ns;
  real regclk_period_ns;
  logic clk;
  logic regclk;
  logic rst_n;
  longint cycle;                        // clk cycle now on, counted from time 0
  longint reg_cycle;

  // PORTS
  logic rel_valid;
  logic [47:0] rel_addr;
  logic [31:0] rel_value;
  logic [575:0] ft_in;
  logic [575:0] ft_out;
  logic hub_req_valid;
  logic hub_req_ready;
  logic [47:5] hub_req_addr;
  logic [7:0] hub_req_tag;
  logic hub_rsp_valid;
  logic [7:0] hub_rsp_tag;
  logic [255:0] hub_rsp_data;
  logic db_valid;
  logic db_ready;
  logic [8:0] db_chid;
  logic [23:0] db_put;
  logic reg_req;
  logic reg_wr;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic disp_valid;
  logic disp_ready;
  logic [63:0] disp_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // A derivative's design file names its top by a define, as the RTL does
`ifdef VH_TOP_VIOLET_HOST8
  violet_host8 dut (
`else
  violet_host dut (
`endif
    .clk           (clk),
    .regclk        (regclk),
    .rst_n         (rst_n),
    .rel_valid     (rel_valid),
    .rel_addr      (rel_addr),
    .rel_value     (rel_value),
    .ft_in         (ft_in),
    .ft_out        (ft_out),
    .hub_req_valid (hub_req_valid),
    .hub_req_ready (hub_req_ready),
    .hub_req_addr  (hub_req_addr),
    .hub_req_tag   (hub_req_tag),
    .hub_rsp_valid (hub_rsp_valid),
    .hub_rsp_tag   (hub_rsp_tag),
    .hub_rsp_data  (hub_rsp_data),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_chid       (db_chid),
    .db_put        (db_put),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  host_model model;
  random_source random;
  string test_name;
  int errors;
  int error_prints;
  bit stop_at_failure;                  // $error stops the simulator at once
  longint watchdog_ns;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $time, message);
      if (stop_at_failure)
        $error("%s", message);
    end
  endfunction

  `include "vh_memory.svh"
  `include "vh_drivers.svh"
  `include "vh_scoreboard.svh"
  `include "vh_assertions.svh"
  `include "vh_tests.svh"

  // CLOCK GENERATION
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    regclk_period_ns = 5.0;
    regclk = 0;
    #(1.37);
    forever begin
      #(regclk_period_ns / 2.0);
      regclk = ~regclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge regclk)
    reg_cycle <= reg_cycle + 1;

  // WATCHDOG
  initial begin
    #(1.0);
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    bit [63:0] seed;
    cycle = 0;
    reg_cycle = 0;
    errors = 0;
    error_prints = 0;
    watchdog_ns = 40000;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // The latency run goes on after a failure, so that it still prints its FIGURE lines, and
    // the disable sweeps, so that they name every offset that fails, and park_hold, so that all
    // of its cases run
    stop_at_failure = test_name != "latency" && test_name != "dr10_race" && test_name != "dr10_park_race" &&
                      test_name != "dr10_race_full" && test_name != "dr10_park_race_full" &&
                      test_name != "park_hold";
    random = new(seed);
    model = new();
    bench_defaults();
    watchdog_ns = test_watchdog_ns(test_name);

    $display("vh_tb: test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
    reset_dut(30.0);
    if (run_known(test_name)) begin
      run_start = 1;
      wait (run_done);
    end else begin
      fail($sformatf("no run named %s", test_name));
    end
    finish_checks();

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
