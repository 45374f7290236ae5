// Scan flush of the layout netlist: a pattern through every chain in shift mode.
`timescale 1ns/1ps

module scan_flush_tb;
  // CHAINS
  // CHAINS, CHAIN_ELEMENTS, CHAIN_FLOPS, CHAIN_LATCHES, MAX_ELEMENTS and MAX_FLOPS, from the chain list.
  `include "flush_chains.svh"

  localparam int PORTS = 16;                      // width of scan_in in the RTL
  localparam real PERIOD_NS = 10.0;               // shift clock of the shift constraints
  localparam int PATTERN_BITS = 2 * MAX_ELEMENTS + 64;
  localparam int CYCLES = MAX_FLOPS + PATTERN_BITS;

  // PORTS
  logic shift_clock;
  logic rst_n;
  logic scan_en;
  logic [PORTS-1:0] scan_in;
  wire [PORTS-1:0] scan_out;

  violet_host dut (
    .clk           (shift_clock),
    .regclk        (shift_clock),
    .rst_n         (rst_n),
    .rel_valid     (1'b0),
    .rel_addr      (48'd0),
    .rel_value     (32'd0),
    .ft_in         (576'd0),
    .ft_out        (),
    .hub_req_valid (),
    .hub_req_ready (1'b0),
    .hub_req_addr  (),
    .hub_req_tag   (),
    .hub_rsp_valid (1'b0),
    .hub_rsp_tag   (8'd0),
    .hub_rsp_data  (256'd0),
    .db_valid      (1'b0),
    .db_ready      (),
    .db_chid       (9'd0),
    .db_put        (24'd0),
    .reg_req       (1'b0),
    .reg_wr        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .reg_err       (),
    .disp_valid    (),
    .disp_ready    (1'b0),
    .disp_data     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // One xorshift sequence a chain, each from its own seed.
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][CYCLES];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CLOCK
  // clk and regclk come from one source, low in the first half of each cycle.
  initial begin
    shift_clock = 1'b0;
    forever begin
      #(PERIOD_NS / 2 * 1ns) shift_clock = ~shift_clock;
    end
  end

  // WATCHDOG
  // Twice the shift time, or +watchdog_ns=N.
  real watchdog_ns;

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 2.0 * CYCLES * PERIOD_NS;
    #(watchdog_ns * 1ns);
    $display("FLUSH FAIL: watchdog at %0t, %0d cycles expected", $time, CYCLES);
    $fatal(1, "watchdog");
  end

  // SHIFT
  // scan_in changes 1 ns into the low phase; scan_out is sampled 1 ns before the rising edge,
  // where it shows the chain's last flop after the previous edge. A chain of F flops then shows
  // at cycle c the bit sent at cycle c - F, inverted when F is odd.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic expected;
  int failed;
  string line;

  initial begin
    if (CHAINS != PORTS) begin
      $display("FLUSH FAIL: the chain list has %0d chains, scan_in has %0d bits", CHAINS, PORTS);
      $fatal(1, "chain count");
    end
    // rst_n only reaches D pins through the synchronisers, and no flop has an asynchronous reset.
    // It is held inactive, as the tester holds it in shift.
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * (chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #((PERIOD_NS / 2 - 2.0) * 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_FLOPS[chain]) begin
          expected = sent[chain][cycle - CHAIN_FLOPS[chain]] ^ CHAIN_FLOPS[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      @(negedge shift_clock);
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      line = $sformatf("chain %2d: length %4d (%4d flops, %0d latch), inverting %0d, bits checked %4d, mismatches %4d",
                       chain, CHAIN_ELEMENTS[chain], CHAIN_FLOPS[chain], CHAIN_LATCHES[chain],
                       CHAIN_FLOPS[chain] % 2, checked[chain], mismatches[chain]);
      if (first_bad[chain] >= 0) line = $sformatf("%s, first at cycle %0d", line, first_bad[chain]);
      $display("%s", line);
      if (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $display("FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "flush");
    end
    $display("FLUSH PASS: %0d chains, %0d cycles at %.1f ns", CHAINS, CYCLES, PERIOD_NS);
    $finish;
  end
endmodule
