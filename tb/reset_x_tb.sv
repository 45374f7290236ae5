// Four-state reset check: no control output of violet_host is unknown after reset.
`timescale 1ns/100fs

// The block under test; a wrapper with the same ports may replace it
`ifndef XRESET_DUT
`define XRESET_DUT violet_host
`endif

module reset_x_tb;

  // TIMES
  // Periods and reset length: Violet-HOST interface, Clocks and reset
  localparam real CLK_NS = 1.111;
  localparam real REGCLK_NS = 5.0;
  localparam real REGCLK_START_NS = 1.37;   // regclk is asynchronous to clk
  localparam real RESET_NS = 20.0;          // 4 regclk cycles, the least allowed
  localparam int QUIET_EDGES = 3;           // synchronizer and output flop, after rst_n falls
  localparam int LEAVE_EDGES = 2;           // synchronizer, after rst_n rises
  localparam int CORE_CYCLES = 1000;        // clk cycles checked after reset
  localparam int REG_CYCLES = 200;          // regclk cycles checked after reset
  localparam real WATCHDOG_NS = 3000.0;
  localparam int PRINTS = 10;               // $error lines per output

  // PORTS
  logic clk;
  logic regclk;
  logic rst_n;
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

  `XRESET_DUT dut (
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

  // IDLE INPUTS
  // Valids low, readies high as an idle neighbour holds them, data at 0
  initial begin
    rel_valid = 1'b0;
    rel_addr = '0;
    rel_value = '0;
    ft_in = '0;
    hub_req_ready = 1'b1;
    hub_rsp_valid = 1'b0;
    hub_rsp_tag = '0;
    hub_rsp_data = '0;
    db_valid = 1'b0;
    db_chid = '0;
    db_put = '0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    disp_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    regclk = 1'b0;
    #(REGCLK_START_NS);
    forever #(REGCLK_NS / 2.0) regclk = ~regclk;
  end

  // RESET
  initial begin
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  end

  // DOMAIN PHASES
  // WAKING: rst_n has not yet reached the outputs. QUIET: in reset, outputs 0. RUNNING: out of reset.
  typedef enum logic [1:0] {WAKING, QUIET, RUNNING} phase_t;

  phase_t core_phase = WAKING;
  phase_t reg_phase = WAKING;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;

  // Nonblocking, so a check at the same edge sees the phase of the cycle that ends there
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      if (core_low_edges >= QUIET_EDGES) core_phase <= QUIET;
    end else if (core_phase != WAKING) begin
      core_high_edges = core_high_edges + 1;
      if (core_high_edges >= LEAVE_EDGES) core_phase <= RUNNING;
    end
  end

  always @(posedge regclk) begin
    if (!rst_n) begin
      reg_low_edges = reg_low_edges + 1;
      if (reg_low_edges >= QUIET_EDGES) reg_phase <= QUIET;
    end else if (reg_phase != WAKING) begin
      reg_high_edges = reg_high_edges + 1;
      if (reg_high_edges >= LEAVE_EDGES) reg_phase <= RUNNING;
    end
  end

  // CONTROL OUTPUTS
  // Data outputs, unchecked: hub_req_addr, hub_req_tag, disp_data, reg_rdata, ft_out, scan_out
  localparam int CONTROLS = 5;
  localparam string NAMES[CONTROLS] = '{"hub_req_valid", "db_ready", "disp_valid", "reg_ack", "reg_err"};
  localparam bit IS_REG[CONTROLS] = '{0, 0, 0, 1, 1};

  logic [CONTROLS-1:0] control;
  assign control = {reg_err, reg_ack, disp_valid, db_ready, hub_req_valid};

  int errors = 0;
  int quiet_checks[CONTROLS] = '{default: 0};
  int quiet_faults[CONTROLS] = '{default: 0};
  int running_checks[CONTROLS] = '{default: 0};
  int running_faults[CONTROLS] = '{default: 0};
  realtime known_ns[CONTROLS] = '{default: -1.0};
  bit start_unknown[2] = '{0, 0};          // clk domain, regclk domain
  longint edges = 0;

  // The first PRINTS faults of each output in each phase are printed
  function automatic void fault(int i, int count, string message);
    errors++;
    if (count <= PRINTS) $error("XRESET %s %s at %0.3f ns", NAMES[i], message, $realtime);
  endfunction

  // One check of every control output against its domain's phase
  function automatic void check(string edge_name);
    phase_t phase;
    edges++;
    for (int i = 0; i < CONTROLS; i++) begin
      phase = IS_REG[i] ? reg_phase : core_phase;
      if (known_ns[i] < 0.0 && !$isunknown(control[i])) known_ns[i] = $realtime;
      case (phase)
        QUIET: begin
          quiet_checks[i]++;
          if (control[i] !== 1'b0) begin
            quiet_faults[i]++;
            fault(i, quiet_faults[i], $sformatf("is %b during reset (%s)", control[i], edge_name));
          end
        end
        RUNNING: begin
          running_checks[i]++;
          if ($isunknown(control[i])) begin
            running_faults[i]++;
            fault(i, running_faults[i], $sformatf("is %b after reset (%s)", control[i], edge_name));
          end
        end
        default: begin
          // Power-up: flop outputs unknown until rst_n arrives
          if ($isunknown(control[i])) start_unknown[IS_REG[i]] = 1'b1;
        end
      endcase
    end
  endfunction

  always @(posedge clk) check("clk rise");
  always @(negedge clk) check("clk fall");
  always @(posedge regclk) check("regclk rise");
  always @(negedge regclk) check("regclk fall");

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $error("XRESET watchdog: run still going at %0t", $realtime);
    $display("XRESET FAIL");
    $finish;
  end

  // MAIN
  int core_running = 0;
  int reg_running = 0;

  always @(posedge clk) if (core_phase == RUNNING) core_running++;
  always @(posedge regclk) if (reg_phase == RUNNING) reg_running++;

  initial begin
    string unknown_data;
    wait (core_running >= CORE_CYCLES && reg_running >= REG_CYCLES);

    // Every output must have been checked in both phases
    for (int i = 0; i < CONTROLS; i++) begin
      $display("XRESET %s: first known %s; in reset %0d checks, %0d faults; after reset %0d checks, %0d faults",
               NAMES[i], known_ns[i] < 0.0 ? "never" : $sformatf("at %0.3f ns", known_ns[i]),
               quiet_checks[i], quiet_faults[i], running_checks[i], running_faults[i]);
      if (quiet_checks[i] == 0 || running_checks[i] == 0) begin
        errors++;
        $error("XRESET %s was not checked in both phases", NAMES[i]);
      end
    end

    // A run that did not start from X proves nothing
    if (!start_unknown[0] || !start_unknown[1]) begin
      errors++;
      $error("XRESET no control output was unknown at power-up: registers did not start at X");
    end

    unknown_data = "";
    if ($isunknown(hub_req_addr)) unknown_data = {unknown_data, " hub_req_addr"};
    if ($isunknown(hub_req_tag)) unknown_data = {unknown_data, " hub_req_tag"};
    if ($isunknown(disp_data)) unknown_data = {unknown_data, " disp_data"};
    if ($isunknown(reg_rdata)) unknown_data = {unknown_data, " reg_rdata"};
    if ($isunknown(ft_out)) unknown_data = {unknown_data, " ft_out"};
    if ($isunknown(scan_out)) unknown_data = {unknown_data, " scan_out"};
    $display("XRESET data outputs unknown at the end:%s", unknown_data == "" ? " none" : unknown_data);
    $display("XRESET %0d clk and %0d regclk cycles after reset, %0d edges, %0d faults",
             core_running, reg_running, edges, errors);

    if (errors == 0) $display("XRESET PASS");
    else $display("XRESET FAIL");
    $finish;
  end

endmodule
