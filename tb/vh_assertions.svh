// Port assertions of every run: feedthrough, reset, unknowns, valid/ready and register handshake.

  // RESET STATE OF EACH DOMAIN
  // A domain leaves reset two of its own edges after rst_n rises. The block may take up to
  // three edges to quiet its outputs after rst_n falls, since its reset passes a synchronizer.
  int core_high_edges;
  int core_low_edges;
  bit core_active;                      // the clk cycle now running is outside reset
  bit core_quiet;                       // the clk cycle now running must show no output
  int reg_high_edges;
  int reg_low_edges;
  bit reg_active;
  bit reg_quiet;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_high_edges = 0;
      core_low_edges = core_low_edges < 100 ? core_low_edges + 1 : core_low_edges;
    end
    else begin
      core_low_edges = 0;
      core_high_edges = core_high_edges < 100 ? core_high_edges + 1 : core_high_edges;
    end
    core_active <= rst_n && core_high_edges >= 2;
    core_quiet <= (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges < 2);
  end

  always @(posedge regclk) begin
    if (!rst_n) begin
      reg_high_edges = 0;
      reg_low_edges = reg_low_edges < 100 ? reg_low_edges + 1 : reg_low_edges;
    end
    else begin
      reg_low_edges = 0;
      reg_high_edges = reg_high_edges < 100 ? reg_high_edges + 1 : reg_high_edges;
    end
    reg_active <= rst_n && reg_high_edges >= 2;
    reg_quiet <= (!rst_n && reg_low_edges >= 3) || (rst_n && reg_high_edges < 2);
  end

  // NO OUTPUT DURING RESET
  always @(posedge clk)
    if (core_quiet && cycle > 4 && (hub_req_valid !== 0 || db_ready !== 0 || disp_valid !== 0))
      fail($sformatf("clk domain in reset drives hub_req_valid %b db_ready %b disp_valid %b",
                     hub_req_valid, db_ready, disp_valid));

  always @(posedge regclk)
    if (reg_quiet && reg_cycle > 4 && (reg_ack !== 0 || reg_err !== 0))
      fail($sformatf("regclk domain in reset drives reg_ack %b reg_err %b", reg_ack, reg_err));

  // NO UNKNOWN CONTROL OUTPUT AFTER RESET
  always @(posedge clk)
    if (core_active && $isunknown({hub_req_valid, db_ready, disp_valid}))
      fail($sformatf("unknown control output: hub_req_valid %b db_ready %b disp_valid %b",
                     hub_req_valid, db_ready, disp_valid));

  always @(posedge regclk)
    if (reg_active && $isunknown({reg_ack, reg_err}))
      fail($sformatf("unknown control output: reg_ack %b reg_err %b", reg_ack, reg_err));

  // FEEDTHROUGH
  // ft_in driven in the cycle that edge N starts must show on ft_out in the cycle that edge N + 2 starts.
  longint ft_checked;
  longint ft_matches[6];

  always @(posedge clk)
    if (cycle >= 8) begin
      ft_checked++;
      for (int d = 0; d < 6; d++)
        if (ft_out === ft_history[(cycle - d) % 8])
          ft_matches[d]++;
      if (ft_out !== ft_history[(cycle - 2) % 8])
        fail($sformatf("ft_out in cycle %0d differs from ft_in of cycle %0d", cycle, cycle - 2));
    end

  // Delay at which ft_out matched in every checked cycle, or -1
  function automatic int feedthrough_delay();
    int found;
    found = -1;
    for (int d = 0; d < 6; d++)
      if (ft_checked > 0 && ft_matches[d] == ft_checked)
        found = (found < 0) ? d : -1;
    return found;
  endfunction

  // VALID/READY STABILITY
  logic hub_req_held;
  logic [47:5] hub_req_held_addr;
  logic [7:0] hub_req_held_tag;
  logic disp_held;
  logic [63:0] disp_held_data;

  always @(posedge clk) begin
    if (core_active && hub_req_held && !(hub_req_valid && hub_req_addr == hub_req_held_addr && hub_req_tag == hub_req_held_tag))
      fail($sformatf("hub request %h tag %h withdrawn or changed before hub_req_ready", {hub_req_held_addr, 5'b0}, hub_req_held_tag));
    if (core_active && disp_held && !(disp_valid && disp_data == disp_held_data))
      fail($sformatf("dispatch %h withdrawn or changed before disp_ready", disp_held_data));
    hub_req_held <= core_active && rst_n && hub_req_valid && !hub_req_ready;
    hub_req_held_addr <= hub_req_addr;
    hub_req_held_tag <= hub_req_tag;
    disp_held <= core_active && rst_n && disp_valid && !disp_ready;
    disp_held_data <= disp_data;
  end

  // REGISTER HANDSHAKE
  logic reg_ack_before;
  logic reg_req_before;
  logic [31:0] reg_rdata_before;
  logic reg_err_before;

  always @(posedge regclk) begin
    if (reg_ack && !reg_ack_before)
      reg_ack_cycle = cycle;
    if (reg_active && rst_n) begin
      if (reg_ack && !reg_ack_before && !reg_req)
        fail("reg_ack rose with reg_req low");
      if (reg_ack_before && reg_req_before && reg_req && !reg_ack)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && reg_ack_before && (reg_rdata != reg_rdata_before || reg_err != reg_err_before))
        fail("reg_rdata or reg_err changed while reg_ack was high");
    end
    reg_ack_before <= reg_ack;
    reg_req_before <= reg_req;
    reg_rdata_before <= reg_rdata;
    reg_err_before <= reg_err;
  end

  // WATCH ACCESS TIMING
  // Edge times, so that a timed register request can keep clear of clk edges
  realtime clk_rise_time;
  realtime clk_step;
  realtime regclk_rise_time;
  realtime regclk_step;

  always @(posedge clk) begin
    clk_step = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(posedge regclk) begin
    regclk_step = $realtime - regclk_rise_time;
    regclk_rise_time = $realtime;
  end

  // Phase of a time after the last rising edge of a clock
  function automatic realtime edge_phase(realtime at, realtime rise, realtime step);
    realtime phase;
    if (step <= 0)
      return 0;
    phase = at - rise;
    while (phase >= step)
      phase -= step;
    while (phase < 0)
      phase += step;
    return phase;
  endfunction

  // reg_req as the regclk port flop and the two-flop synchronizer bring it into clk
  logic watch_port_req;
  logic [1:0] watch_seen_sync;

  always @(posedge regclk)
    watch_port_req <= reg_req;

  always @(posedge clk)
    watch_seen_sync <= {watch_seen_sync[0], watch_port_req};

  // Cycle s of the latest register access (the first clk cycle in which its request is seen)
  // and the clk cycle in which its reg_ack was first seen 1
  longint reg_seen_cycle;
  longint reg_ack_cycle;
  logic reg_seen_before;

  always @(negedge clk) begin
    if (watch_seen_sync[1] && !reg_seen_before)
      reg_seen_cycle = cycle;
    reg_seen_before = watch_seen_sync[1];
  end

  // Expected reg_ack of a timed access: the result is ready from the clk cycle
  // watch_done_cycle on, then passes two regclk synchronizer flops and the ack flop.
  longint watch_done_cycle;             // -1 while not known
  bit watch_timed;                      // a timed access waits for its reg_ack
  logic watch_done_model;
  logic [2:0] watch_ack_model;

  always @(posedge clk)
    watch_done_model <= watch_done_cycle >= 0 && cycle + 1 >= watch_done_cycle;

  always @(posedge regclk)
    watch_ack_model <= {watch_ack_model[1:0], watch_done_model};

  // Compared between edges, so that the order of events at an edge does not matter
  always @(negedge regclk)
    if (watch_timed) begin
      if (reg_ack !== watch_ack_model[2]) begin
        fail($sformatf("timed watch access: reg_ack %b in regclk cycle %0d, expected %b (result due in clk cycle %0d)",
                       reg_ack, reg_cycle, watch_ack_model[2], watch_done_cycle));
        watch_timed = 0;
      end
      else if (reg_ack)
        watch_timed = 0;
    end

  function automatic void assertion_defaults();
    core_high_edges = 0;
    core_low_edges = 0;
    core_active = 0;
    core_quiet = 0;
    reg_high_edges = 0;
    reg_low_edges = 0;
    reg_active = 0;
    reg_quiet = 0;
    ft_checked = 0;
    for (int d = 0; d < 6; d++)
      ft_matches[d] = 0;
    hub_req_held = 0;
    disp_held = 0;
    reg_ack_before = 0;
    reg_req_before = 0;
    reg_rdata_before = 0;
    reg_err_before = 0;
    clk_rise_time = 0;
    clk_step = 0;
    regclk_rise_time = 0;
    regclk_step = 0;
    watch_done_cycle = -1;
    watch_timed = 0;
    reg_seen_cycle = -1;
    reg_ack_cycle = -1;
    reg_seen_before = 0;
  endfunction
