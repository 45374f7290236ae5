// The runs of the testbench, selected by +test=NAME.

  localparam bit [47:0] SEMAPHORE_REGION = 48'h51E0_0000_0000;

  function automatic bit [47:0] semaphore_address(int index, bit [7:0] set);
    return address_in_set(SEMAPHORE_REGION, index, set);
  endfunction

  function automatic longint test_watchdog_ns(string name);
    case (name)
      "workload": return 40000;
      "dr5", "regs_reset": return 60000;
      "dr6_dr10": return 80000;
      "dr3_dr4": return 60000;
      "dr1_dr2": return 120000;
      "dr7_dr8": return 100000;
      "review": return 100000;
      "regs_race": return 60000;
      "dr10_race": return 80000;
      "dr10_park_race": return 250000;
      "dr10_race_full": return 250000;
      "dr10_park_race_full": return 550000;
      "park_hold": return 120000;
      default: return 30000;
    endcase
  endfunction

  // RUN SELECTION
  // Each run starts in an initial block of its own. The simulator copies every task into its
  // caller, so one block that called all runs would compile as one very large function.
  // Initialised here, since the gate-level runs fill uninitialised variables at random
  bit run_start = 0;
  bit run_done = 0;

  function automatic bit run_known(string name);
    case (name)
      "workload", "latency", "dr1_dr2", "dr3_dr4", "dr5", "dr6_dr10", "dr7_dr8": return 1;
      "review", "regs_reset", "regs_race", "dr10_race", "dr10_park_race": return 1;
      "dr10_race_full", "dr10_park_race_full", "park_hold": return 1;
      default: return 0;
    endcase
  endfunction

  initial begin
    wait (run_start);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "latency") begin
      test_latency();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr1_dr2") begin
      test_dr1();
      fresh_start();
      test_dr2();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr3_dr4") begin
      test_dr3();
      fresh_start();
      test_dr4();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr5") begin
      test_dr5();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr6_dr10") begin
      test_dr6_dr10();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr7_dr8") begin
      test_dr7();
      fresh_start();
      test_dr8();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "review") begin
      test_review();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "regs_reset") begin
      test_regs_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "regs_race") begin
      test_regs_race();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr10_race" || test_name == "dr10_race_full") begin
      test_dr10_race(test_name == "dr10_race_full");
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr10_park_race" || test_name == "dr10_park_race_full") begin
      test_dr10_park_race(test_name == "dr10_park_race_full");
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "park_hold") begin
      test_park_hold();
      run_done = 1;
    end
  end

  // COMMON STEPS
  // A run that holds two tests resets the block between them, so each starts from reset
  task automatic fresh_start();
    wait_doorbells();
    hub_defaults();
    disp_ready_percent = 80;
    semaphore_reads.delete();
    first_fetch.delete();
    reset_dut(30.0);
  endtask

  // Uncontended port: fixed round trip, always ready
  function automatic void quiet_ports(int latency);
    hub_latency_min = latency;
    hub_latency_max = latency;
    hub_ready_percent = 100;
    disp_ready_percent = 100;
  endfunction

  // No doorbell queued and no hub request outstanding
  task automatic wait_quiet(int limit_cycles, string what);
    longint start;
    start = cycle;
    while ((doorbell_queue.size() > 0 || doorbell_pending || !hub_idle()) && cycle - start < limit_cycles)
      @(negedge clk);
    if (cycle - start >= limit_cycles)
      fail($sformatf("%s: ports still busy after %0d cycles", what, limit_cycles));
  endtask

  // Waits until the listed channels have dispatched every expected method
  task automatic wait_channels(int chids[4], int limit_cycles, string what);
    longint start;
    int left;
    start = cycle;
    do begin
      @(negedge clk);
      left = 0;
      foreach (chids[i])
        left += model.channels[chids[i]].expected.size();
    end while (left > 0 && cycle - start < limit_cycles);
    if (left > 0) begin
      fail($sformatf("%s: %0d methods not dispatched after %0d cycles", what, left, limit_cycles));
      report_outstanding();
    end
  endtask

  // One packet of a random kind, the reserved and malformed ones included
  function automatic void push_random_packet(int chid);
    int kind;
    kind = random.range(0, 9);
    case (kind)
      0, 1, 2: push_incr(chid, random.range(1, 12));
      3: push_methods(chid, OP_NONINCR, 16'(random.next()), random.range(1, 8));
      4: push_methods(chid, OP_NOP, 16'(random.next()), random.range(0, 5));
      5: push_methods(chid, OP_RESERVED2, 16'(random.next()), random.range(0, 3));
      6: push_methods(chid, random.chance(50) ? OP_RESERVED6 : OP_RESERVED7, 16'(random.next()), random.range(0, 3));
      7: push_methods(chid, random.chance(50) ? OP_ACQ_EQ : OP_ACQ_GEQ, 16'(random.next()), random.chance(50) ? 2 : 4);
      8: push_methods(chid, OP_INCR, 16'hFFFE, random.range(3, 6));
      default: push_incr(chid, 0);
    endcase
  endfunction

  // Cycle at which the doorbell queue became empty and the last one was taken
  task automatic doorbell_and_wait(int chid, output longint accepted);
    doorbell(chid);
    wait_doorbells();
    accepted = cycle;
  endtask

  // Reads one watch entry; while entries may change, until two reads agree
  task automatic watch_read(bit [7:0] set, bit [1:0] way, bit changing, output bit valid, output bit parked,
                            output bit [127:0] entry);
    bit [127:0] first;
    bit [31:0] data;
    bit [31:0] status;
    lock_channel_registers();
    reg_write(REG_WATCH_SEL, {22'b0, way, set});
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(REG_WATCH_STATUS, status);
      entry = 0;
      if (status[0])
        for (int w = 0; w < 4; w++) begin
          reg_read(REG_WATCH_DATA0 + 16'(4 * w), data);
          entry[32 * w +: 32] = data;
        end
      if (!changing || (attempt > 0 && entry == first))
        break;
      first = entry;
    end
    unlock_channel_registers();
    valid = status[0];
    parked = status[1];
  endtask

  // True when some way of the set holds an entry for the channel
  task automatic watch_holds(int chid, bit [7:0] set, output bit found);
    bit valid;
    bit parked;
    bit [127:0] entry;
    found = 0;
    for (int way = 0; way < WAYS; way++) begin
      watch_read(set, 2'(way), 0, valid, parked, entry);
      if (valid && int'(entry[8:0]) == chid)
        found = 1;
    end
  endtask

  // LATENCY
  task automatic test_latency();
    int chids[6] = '{3, 77, 200, 511, 40, 300};
    int worst;
    int delay;
    worst = 0;
    quiet_ports(64);
    hub_sample_delay = 30;
    for (int trial = 0; trial < 6; trial++) begin
      int chid;
      bit [47:0] addr;
      bit geq;
      longint latency;
      chid = chids[trial];
      addr = semaphore_address(trial, 8'(random.next()));
      geq = trial % 2;
      semaphore_write(addr, 32'h100 + trial);
      channel_setup(chid, 64, 0, trial % 4);
      push_acquire(chid, addr, 32'h101 + trial, geq);
      push_incr(chid, 6);
      doorbell(chid);
      wait_status(chid, ST_BLOCKED, 1, 3000, "blocked on its acquire");
      wait_status(chid, ST_RESIDENT, 0, 3000, "left its slot");
      wait_quiet(100, "latency set-up");
      wait_cycles(30);

      latency_chid = chid;
      latency_fetch_cycle = -1;
      release_now(addr, 32'h101 + trial);
      while (latency_fetch_cycle < 0 && cycle - release_cycle < 200)
        @(negedge clk);
      if (latency_fetch_cycle < 0)
        fail($sformatf("latency trial %0d: channel %0d made no fetch within 200 cycles of its release", trial, chid));
      else begin
        latency = latency_fetch_cycle - release_cycle;
        $display("latency trial %0d: channel %0d, release in cycle %0d, first fetch in cycle %0d: %0d cycles",
                 trial, chid, release_cycle, latency_fetch_cycle, latency);
        if (latency > 12)
          fail($sformatf("release to fetch took %0d cycles, more than 12 (channel %0d)", latency, chid));
        if (latency > worst)
          worst = int'(latency);
      end
      latency_chid = -1;
      wait_dispatched(2000, "latency trial");
    end
    $display("FIGURE release_to_fetch_cycles %0d", worst);
    watch_access_timing();

    delay = feedthrough_delay();
    if (delay != 2)
      fail($sformatf("feedthrough delay measured as %0d edges, not 2", delay));
    $display("FIGURE feedthrough_cycles %0d", delay);
  endtask

  // WATCH ACCESS TIMING
  // Interface, Register port (Watch debug reads): the way cycle is s + 3 and the result is ready in
  // cycle s + 6; the release due in the way cycle waits 1 cycle; the release queue holds 4.

  // Raises a register request at a regclk edge at least 0.1 ns from every clk edge and returns
  // the clk cycle s in which the synchronized request is first 1.
  // With immediate set, the result is expected in cycle s + 6.
  task automatic watch_request(bit [15:0] addr, bit immediate, output longint seen);
    realtime phase;
    realtime done_phase;
    int tries;
    int waited;
    lock_channel_registers();
    while (reg_busy) @(negedge regclk);
    reg_busy = 1;
    tries = 0;
    forever begin
      @(negedge regclk);
      phase = edge_phase(regclk_rise_time + regclk_step, clk_rise_time, clk_step);
      if (phase >= 0.1 && clk_step - phase >= 0.1)
        break;
      tries++;
      if (tries == 8) begin
        fail("timed watch access: no regclk edge found 0.1 ns away from the clk edges");
        break;
      end
    end
    watch_done_cycle = -1;
    reg_wr = 0;
    reg_addr = addr;
    reg_wdata = 0;
    reg_req = 1;
    watch_timed = 1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!watch_seen_sync[1] && waited < 100);
    if (!watch_seen_sync[1])
      fail($sformatf("timed watch access of %h: request not seen in clk after 100 cycles", addr));
    seen = cycle;
    if (!immediate)
      return;
    // The regclk synchronizer must not sample the result at its own edge
    done_phase = edge_phase(clk_rise_time + 6 * clk_step, regclk_rise_time, regclk_step);
    if (done_phase < 0.1 || regclk_step - done_phase < 0.1)
      fail($sformatf("timed watch access: the result edge lies %0.3f ns from a regclk edge", done_phase));
    watch_done_cycle = seen + 6;
  endtask

  // Waits for the timed access's reg_ack and ends the handshake
  task automatic watch_complete(output bit [31:0] rdata, output bit err);
    int waited;
    waited = 0;
    while ((watch_timed || !reg_ack) && waited < 400) begin
      @(negedge regclk);
      waited++;
    end
    if (!reg_ack)
      fail($sformatf("timed watch access of %h not acknowledged in 400 regclk cycles", reg_addr));
    watch_timed = 0;
    rdata = reg_rdata;
    err = reg_err;
    if (err)
      fail($sformatf("timed watch access of %h gave reg_err", reg_addr));
    reg_req = 0;
    watch_done_cycle = -1;
    do @(posedge regclk); while (reg_ack);
    reg_busy = 0;
    unlock_channel_registers();
  endtask

  // Blocks the channel in way 0 of its set, with nothing else in flight
  task automatic watch_timing_block(int chid, bit [47:0] addr, bit [31:0] target);
    push_acquire(chid, addr, target, 0);
    push_incr(chid, 4);
    doorbell(chid);
    wait_status(chid, ST_BLOCKED, 1, 3000, "blocked before a timed watch access");
    wait_status(chid, ST_RESIDENT, 0, 3000, "left its slot before a timed watch access");
    wait_quiet(100, "timed watch access set-up");
    wait_cycles(30);
    latency_chid = chid;
    latency_fetch_cycle = -1;
  endtask

  // Release to fetch of the latest release, which woke latency_chid
  task automatic watch_wake_latency(int expected, string what);
    longint latency;
    while (latency_fetch_cycle < 0 && cycle - release_cycle < 200)
      @(negedge clk);
    latency = latency_fetch_cycle - release_cycle;
    if (latency_fetch_cycle < 0)
      fail($sformatf("%s: channel %0d made no fetch within 200 cycles of its release", what, latency_chid));
    else if (latency != expected)
      fail($sformatf("%s: release to fetch took %0d cycles, expected %0d", what, latency, expected));
    $display("watch timing: %s: release to fetch %0d cycles", what, latency);
    latency_chid = -1;
  endtask

  // One timed WATCH_STATUS read, the waiter released in cycle s + offset.
  // The release due in the way cycle s + 3 (released in cycle s + 2) waits 1 cycle.
  // The read shows the valid bit as it is in the way cycle.
  task automatic watch_access_offset(int chid, bit [47:0] addr, bit [31:0] target, int offset);
    longint seen;
    bit [31:0] status;
    bit err;
    string what;
    what = $sformatf("release in cycle s + %0d of a WATCH_STATUS read", offset);
    watch_timing_block(chid, addr, target);
    watch_request(REG_WATCH_STATUS, 1, seen);
    while (cycle < seen + offset)
      @(negedge clk);
    release_drive(addr, target);
    watch_complete(status, err);
    if (status[0] != (offset > 0))
      fail($sformatf("%s: WATCH_STATUS valid %b, expected %b", what, status[0], offset > 0));
    watch_wake_latency(offset == 2 ? 11 : 10, what);
    wait_dispatched(2000, what);
  endtask

  // Releases in every cycle up to cycle watch_stream_stop - 1, whose release wakes the waiter
  longint watch_stream_stop;

  task automatic watch_release_stream(bit [47:0] last_addr, bit [31:0] last_value);
    int index;
    index = 0;
    forever begin
      @(negedge clk);
      if (watch_stream_stop >= 0 && cycle >= watch_stream_stop - 1) begin
        release_drive(last_addr, last_value);
        break;
      end
      release_drive(semaphore_address(120 + index % 8, 8'(16 + index % 8)), 32'(index));
      index++;
    end
  endtask

  // Watch accesses while a release arrives in every cycle. ID and WATCH_SEL take no way cycle.
  // Four reads take their way cycles at once and fill the release queue, so the fifth waits until
  // cycle c + 3, c being the first cycle without a release, and the last release of the stream
  // waits 5 cycles. The fifth result is placed 0.1 to 0.9 ns after or before a regclk edge,
  // so that a result one cycle early or late moves reg_ack.
  task automatic watch_access_stream(int chid, bit [47:0] addr, bit [31:0] target, bit after_edge);
    longint seen;
    longint stop;
    bit [31:0] data;
    bit err;
    string what;
    what = $sformatf("watch accesses in a release stream, result %0s a regclk edge", after_edge ? "after" : "before");
    watch_timing_block(chid, addr, target);
    watch_stream_stop = -1;
    fork
      watch_release_stream(addr, target);
    join_none
    wait_cycles(20);
    reg_expect(0, REG_ID, 0, 0, ID_VALUE, 32'hFFFF_FFFF);
    reg_write(REG_WATCH_SEL, {22'b0, 2'd0, watch_set(addr)});
    for (int k = 0; k < 4; k++) begin
      watch_request(k % 2 ? REG_WATCH_DATA0 : REG_WATCH_STATUS, 1, seen);
      watch_complete(data, err);
      if (k % 2 && int'(data[8:0]) != chid)
        fail($sformatf("%s: WATCH_DATA0 %h does not hold channel %0d", what, data, chid));
      if (!(k % 2) && data[0] != 1)
        fail($sformatf("%s: WATCH_STATUS %h shows no valid entry", what, data));
    end

    watch_request(REG_WATCH_STATUS, 0, seen);
    stop = -1;
    for (int j = 0; j < 9 && stop < 0; j++) begin
      realtime phase;
      phase = edge_phase(clk_rise_time + (8 + j + 6) * clk_step, regclk_rise_time, regclk_step);
      if (after_edge && phase >= 0.1 && phase <= 0.9)
        stop = seen + 8 + j;
      if (!after_edge && regclk_step - phase >= 0.1 && regclk_step - phase <= 0.9)
        stop = seen + 8 + j;
    end
    if (stop < 0) begin
      fail($sformatf("%s: no stream end places the result near a regclk edge", what));
      stop = seen + 8;
    end
    watch_stream_stop = stop;
    watch_done_cycle = stop + 6;
    watch_complete(data, err);
    if (data[0] != 1)
      fail($sformatf("%s: WATCH_STATUS %h of the waiting read shows no valid entry", what, data));
    watch_wake_latency(15, what);
    wait_dispatched(2000, what);
  endtask

  task automatic watch_access_timing();
    int chid;
    bit [47:0] addr;
    bit [31:0] target;
    chid = 450;
    addr = semaphore_address(20, 8'hD2);
    target = 1;
    semaphore_write(addr, 0);
    channel_setup(chid, 512, 0, 0);
    reg_write(REG_WATCH_SEL, {22'b0, 2'd0, watch_set(addr)});
    for (int offset = 0; offset <= 3; offset++) begin
      watch_access_offset(chid, addr, target, offset);
      target++;
    end
    watch_access_stream(chid, addr, target, 1);
    target++;
    watch_access_stream(chid, addr, target, 0);
  endtask

  // WORKLOAD
  // Twice as many channels as slots, a third of them blocking; chids 5, 42, 79 and on, 37 apart
  localparam int WORKLOAD_CHANNELS = 2 * SLOTS;
  localparam int WORKLOAD_BLOCKING = WORKLOAD_CHANNELS / 3;

  function automatic int workload_channel(int index);
    return (5 + 37 * index) % CHANNELS;
  endfunction

  bit workload_producing;
  bit workload_window;
  bit [31:0] workload_target[int];

  task automatic workload_producer(int index);
    int chid;
    bit [47:0] addr;
    bit blocking;
    chid = workload_channel(index);
    addr = semaphore_address(100 + index, 8'(index * 37));
    blocking = index < WORKLOAD_BLOCKING;
    while (workload_producing) begin
      if (ring_words(chid) + model.channels[chid].pending_words() < 320 && model.channels[chid].free_words() > 140) begin
        if (blocking && random.chance(30)) begin
          bit [31:0] target;
          workload_target[chid] = workload_target[chid] + 1;
          target = workload_target[chid];
          if (workload_window)
            release_raise(addr, target);
          push_acquire(chid, addr, target, 1);
          if (!workload_window)
            fork
              begin
                wait_cycles(random.range(10, 300));
                release_raise(addr, target);
              end
            join_none
        end
        if (!workload_window && random.chance(20))
          push_random_packet(chid);
        push_incr(chid, 63);
        push_incr(chid, 63);
        doorbell(chid);
      end
      wait_cycles(random.range(20, 60));
    end
  endtask

  task automatic workload_registers();
    bit [31:0] data;
    while (workload_producing) begin
      reg_expect(0, REG_ID, 0, 0, ID_VALUE, 32'hFFFF_FFFF);
      reg_read(REG_STATUS, data);
      if (data[16])
        fail("STATUS reports a lost release");
      channel_read(workload_channel(random.range(0, WORKLOAD_CHANNELS - 1)), REG_CH_STATUS, data);
      if (!data[ST_ENABLE])
        fail($sformatf("CH_STATUS %h of a workload channel shows it disabled", data));
      wait_cycles(random.range(50, 150));
    end
  endtask

  task automatic test_workload();
    longint window_start;
    int window_cycles;
    int percent;
    hub_latency_min = 60;
    hub_latency_max = 68;
    hub_ready_percent = 90;
    disp_ready_percent = 90;
    window_cycles = 3000;
    for (int i = 0; i < WORKLOAD_CHANNELS; i++) begin
      bit [47:0] addr;
      addr = semaphore_address(100 + i, 8'(i * 37));
      workload_target[workload_channel(i)] = 0;
      semaphore_write(addr, 0);
      channel_setup(workload_channel(i), 1024, 700, i % 2);
    end

    workload_producing = 1;
    workload_window = 0;
    for (int i = 0; i < WORKLOAD_CHANNELS; i++)
      fork
        automatic int index = i;
        workload_producer(index);
      join_none
    fork
      workload_registers();
    join_none

    wait_cycles(1500);
    workload_window = 1;
    quiet_ports(64);
    wait_cycles(80);
    window_start = cycle;
    dispatch_window_count = 0;
    dispatch_window_open = 1;
    wait_cycles(window_cycles);
    dispatch_window_open = 0;
    if (window_trips_off > 0)
      fail($sformatf("workload: %0d hub returns in the window had a round trip other than 64 cycles", window_trips_off));
    percent = int'(dispatch_window_count * 100 / window_cycles);
    $display("workload: %0d methods in %0d cycles from cycle %0d", dispatch_window_count, window_cycles, window_start);
    $display("FIGURE dispatch_pct %0d", percent);
    if (percent < 98)
      fail($sformatf("dispatch rate %0d methods per 100 cycles, below 98", percent));

    workload_window = 0;
    hub_latency_min = 60;
    hub_latency_max = 68;
    hub_ready_percent = 90;
    disp_ready_percent = 85;
    wait_cycles(1000);
    workload_producing = 0;
    wait_cycles(100);
    wait_dispatched(8000, "workload drain");
  endtask

  // DR-1: RELEASE AT EVERY CYCLE AROUND AN ACQUIRE
  task automatic test_dr1();
    int chid;
    bit [47:0] addr;
    longint to_read;
    int round_trip;
    int covered[int];
    int low;
    int high;
    chid = 17;
    round_trip = 64;
    quiet_ports(round_trip);
    hub_sample_delay = 1;
    addr = semaphore_address(7, 8'h5A);
    semaphore_write(addr, 0);
    channel_setup(chid, 4096, 0, 2);
    low = -2;
    high = round_trip + 16;
    to_read = -1;

    for (int offset = low - 1; offset <= high; offset++) begin
      longint accepted;
      longint planned;
      longint read_cycle;
      bit [31:0] target;
      target = 2 * (offset - low + 2);
      push_acquire(chid, addr, target, 1);
      push_incr(chid, 3);
      semaphore_read_cycle = -1;
      doorbell_and_wait(chid, accepted);
      if (to_read < 0) begin
        // First trial finds the doorbell-to-read delay; its release comes late
        while (semaphore_read_cycle < 0)
          @(negedge clk);
        to_read = semaphore_read_cycle - accepted;
        planned = semaphore_read_cycle + round_trip + 40;
      end
      else
        planned = accepted + to_read + offset;
      while (cycle < planned - 1)
        @(negedge clk);
      release_now(addr, target);
      while (semaphore_read_cycle < 0 && cycle < planned + 400)
        @(negedge clk);
      read_cycle = semaphore_read_cycle;
      if (offset >= low) begin
        int actual;
        actual = int'(release_cycle - read_cycle);
        covered[actual] = 1;
        if (actual != offset)
          $display("dr1: planned offset %0d, release came %0d cycles after the read", offset, actual);
      end
      wait_dispatched(1500, $sformatf("dr1 release %0d cycles after the semaphore read", release_cycle - read_cycle));
      wait_cycles(40);
    end

    for (int offset = low; offset <= high; offset++)
      if (!covered.exists(offset))
        fail($sformatf("dr1: no trial placed the release %0d cycles after the read", offset));
    $display("dr1: %0d release offsets from %0d to %0d around the semaphore read, read %0d cycles after the doorbell",
             covered.size(), low, high, to_read);
  endtask

  // DR-2: RELEASES AROUND AN INSERTION INTO A SET WITH A STALE ENTRY
  task automatic test_dr2();
    int first;
    int second;
    bit [7:0] set;
    bit [47:0] old_addr;
    bit [47:0] new_addr;
    bit [47:0] other_addr;
    int round_trip;
    int trial;
    first = 33;
    second = 34;
    round_trip = 64;
    quiet_ports(round_trip);
    hub_sample_delay = 1;
    set = 8'hC3;
    old_addr = semaphore_address(1, set);
    new_addr = semaphore_address(2, set);
    other_addr = semaphore_address(3, set);
    semaphore_write(old_addr, 0);
    semaphore_write(new_addr, 0);
    semaphore_write(other_addr, 0);
    channel_setup(first, 4096, 0, 1);
    channel_setup(second, 4096, 0, 1);
    trial = 0;

    for (int offset = -2; offset <= 12; offset++)
      for (int variant = 0; variant < 2; variant++) begin
        bit [31:0] value;
        longint planned;
        value = 32'(trial + 1);
        trial++;

        // First channel: stale entry in the set, then blocked on another address of it
        push_acquire(first, old_addr, value, 1);
        push_incr(first, 2);
        push_acquire(first, other_addr, value, 1);
        push_incr(first, 2);
        doorbell(first);
        wait_status(first, ST_BLOCKED, 1, 3000, "blocked on the old address");
        release_now(old_addr, value);
        while (model.channels[first].expected.size() > 2)
          @(negedge clk);
        wait_status(first, ST_BLOCKED, 1, 3000, "blocked on the other address");
        wait_quiet(1000, "dr2 set-up");

        // Second channel inserts into the set while a release arrives
        push_acquire(second, new_addr, value, 1);
        push_incr(second, 2);
        semaphore_read_cycle = -1;
        doorbell(second);
        while (semaphore_read_cycle < 0)
          @(negedge clk);
        planned = semaphore_read_cycle + round_trip + offset;
        while (cycle < planned - 1)
          @(negedge clk);
        if (variant == 0)
          release_now(new_addr, value);
        else
          release_now(old_addr, value);
        wait_cycles(150);
        if (variant == 1) begin
          if (model.channels[first].expected.size() != 2)
            fail($sformatf("dr2: stale release %0d cycles after the return woke channel %0d", offset, first));
          release_now(new_addr, value);
        end
        release_now(other_addr, value);
        wait_dispatched(2000, $sformatf("dr2 offset %0d variant %0d", offset, variant));
        wait_cycles(40);
      end
  endtask

  // DR-3: A RELEASE EVERY CYCLE FOR 1,000 CYCLES
  int dr3_channels[12] = '{64, 65, 66, 67, 68, 96, 128, 160, 192, 224, 256, 288};
  bit [47:0] dr3_addr[12];
  bit dr3_flooding;
  bit dr3_reader_done;
  int dr3_watch_reads;

  // Watch entries are read during the flood; a read may wait until the flood ends
  task automatic dr3_watch_reader();
    while (dr3_flooding) begin
      bit valid;
      bit parked;
      bit [127:0] entry;
      bit [7:0] set;
      string message;
      set = watch_set(dr3_addr[random.range(0, 11)]);
      watch_read(set, 2'(random.range(0, 3)), 1, valid, parked, entry);
      dr3_watch_reads += int'(dr3_flooding);
      if (valid) begin
        message = model.watch_entry_error(set, entry);
        if (message != "")
          fail(message);
      end
    end
    dr3_reader_done = 1;
  endtask

  // Every valid entry in the sets of three channels, the shared set first, with the count of valid ones
  task automatic dr3_watch_scan(output int valid_entries);
    valid_entries = 0;
    for (int i = 4; i < 7; i++)
      for (int way = 0; way < WAYS; way++) begin
        bit valid;
        bit parked;
        bit [127:0] entry;
        string message;
        watch_read(watch_set(dr3_addr[i]), 2'(way), 0, valid, parked, entry);
        if (valid) begin
          valid_entries++;
          message = model.watch_entry_error(watch_set(dr3_addr[i]), entry);
          if (message != "")
            fail(message);
        end
      end
  endtask

  // Acquire k of channel i; an EQ channel has a word for each acquire, so a later release cannot pass its value
  function automatic bit [47:0] dr3_address(int i, int k);
    return semaphore_address(20 + i + ((i % 3) == 0 ? 16 * k : 0), i < 5 ? 8'h3E : 8'(i * 19 + 1));
  endfunction

  task automatic test_dr3();
    bit [31:0] released[12];
    bit [31:0] data;
    int wakes;
    int valid_entries;
    hub_latency_min = 56;
    hub_latency_max = 72;
    hub_ready_percent = 90;
    disp_ready_percent = 90;
    for (int i = 0; i < 12; i++) begin
      // Five channels share one set of four ways, so one of them parks
      dr3_addr[i] = dr3_address(i, 1);
      released[i] = 0;
      channel_setup(dr3_channels[i], 512, 0, 0);
      for (int k = 1; k <= 4; k++) begin
        semaphore_write(dr3_address(i, k), 0);
        push_acquire(dr3_channels[i], dr3_address(i, k), k, (i % 3) != 0);
        push_incr(dr3_channels[i], 3);
      end
      doorbell(dr3_channels[i]);
    end
    wait_cycles(400);

    dr3_flooding = 1;
    dr3_reader_done = 0;
    dr3_watch_reads = 0;
    fork
      dr3_watch_reader();
    join_none
    wakes = 0;
    for (int c = 0; c < 1000; c++) begin
      int pick;
      pick = random.range(0, 11);
      if (random.chance(6) && released[pick] < 4) begin
        released[pick]++;
        wakes++;
        release_now(dr3_address(pick, released[pick]), released[pick]);
      end
      else if (random.chance(50))
        release_now(semaphore_address(200 + random.range(0, 40), 8'(random.next())), random.next());
      else
        release_now(dr3_address(pick, released[pick] > 0 ? released[pick] : 1), released[pick]);
    end
    dr3_flooding = 0;
    $display("dr3: flood ends in cycle %0d", cycle);
    while (!dr3_reader_done)
      @(negedge clk);
    dr3_watch_scan(valid_entries);
    $display("dr3: 1000 releases, %0d of them satisfying; %0d watch reads done during the flood; %0d valid entries after it",
             wakes, dr3_watch_reads, valid_entries);
    if (valid_entries == 0)
      fail("dr3: no valid watch entry after the flood, while channels still wait");

    for (int i = 0; i < 12; i++)
      while (released[i] < 4) begin
        released[i]++;
        release_now(dr3_address(i, released[i]), released[i]);
        wait_cycles(100);
      end
    wait_dispatched(6000, "dr3");
    reg_read(REG_STATUS, data);
    if (data[16])
      fail("STATUS bit 16 reports a lost release");
  endtask

  // DR-4: ONE SLOT'S BEATS BACK TO BACK AND OUT OF ORDER
  // Staging beats of slot 4: a beat consumed is fetched again while the other is in use
  int beat_chid = -1;
  int beat_slot;
  longint beat_fetch[int];              // beat of the ring -> cycle of its first fetch
  longint beat_dispatch[$];             // cycle of each method of the channel
  int beat_wrong_slot;

  always @(posedge clk)
    if (core_active && beat_chid >= 0) begin
      if (hub_req_valid && hub_req_ready && !hub_req_tag[7] && model.ring_of({hub_req_addr, 5'b0}) == beat_chid) begin
        int beat;
        beat = int'(({hub_req_addr, 5'b0} - ring_base(beat_chid)) >> 5);
        if (!beat_fetch.exists(beat))
          beat_fetch[beat] = cycle;
        if (int'(hub_req_tag[6:3]) != beat_slot)
          beat_wrong_slot++;
      end
      if (disp_valid && disp_ready && int'(disp_data[56:48]) == beat_chid)
        beat_dispatch.push_back(cycle);
    end

  task automatic dr4_staging_beats();
    int holders[4] = '{12, 13, 14, 15};
    int worst;
    int beats;
    quiet_ports(64);
    foreach (holders[i]) begin
      int start;
      channel_setup(holders[i], 256, 0, 0);
      start = model.channels[holders[i]].write_index;
      push_incr(holders[i], 20);
      doorbell_put(holders[i], start + 5);
      wait_status(holders[i], ST_RESIDENT, 1, 2000, "resident at a header");
    end

    // One packet from word 0: method k is word k + 1, so beat b ends with method 8 * b + 6
    beat_chid = 16;
    beat_slot = 4;
    beat_fetch.delete();
    beat_dispatch.delete();
    beat_wrong_slot = 0;
    channel_setup(beat_chid, 1024, 0, 0);
    push_incr(beat_chid, 800);
    doorbell(beat_chid);
    wait_dispatched(6000, "dr4 staging beats");
    if (beat_wrong_slot > 0)
      fail($sformatf("dr4: %0d fetches of channel %0d came from a slot other than %0d", beat_wrong_slot, beat_chid, beat_slot));

    // Lag from the last method of beat b to the fetch of beat b + 2
    worst = -1000;
    beats = 0;
    for (int b = 0; 8 * b + 6 < beat_dispatch.size() && beat_fetch.exists(b + 2) && 8 * (b + 3) <= 800; b++) begin
      longint lag;
      lag = beat_fetch[b + 2] - beat_dispatch[8 * b + 6];
      if (lag > worst)
        worst = int'(lag);
      beats++;
    end
    $display("dr4: staging beats of slot %0d: fetch of beat b + 2 at most %0d cycles after the last method of beat b (%0d beats)",
             beat_slot, worst, beats);
    if (beats < 90)
      fail($sformatf("dr4: only %0d staging beats measured", beats));
    if (worst > 2)
      fail($sformatf("dr4: slot %0d fetched a beat %0d cycles after the beat two before it was dispatched", beat_slot, worst));
    beat_chid = -1;
    foreach (holders[i])
      doorbell(holders[i]);
    wait_dispatched(2000, "dr4 staging holders");
  endtask

  task automatic test_dr4();
    int chids[3] = '{9, 10, 11};
    dr4_staging_beats();
    hub_latency_min = 64;
    hub_latency_max = 64;
    hub_ready_percent = 100;
    disp_ready_percent = 100;
    hub_reverse_bursts = 1;
    foreach (chids[i])
      channel_setup(chids[i], 1024, 0, 0);

    // One channel alone, then three together
    for (int k = 0; k < 10; k++)
      push_incr(chids[0], 31);
    doorbell(chids[0]);
    wait_dispatched(4000, "dr4 one slot");

    disp_ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      foreach (chids[i]) begin
        for (int k = 0; k < 12; k++)
          push_random_packet(chids[i]);
        push_incr(chids[i], 40);
        doorbell(chids[i]);
      end
      wait_cycles(300);
    end
    wait_dispatched(6000, "dr4 three slots");
    if (hub_reordered == 0)
      fail("dr4: the hub model returned no beat ahead of an older one");
  endtask

  // DR-5: DOORBELLS WHILE STREAMING, IDLE, AT LOAD AND AT SAVE
  task automatic check_saved_pointers(int chid, string what);
    bit [31:0] data;
    wait_status(chid, ST_RESIDENT, 0, 2000, $sformatf("%s: left its slot", what));
    channel_read(chid, REG_CH_PUT, data);
    if (data[23:0] != doorbell_last_put[chid])
      fail($sformatf("%s: CH_PUT of channel %0d reads %0d, last doorbell put %0d", what, chid, data[23:0], doorbell_last_put[chid]));
    channel_read(chid, REG_CH_GET, data);
    if (data[23:0] != 24'(model.channels[chid].put))
      fail($sformatf("%s: CH_GET of channel %0d reads %0d after its ring emptied at %0d", what, chid, data[23:0], model.channels[chid].put));
  endtask

  task automatic test_dr5();
    int streaming;
    int loading;
    int saving;
    streaming = 50;
    loading = 51;
    saving = 52;
    hub_latency_min = 60;
    hub_latency_max = 68;
    hub_ready_percent = 90;
    disp_ready_percent = 90;
    channel_setup(streaming, 256, 0, 0);
    channel_setup(loading, 256, 0, 0);
    channel_setup(saving, 256, 0, 0);

    // While streaming: a doorbell every few cycles
    for (int k = 0; k < 60; k++) begin
      while (model.channels[streaming].free_words() < 40)
        @(negedge clk);
      push_incr(streaming, random.range(1, 20));
      doorbell(streaming);
      wait_cycles(random.range(3, 30));
    end
    wait_dispatched(3000, "dr5 streaming");
    check_saved_pointers(streaming, "dr5 streaming");
    $display("dr5: doorbells while streaming done at cycle %0d", cycle);

    // While idle at GET = PUT
    push_incr(streaming, 5);
    doorbell(streaming);
    wait_dispatched(1000, "dr5 idle");
    check_saved_pointers(streaming, "dr5 idle");

    $display("dr5: doorbell while idle done at cycle %0d", cycle);

    // Around the load: a second doorbell 0 to 20 cycles after the first
    quiet_ports(64);
    for (int offset = 0; offset <= 20; offset++) begin
      longint accepted;
      push_incr(loading, 4);
      doorbell_and_wait(loading, accepted);
      while (cycle < accepted + offset)
        @(negedge clk);
      push_incr(loading, 4);
      doorbell(loading);
      wait_dispatched(1000, $sformatf("dr5 doorbell %0d cycles after the load's", offset));
      check_saved_pointers(loading, $sformatf("dr5 load offset %0d", offset));
    end

    $display("dr5: doorbells around the load done at cycle %0d", cycle);

    // Around the ring-empty save: a doorbell 0 to 34 cycles after the first method of the last packet
    for (int offset = 0; offset <= 34; offset++) begin
      longint first_method;
      int dispatched_before;
      push_incr(saving, 6);
      dispatched_before = model.channels[saving].dispatched;
      doorbell(saving);
      while (model.channels[saving].dispatched == dispatched_before)
        @(negedge clk);
      first_method = cycle;
      while (cycle < first_method + offset)
        @(negedge clk);
      push_incr(saving, 3);
      doorbell(saving);
      wait_dispatched(1000, $sformatf("dr5 doorbell %0d cycles around the save", offset));
      check_saved_pointers(saving, $sformatf("dr5 save offset %0d", offset));
    end
  endtask

  // Scheduling order: every slot held at a header, then one slot freed for four waiting channels
  task automatic dr6_priority();
    int holders[SLOTS];
    int waiting[4] = '{110, 111, 112, 113};
    bit [31:0] data;
    foreach (holders[i])
      holders[i] = 160 + i;
    foreach (holders[i]) begin
      int start;
      channel_setup(holders[i], 256, 0, 0);
      start = model.channels[holders[i]].write_index;
      push_incr(holders[i], 20);
      doorbell_put(holders[i], start + 5);
    end
    foreach (holders[i])
      wait_status(holders[i], ST_RESIDENT, 1, 2000, "resident at a header");
    reg_read(REG_STATUS, data);
    if (data[15:0] != 16'((1 << SLOTS) - 1))
      fail($sformatf("STATUS %h with every slot holding a channel", data));

    foreach (waiting[i]) begin
      channel_setup(waiting[i], 256, 0, i);
      push_incr(waiting[i], 4);
      doorbell(waiting[i]);
    end
    wait_doorbells();
    wait_cycles(100);
    first_fetch.delete();
    foreach (waiting[i])
      if (model.channels[waiting[i]].dispatched != 0)
        fail($sformatf("channel %0d ran with every slot taken", waiting[i]));

    doorbell(holders[0]);
    wait_channels(waiting, 3000, "dr6 waiting channels");
    for (int i = 0; i < 3; i++)
      if (!first_fetch.exists(waiting[i]) || !first_fetch.exists(waiting[i + 1]) ||
          first_fetch[waiting[i + 1]] > first_fetch[waiting[i]])
        fail($sformatf("channel %0d of priority %0d was loaded before channel %0d of priority %0d",
                       waiting[i], i, waiting[i + 1], i + 1));
    foreach (holders[i])
      doorbell(holders[i]);
    wait_dispatched(3000, "dr6 holders");
  endtask

  // Round robin within one priority: the pointer channel is loaded last at its level, one slot frees at a time.
  // Interface, Channel scheduling: channels of one priority are taken in round-robin order of chid.
  task automatic dr6_round_robin(int first_holder, int pointer_channel, int priority_level, int order[4]);
    int holders[SLOTS];
    int waiting[4];
    int start;
    foreach (holders[i])
      holders[i] = first_holder + i;
    foreach (holders[i]) begin
      channel_setup(holders[i], 256, 0, 0);
      start = model.channels[holders[i]].write_index;
      push_incr(holders[i], 20);
      doorbell_put(holders[i], start + 5);
    end
    foreach (holders[i])
      wait_status(holders[i], ST_RESIDENT, 1, 2000, "resident at a header");

    // The channel loaded last at the priority, held at a header
    channel_setup(pointer_channel, 256, 0, priority_level);
    start = model.channels[pointer_channel].write_index;
    push_incr(pointer_channel, 20);
    doorbell_put(pointer_channel, start + 5);
    wait_doorbells();
    doorbell(holders[0]);
    wait_status(pointer_channel, ST_RESIDENT, 1, 3000, "loaded into the freed slot");

    // Channels below and above the pointer wait with every slot taken
    foreach (order[i]) begin
      waiting[i] = order[i];
      channel_setup(order[i], 256, 0, priority_level);
      push_incr(order[i], 4);
      doorbell(order[i]);
    end
    wait_doorbells();
    wait_cycles(100);
    foreach (order[i])
      if (model.channels[order[i]].dispatched != 0)
        fail($sformatf("channel %0d ran with every slot taken", order[i]));

    first_fetch.delete();
    doorbell(pointer_channel);
    wait_channels(waiting, 4000, "round robin channels");
    for (int i = 0; i < 3; i++)
      if (!first_fetch.exists(order[i]) || !first_fetch.exists(order[i + 1]) ||
          first_fetch[order[i + 1]] < first_fetch[order[i]])
        fail($sformatf("round robin after chid %0d: channel %0d was loaded before channel %0d",
                       pointer_channel, order[i + 1], order[i]));
    foreach (holders[i])
      doorbell(holders[i]);
    wait_dispatched(3000, "round robin holders");
  endtask

  // Two slots held at headers, so that a reload takes slot 2
  task automatic hold_low_slots(int first_holder);
    for (int i = 0; i < 2; i++) begin
      int start;
      channel_setup(first_holder + i, 256, 0, 0);
      start = model.channels[first_holder + i].write_index;
      push_incr(first_holder + i, 20);
      doorbell_put(first_holder + i, start + 5);
      wait_status(first_holder + i, ST_RESIDENT, 1, 2000, "resident at a header");
    end
  endtask

  // Blocks a channel on one acquire that fails, with methods behind it
  task automatic block_on(int chid, bit [47:0] addr, bit [31:0] target, int status_bit, string what);
    channel_setup(chid, 256, 0, 0);
    push_acquire(chid, addr, target, 0);
    push_incr(chid, 4);
    doorbell(chid);
    wait_status(chid, status_bit, 1, 3000, what);
  endtask

  // Releases an address and waits for one channel's methods
  task automatic release_and_drain(int chid, bit [47:0] addr, bit [31:0] value, string what);
    int chids[4];
    chids = '{chid, chid, chid, chid};
    release_now(addr, value);
    wait_channels(chids, 2000, what);
  endtask

  // Exactly one valid way in a set, the channel's own
  task automatic expect_one_entry(int chid, bit [7:0] set);
    int valid_ways;
    bit found;
    valid_ways = 0;
    found = 0;
    for (int way = 0; way < WAYS; way++) begin
      bit valid;
      bit parked;
      bit [127:0] entry;
      watch_read(set, 2'(way), 0, valid, parked, entry);
      valid_ways += int'(valid);
      if (valid && int'(entry[8:0]) == chid)
        found = 1;
    end
    if (valid_ways != 1 || !found)
      fail($sformatf("watch set %h holds %0d valid ways after channel %0d blocked alone in it (own entry %0s)",
                     set, valid_ways, chid, found ? "found" : "missing"));
  endtask

  // Parked flag of a set as WATCH_STATUS reads it
  task automatic expect_parked_flag(bit [7:0] set, bit expected);
    bit valid;
    bit parked;
    bit [127:0] entry;
    watch_read(set, 2'(0), 0, valid, parked, entry);
    if (parked != expected)
      fail($sformatf("WATCH_STATUS of set %h shows parked %b, expected %b", set, parked, expected));
  endtask

  // A watched channel, once woken, reloads without a semaphore read
  task automatic watch_wake_without_read();
    int holder;
    int first;
    int second;
    bit [47:0] first_addr;
    bit [47:0] second_addr;
    // Past the holders of dr6_round_robin(170, ...), 170 to 169 + SLOTS
    holder = 170 + SLOTS;
    first = 180;
    second = 181;
    first_addr = semaphore_address(44, 8'h3B);
    second_addr = semaphore_address(45, 8'h3B);
    semaphore_write(first_addr, 0);
    semaphore_write(second_addr, 0);
    hold_low_slots(holder);
    block_on(first, first_addr, 1, ST_BLOCKED, "blocked on the first address of set 3B");
    expect_one_entry(first, watch_set(first_addr));
    block_on(second, second_addr, 1, ST_BLOCKED, "blocked on the second address of set 3B");
    wait_quiet(500, "watched wake set-up");
    semaphore_reads.delete();
    release_and_drain(second, second_addr, 1, "second watched channel");
    if (semaphore_read_count(second_addr) != 0)
      fail($sformatf("channel %0d woken from the watch list read its semaphore again (%0d reads)",
                     second, semaphore_read_count(second_addr)));
    release_and_drain(first, first_addr, 1, "first watched channel");
    if (semaphore_read_count(first_addr) != 0)
      fail($sformatf("channel %0d woken from the watch list read its semaphore again (%0d reads)",
                     first, semaphore_read_count(first_addr)));
    doorbell(holder);
    doorbell(holder + 1);
    wait_dispatched(2000, "watched wake holders");
  endtask

  // A parked channel stays parked through a release of another set, and wakes on its own set
  task automatic watch_parked_other_set();
    int waiters[4] = '{184, 185, 186, 187};
    bit [7:0] unparked[6] = '{8'h6E, 8'h00, 8'h08, 8'h5C, 8'hA2, 8'hF7};
    int parked_channel;
    int other;
    bit [47:0] full_addr[4];
    bit [47:0] parked_addr;
    bit [47:0] other_addr;
    bit [7:0] status;
    parked_channel = 188;
    other = 189;
    foreach (waiters[i]) begin
      full_addr[i] = semaphore_address(46 + i, 8'h5D);
      semaphore_write(full_addr[i], 0);
      block_on(waiters[i], full_addr[i], 1, ST_BLOCKED, "blocked in set 5D");
    end
    parked_addr = semaphore_address(50, 8'h5D);
    other_addr = semaphore_address(51, 8'h6E);
    semaphore_write(parked_addr, 0);
    semaphore_write(other_addr, 0);
    block_on(parked_channel, parked_addr, 1, ST_PARKED, "parked on the full set 5D");
    block_on(other, other_addr, 1, ST_BLOCKED, "blocked in set 6E");
    wait_quiet(500, "parked set-up");
    expect_parked_flag(8'h5D, 1);
    foreach (unparked[i])
      expect_parked_flag(unparked[i], 0);

    semaphore_reads.delete();
    release_and_drain(other, other_addr, 1, "waiter of set 6E");
    wait_cycles(300);
    if (semaphore_read_count(parked_addr) != 0)
      fail($sformatf("release of set 6E woke channel %0d parked on set 5D (%0d semaphore reads)",
                     parked_channel, semaphore_read_count(parked_addr)));
    channel_status(parked_channel, status);
    if (!status[ST_PARKED] || model.channels[parked_channel].dispatched != 0)
      fail($sformatf("channel %0d parked on set 5D shows CH_STATUS %b after a release of set 6E", parked_channel, status));

    release_and_drain(parked_channel, parked_addr, 1, "parked channel");
    if (semaphore_read_count(parked_addr) == 0)
      fail($sformatf("parked channel %0d woke without a new semaphore read", parked_channel));
    foreach (waiters[i])
      release_and_drain(waiters[i], full_addr[i], 1, "waiter of set 5D");
  endtask

  // A disable clears its own entry only; a later insertion into the freed way is watched
  task automatic watch_clear_one_entry();
    int disabled;
    int kept;
    int later;
    bit [47:0] disabled_addr;
    bit [47:0] kept_addr;
    bit [47:0] later_addr;
    bit [7:0] status;
    bit found;
    disabled = 190;
    kept = 191;
    later = 192;
    disabled_addr = semaphore_address(52, 8'h07);
    kept_addr = semaphore_address(53, 8'h07);
    later_addr = semaphore_address(54, 8'h07);
    semaphore_write(disabled_addr, 0);
    semaphore_write(kept_addr, 0);
    semaphore_write(later_addr, 0);
    block_on(disabled, disabled_addr, 1, ST_BLOCKED, "blocked before its disable");
    block_on(kept, kept_addr, 1, ST_BLOCKED, "blocked beside the disabled channel");
    channel_enable(disabled, 0);
    channel_status(disabled, status);
    if (status[ST_BLOCKED])
      fail($sformatf("channel %0d still blocked after its disable (CH_STATUS %b)", disabled, status));
    wait_cycles(50);
    block_on(later, later_addr, 1, ST_BLOCKED, "blocked after the disable");
    wait_quiet(500, "clear set-up");

    // A control write that keeps enable leaves the entry in place
    channel_enable(kept, 1);
    watch_holds(kept, watch_set(kept_addr), found);
    if (!found)
      fail($sformatf("watch entry of channel %0d lost after a CH_CTRL write that kept it enabled", kept));
    release_and_drain(kept, kept_addr, 1, "waiter beside a disabled channel");
    release_and_drain(later, later_addr, 1, "waiter inserted after a disable");
    channel_enable(disabled, 1);
    wait_status(disabled, ST_BLOCKED, 1, 3000, "blocked again after enable");
    release_and_drain(disabled, disabled_addr, 1, "channel enabled again");
  endtask

  // Control writes that keep enable leave every way of a full set watched
  task automatic watch_control_keeps_entries();
    int chids[4] = '{195, 196, 197, 198};
    bit [47:0] addrs[4];
    foreach (chids[i]) begin
      addrs[i] = semaphore_address(57 + i, 8'h07);
      semaphore_write(addrs[i], 0);
      block_on(chids[i], addrs[i], 1, ST_BLOCKED, "blocked in set 07");
    end
    foreach (chids[i])
      channel_enable(chids[i], 1);
    wait_quiet(500, "control writes set-up");
    foreach (chids[i])
      release_and_drain(chids[i], addrs[i], 1, "waiter after a control write that kept it enabled");
  endtask

  // DR-6 AND DR-10: ONE CHANNEL LOADED ONCE, FOUR WAKES IN ONE RELEASE, STALE ENTRY AFTER A DISABLE
  task automatic test_dr6_dr10();
    int lone;
    int waiters[4] = '{100, 101, 102, 103};
    int parked_channel;
    int stale;
    bit [47:0] shared_addr;
    bit [47:0] parked_addr;
    bit [47:0] old_addr;
    bit [47:0] new_addr;
    bit [7:0] status;
    bit found;
    int acquire;
    lone = 7;
    parked_channel = 104;
    stale = 105;
    quiet_ports(64);

    // One runnable channel and every slot free
    channel_setup(lone, 512, 0, 3);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 6; k++)
        push_incr(lone, 20);
      doorbell(lone);
      wait_dispatched(2000, "dr6 lone channel");
      wait_cycles(round * 7);
    end
    channel_write(lone, REG_CH_KICK, 1);
    wait_status(lone, ST_RESIDENT, 0, 1000, "lone channel left after a kick at GET = PUT");

    dr6_priority();
    dr6_round_robin(170, 360, 1, '{362, 364, 354, 356});
    // Pointer above two of the waiting channels, in the upper half of group 352 to 383
    dr6_round_robin(210, 378, 2, '{380, 383, 370, 375});
    // Across groups: the final stage takes the first group after the pointer's, and the
    // pointer's own group last for a channel below the pointer (group 64 to 95)
    dr6_round_robin(220, 70, 3, '{200, 480, 20, 64});
    // Past chid 511 to chid 0, after one more channel of the pointer's group
    dr6_round_robin(230, 500, 3, '{505, 3, 40, 130});

    // Four waiters on one address, and a fifth on the same set, which parks
    shared_addr = semaphore_address(40, 8'h77);
    parked_addr = semaphore_address(41, 8'h77);
    semaphore_write(shared_addr, 10);
    semaphore_write(parked_addr, 10);
    foreach (waiters[i]) begin
      channel_setup(waiters[i], 256, 0, i % 4);
      push_acquire(waiters[i], shared_addr, 11, 0);
      push_incr(waiters[i], 8);
      doorbell(waiters[i]);
    end
    foreach (waiters[i])
      wait_status(waiters[i], ST_BLOCKED, 1, 3000, "blocked on the shared address");
    channel_setup(parked_channel, 256, 0, 0);
    push_acquire(parked_channel, parked_addr, 12, 1);
    push_incr(parked_channel, 4);
    doorbell(parked_channel);
    wait_status(parked_channel, ST_PARKED, 1, 3000, "parked on a full set");
    wait_quiet(500, "dr6 set-up");
    release_now(shared_addr, 11);
    wait_channels(waiters, 2000, "dr6 four wakes");
    wait_cycles(400);
    channel_status(parked_channel, status);
    if (!(status[ST_BLOCKED] || status[ST_PARKED]) || model.channels[parked_channel].dispatched != 0)
      fail($sformatf("dr6: parked channel %0d woken by another address shows CH_STATUS %b", parked_channel, status));
    release_now(parked_addr, 12);
    wait_dispatched(2000, "dr6 parked channel");

    // DR-10: disable while blocked, move GET to a second acquire, release the old address
    old_addr = semaphore_address(42, 8'h91);
    new_addr = semaphore_address(43, 8'h91);
    semaphore_write(old_addr, 1);
    semaphore_write(new_addr, 1);
    channel_setup(stale, 256, 0, 1);
    push_acquire(stale, old_addr, 2, 0);
    push_acquire(stale, new_addr, 2, 0);
    push_incr(stale, 5);
    doorbell(stale);
    wait_status(stale, ST_BLOCKED, 1, 3000, "blocked on the old address");
    watch_holds(stale, watch_set(old_addr), found);
    if (!found)
      fail($sformatf("dr10: no watch entry of blocked channel %0d in set %h", stale, watch_set(old_addr)));
    channel_enable(stale, 0);
    channel_status(stale, status);
    if (status[ST_BLOCKED] || status[ST_PARKED] || status[ST_SATISFIED] || status[ST_ENABLE])
      fail($sformatf("dr10: CH_STATUS %b after disabling a blocked channel", status));
    watch_holds(stale, watch_set(old_addr), found);
    if (found)
      fail($sformatf("dr10: watch entry of channel %0d left after its disable", stale));
    acquire = model.latest_acquire(stale) - 1;
    model.waive(acquire);
    channel_write(stale, REG_CH_GET, 4);
    channel_enable(stale, 1);
    wait_status(stale, ST_BLOCKED, 1, 3000, "blocked on the new address");
    release_now(old_addr, 2);
    wait_cycles(300);
    channel_status(stale, status);
    if (!status[ST_BLOCKED] || model.channels[stale].dispatched != 0)
      fail($sformatf("dr10: release of the old address woke channel %0d (CH_STATUS %b)", stale, status));
    release_now(new_addr, 2);
    wait_dispatched(2000, "dr10");

    // Watch list: wakes without a read, parked flags per set, clears of one entry
    watch_wake_without_read();
    watch_parked_other_set();
    watch_clear_one_entry();
    watch_control_keeps_entries();
  endtask

  // DR-7: TIME SLICE EXPIRY INSIDE 64-WORD PACKETS
  task automatic dr7_producer(int chid);
    for (int packet = 0; packet < 5; packet++) begin
      int start;
      while (model.channels[chid].free_words() < 65)
        @(negedge clk);
      start = model.channels[chid].write_index;
      push_incr(chid, 64);
      doorbell_put(chid, (start + random.range(1, 63)) % model.channels[chid].limit);
      wait_cycles(random.range(20, 120));
      doorbell(chid);
      wait_cycles(random.range(0, 60));
    end
  endtask

  // Slice 32 with twice as many channels as slots: every channel leaves after its slice
  task automatic dr7_fairness();
    int chids[2 * SLOTS];
    int longest;
    quiet_ports(64);
    foreach (chids[i]) begin
      chids[i] = 130 + 2 * i;
      channel_setup(chids[i], 512, 32, 0);
      for (int k = 0; k < 20; k++)
        push_incr(chids[i], 15);
    end
    fetch_run_max.delete();
    foreach (chids[i])
      doorbell(chids[i]);
    wait_dispatched(20000, "dr7 fairness");
    longest = 0;
    foreach (chids[i]) begin
      if (fetch_run_max[chids[i]] > longest)
        longest = fetch_run_max[chids[i]];
      if (fetch_run_max[chids[i]] > 12)
        fail($sformatf("dr7: channel %0d fetched %0d beats in one slot without leaving, slice 32 and channels waiting",
                       chids[i], fetch_run_max[chids[i]]));
    end
    $display("dr7: longest run of fetches in one slot %0d beats", longest);
  endtask

  task automatic test_dr7();
    hub_latency_min = 60;
    hub_latency_max = 68;
    hub_ready_percent = 90;
    disp_ready_percent = 90;
    for (int i = 0; i < 10; i++)
      channel_setup(120 + i, 256, 20, 0);
    for (int i = 0; i < 10; i++)
      fork
        automatic int chid = 120 + i;
        dr7_producer(chid);
      join_none
    wait_cycles(200);
    wait_dispatched(12000, "dr7");
    dr7_fairness();
  endtask

  // DR-8: BLOCKS AND SLICE SWITCHES UNDER LONG, REORDERED RETURNS
  task automatic dr8_producer(int index);
    int chid;
    bit [47:0] addr;
    chid = 140 + index;
    addr = semaphore_address(60 + index, 8'(index * 11));
    for (int round = 1; round <= 4; round++) begin
      for (int k = 0; k < 4; k++)
        push_random_packet(chid);
      push_acquire(chid, addr, round, 1);
      push_incr(chid, random.range(4, 30));
      doorbell(chid);
      fork
        automatic int value = round;
        begin
          wait_cycles(random.range(50, 400));
          release_raise(addr, value);
        end
      join_none
      wait_cycles(random.range(100, 300));
    end
  endtask

  task automatic test_dr8();
    hub_latency_min = 64;
    hub_latency_max = 220;
    hub_ready_percent = 75;
    disp_ready_percent = 80;
    for (int i = 0; i < 10; i++) begin
      semaphore_write(semaphore_address(60 + i, 8'(i * 11)), 0);
      channel_setup(140 + i, 512, 60, i % 2);
    end
    for (int i = 0; i < 10; i++)
      fork
        automatic int index = i;
        dr8_producer(index);
      join_none
    wait_cycles(1500);
    wait_dispatched(10000, "dr8");
  endtask

  // REVIEW CASES
  task automatic review_stale_beat();
    int chid;
    chid = 200;
    channel_setup(chid, 256, 0, 0);
    for (int trial = 0; trial < 4; trial++) begin
      int first;
      int written;
      first = model.channels[chid].write_index;
      written = 2 + trial;
      push_incr(chid, written - 1);
      doorbell(chid);
      forever begin
        @(hub_sampled_event);
        if (hub_last_sampled.chid == chid &&
            {hub_last_sampled.addr, 5'b0} == model.channels[chid].word_address(first))
          break;
      end
      // The hub has read the whole beat; the rest of it is written only now
      push_incr(chid, 8 - written - 1);
      doorbell(chid);
      wait_doorbells();
      if (!beat_outstanding(chid, model.channels[chid].word_address(first)))
        fail("review: the stale beat returned before the doorbell that moved PUT past it");
      wait_dispatched(1500, "review stale beat");
    end
  endtask

  task automatic review_release_at_insertion();
    int chid;
    bit [47:0] addr;
    chid = 201;
    addr = semaphore_address(80, 8'h19);
    semaphore_write(addr, 7);
    channel_setup(chid, 1024, 0, 0);
    quiet_ports(64);
    hub_sample_delay = 1;
    for (int offset = 60; offset <= 74; offset++) begin
      longint planned;
      push_acquire(chid, addr, 8 + offset, 0);
      push_incr(chid, 2);
      semaphore_read_cycle = -1;
      doorbell(chid);
      while (semaphore_read_cycle < 0)
        @(negedge clk);
      planned = semaphore_read_cycle + offset;
      while (cycle < planned - 1)
        @(negedge clk);
      release_now(addr, 8 + offset);
      wait_dispatched(1500, $sformatf("review release %0d cycles after the read", offset));
      wait_cycles(30);
    end
    hub_sample_delay = 30;
  endtask

  task automatic review_wake_during_drain();
    int chid;
    bit [47:0] addr;
    chid = 202;
    addr = semaphore_address(81, 8'h2A);
    semaphore_write(addr, 0);
    channel_setup(chid, 1024, 0, 0);
    quiet_ports(64);
    for (int trial = 0; trial < 4; trial++) begin
      disp_ready_percent = 0;
      push_incr(chid, 60);
      push_acquire(chid, addr, trial + 1, 1);
      push_incr(chid, 3);
      semaphore_read_cycle = -1;
      doorbell(chid);
      while (semaphore_read_cycle < 0)
        @(negedge clk);
      wait_cycles(64 + 10 * trial);
      release_now(addr, trial + 1);
      if (model.channels[chid].expected.size() <= 3)
        fail("review: the FIFO had drained before the release; no wake during the drain was tested");
      wait_cycles(40);
      disp_ready_percent = 100;
      wait_dispatched(1500, "review wake during drain");
    end
  endtask

  task automatic review_disable_resident();
    int waiting;
    int streaming;
    int start;
    bit [7:0] status;
    waiting = 203;
    streaming = 204;
    quiet_ports(64);

    // Waiting at a header
    channel_setup(waiting, 256, 0, 0);
    start = model.channels[waiting].write_index;
    push_incr(waiting, 20);
    doorbell_put(waiting, start + 10);
    wait_status(waiting, ST_RESIDENT, 1, 2000, "resident at a header");
    wait_cycles(100);
    channel_enable(waiting, 0);
    wait_status(waiting, ST_RESIDENT, 0, 2000, "freed after a disable at a header");
    channel_enable(waiting, 1);
    doorbell(waiting);
    wait_dispatched(1500, "review header channel");

    // Streaming
    disp_ready_percent = 50;
    channel_setup(streaming, 1024, 0, 0);
    for (int k = 0; k < 40; k++)
      push_incr(streaming, 8);
    doorbell(streaming);
    while (model.channels[streaming].dispatched < 40)
      @(negedge clk);
    channel_enable(streaming, 0);
    disp_ready_percent = 100;
    wait_status(streaming, ST_RESIDENT, 0, 2000, "freed after a disable while streaming");
    // The output buffer may still hold methods that left the slot
    wait_cycles(20);
    channel_stopped[streaming] = 1;
    if (model.channels[streaming].expected.size() == 0)
      fail("review: disabled streaming channel ran to the end of its ring");
    else if (!model.channels[streaming].expected[0].packet_first)
      fail($sformatf("review: disabled channel stopped inside a packet after %0d methods", model.channels[streaming].dispatched));
    wait_cycles(300);
    channel_stopped[streaming] = 0;
    channel_enable(streaming, 1);
    wait_dispatched(3000, "review streaming channel enabled again");
  endtask

  task automatic review_disable_blocked();
    int chid;
    bit [47:0] addr;
    bit [7:0] status;
    chid = 205;
    addr = semaphore_address(82, 8'h4C);
    semaphore_write(addr, 3);
    channel_setup(chid, 256, 0, 2);
    push_acquire(chid, addr, 4, 0);
    push_incr(chid, 4);
    doorbell(chid);
    wait_status(chid, ST_BLOCKED, 1, 3000, "blocked before its disable");
    channel_enable(chid, 0);
    channel_status(chid, status);
    if (status[ST_BLOCKED] || status[ST_PARKED] || status[ST_SATISFIED])
      fail($sformatf("review: CH_STATUS %b after disabling a blocked channel", status));
    channel_enable(chid, 1);
    wait_status(chid, ST_BLOCKED, 1, 3000, "blocked again after enable");
    wait_cycles(200);
    if (model.channels[chid].dispatched != 0)
      fail("review: channel enabled again went past its acquire");
    release_now(addr, 4);
    wait_dispatched(2000, "review channel enabled again");
  endtask

  // DISABLE AGAINST A WAKE IN FLIGHT
  // A CH_CTRL write disables a blocked channel, and a release that satisfies it is driven
  // offset cycles after the write's request. In either order the disable clears satisfied,
  // so a channel whose saved GET is still at its acquire reads the semaphore again when it
  // is enabled. The semaphore is set back to a failing value first, so that a pass without
  // a read shows as methods dispatched.
  int dr10_race_passed_first;            // offsets at which the acquire passed before the disable
  bit dr10_race_lead[int];               // release cycle c - s of the write, over the trials

  // A cycle as "s + 3" or "s - 2" against a cycle named base
  function automatic string cycle_from(string base, longint difference);
    if (difference < 0)
      return $sformatf("%s - %0d", base, -difference);
    return $sformatf("%s + %0d", base, difference);
  endfunction

  // One line for each trial of a sweep, with its outcome and the failures that it added
  function automatic void sweep_line(string what, int errors_before, string outcome, string lead);
    $display("SWEEP %s: %0s, %0s, %0s, %0d failures", what, errors == errors_before ? "pass" : "fail",
             outcome, lead, errors - errors_before);
  endfunction

  task automatic dr10_race_trial(int offset);
    int chid;
    bit [47:0] addr;
    bit [7:0] status;
    bit [31:0] get;
    int errors_before;
    longint lead;
    errors_before = errors;
    chid = 300 + offset;
    addr = semaphore_address(120 + offset, 8'(8'h20 + offset));
    semaphore_write(addr, 5);
    channel_setup(chid, 256, 0, 1);
    push_acquire(chid, addr, 6, 0);
    push_incr(chid, 4);
    doorbell(chid);
    wait_status(chid, ST_BLOCKED, 1, 3000, "dr10 race: blocked before the disable");
    wait_quiet(500, "dr10 race set-up");

    lock_channel_registers();
    reg_write(REG_CH_SEL, chid);
    fork
      reg_write(REG_CH_CTRL, {29'b0, 2'(model.channels[chid].priority_level), 1'b0});
      begin
        wait_cycles(offset);
        release_now(addr, 6);
      end
    join
    unlock_channel_registers();
    // The runlist write of the disable is in cycle s + 4; the wake reaches u_sched in cycle c + 3
    $display("TRIAL dr10 race, offset %0d: release in cycle s %0s %0d of the CH_CTRL write",
             offset, release_cycle >= reg_seen_cycle ? "+" : "-",
             release_cycle >= reg_seen_cycle ? release_cycle - reg_seen_cycle : reg_seen_cycle - release_cycle);
    lead = release_cycle - reg_seen_cycle;
    dr10_race_lead[int'(lead)] = 1;
    wait_status(chid, ST_RESIDENT, 0, 2000, "dr10 race: left its slot after the disable");
    wait_cycles(50);

    channel_status(chid, status);
    if (status[ST_ENABLE] || status[ST_BLOCKED] || status[ST_PARKED] || status[ST_SATISFIED])
      fail($sformatf("dr10 race, release %0d cycles after the request: CH_STATUS %b after the disable", offset, status));
    channel_read(chid, REG_CH_GET, get);
    if (get != 0) begin
      // The wake came first and the channel passed its acquire before it left
      dr10_race_passed_first++;
      channel_enable(chid, 1);
      wait_dispatched(3000, "dr10 race: methods after the acquire");
    end
    else begin
      semaphore_write(addr, 5);
      channel_enable(chid, 1);
      wait_status(chid, ST_BLOCKED, 1, 3000, "dr10 race: blocked again after the enable");
      wait_cycles(200);
      if (model.channels[chid].dispatched != 0)
        fail($sformatf("dr10 race, release %0d cycles after the request: %0d methods dispatched past a failing acquire",
                       offset, model.channels[chid].dispatched));
      release_now(addr, 6);
      wait_dispatched(3000, "dr10 race: methods after the second release");
    end
    sweep_line($sformatf("dr10 race, offset %0d", offset), errors_before,
               get != 0 ? "acquire passed first" : "acquire read again",
               {"release in cycle ", cycle_from("s", lead)});
  endtask

  // The write is seen in clk in cycle s about 6 cycles after it is asked for, and its runlist
  // write is in cycle s + 4.
  // Offset 0 puts the release in cycle s - 6 and offset 15 in cycle s + 9. A release in cycle
  // s + 4 or later reads the ways after the disable has cleared the entry, so offsets past 15
  // repeat offset 15. Run dr10_race_full, outside the sign-off list, sweeps offsets 0 to 47
  // (make race-sweeps): offsets 16 to 47 pass and read the semaphore again, as offset 15 does.
  localparam int DR10_RACE_FIRST = 0;
  localparam int DR10_RACE_LAST = 15;
  localparam int DR10_RACE_FULL_LAST = 47;

  task automatic test_dr10_race(bit full);
    int last;
    last = full ? DR10_RACE_FULL_LAST : DR10_RACE_LAST;
    quiet_ports(64);
    dr10_race_passed_first = 0;
    dr10_race_lead.delete();
    for (int offset = DR10_RACE_FIRST; offset <= last; offset++)
      dr10_race_trial(offset);
    // Release 1.0 fails for c = s + 1 to s + 3, so the sweep must reach s - 1 to s + 5
    for (int lead = -1; lead <= 5; lead++)
      if (!dr10_race_lead.exists(lead))
        fail($sformatf("dr10 race: no trial put the release in cycle s %0s %0d", lead < 0 ? "-" : "+", lead < 0 ? -lead : lead));
    // Counts print as plain lines: the sign-off record holds the figures of workload and latency only
    $display("vh_tb: dr10_race_acquire_passed_first %0d", dr10_race_passed_first);
    $display("vh_tb: dr10_race_acquire_read_again %0d", last - DR10_RACE_FIRST + 1 - dr10_race_passed_first);
  endtask

  // DISABLE AGAINST A BLOCK IN FLIGHT
  // Interface, Register port (CH_CTRL): a CH_CTRL write clears enable while the channel's acquire
  // fails and its slot inserts it into the watch list, or parks it when the set's four ways are
  // full. The slot takes its insertion decision first. With r the port cycle of the failing read's
  // return and s the first cycle in which the write is seen in clk, and the block otherwise idle:
  // - kept, for s <= r + 2: the runlist write of the disable (cycle s + 4) comes no later than the
  //   insertion (cycle r + 6). The channel stays blocked with its entry, or parked;
  // - cleared, for s >= r + 3: blocked, parked and satisfied 0 and no entry.
  // Either way a full set keeps its parked flag. The kept channel is then taken one of three ways:
  // - enabled, it waits on without a new read (offset a multiple of 4);
  // - a second disable clears it, and enabled it reads the semaphore again (offset 2 mod 4);
  // - a release wakes it while disabled, a second disable clears satisfied, and enabled with the
  //   semaphore failing again it reads again (odd offset).
  // A cleared channel reads the semaphore again when enabled. Any other CH_STATUS, a pass of the
  // failing acquire or a lost wake fails.
  // The write's request is driven offset - 24 cycles from the return. Offsets 12 to 31 run from a
  // disable that completes before the read returns (s = r - 4) to one that finds the channel out
  // of its slot (s = r + 15).
  // The regclk edges drift against clk from trial to trial, so s - r skips some values. Offset 19
  // runs again 0 to 8 cycles later, a phase in each cycle of two regclk periods, until the
  // variant has seen s = r + 2 and s = r + 3.
  // Run dr10_park_race_full, outside the sign-off list, sweeps offsets 0 to 47 (make race-sweeps):
  // offsets 0 to 11 keep, as offset 12 does, and 32 to 47 clear, as offset 31 does. Its trials
  // take other channels and semaphores, since 57 trials of a variant do not fit above channel 400.
  localparam int DR10_PARK_RACE_ROUND_TRIP = 64;
  localparam int DR10_PARK_RACE_LEAD = 24;
  localparam int DR10_PARK_RACE_FIRST = 12;
  localparam int DR10_PARK_RACE_LAST = 31;
  localparam int DR10_PARK_RACE_FULL_LAST = 47;
  localparam int DR10_PARK_RACE_EDGE = 19;  // offset repeated at the edge
  localparam bit [7:0] DR10_PARK_RACE_FULL_SET = 8'hC3;
  int dr10_park_race_cleared[2];         // per variant: 0 free way, 1 full set
  int dr10_park_race_kept[2];
  bit dr10_park_race_lead[int];          // 100 * variant + s - r, over the trials
  int dr10_park_race_last;               // last offset of the sweep
  int dr10_park_race_chid[2];            // per variant: channel of trial 0
  int dr10_park_race_semaphore[2];       // per variant: semaphore index of trial 0

  // Valid bit, parked flag and chid of way 0 of a set
  task automatic watch_way0(bit [7:0] set, output bit valid, output bit parked, output int chid);
    bit [31:0] data;
    lock_channel_registers();
    reg_write(REG_WATCH_SEL, {22'b0, 2'd0, set});
    reg_read(REG_WATCH_STATUS, data);
    valid = data[0];
    parked = data[1];
    chid = -1;
    if (valid) begin
      reg_read(REG_WATCH_DATA0, data);
      chid = int'(data[8:0]);
    end
    unlock_channel_registers();
  endtask

  // CH_STATUS bits 5:0 against an expected value
  task automatic expect_status(int chid, bit [5:0] expected, string what);
    bit [7:0] status;
    channel_status(chid, status);
    if (status[5:0] != expected)
      fail($sformatf("%s: CH_STATUS %b, expected bits 5:0 %b", what, status, expected));
  endtask

  task automatic dr10_park_race_trial(bit full, int offset, int extra);
    string what;
    int chid;
    int waiting_bit;
    int entry_chid;
    bit [47:0] addr;
    bit [7:0] set;
    bit [7:0] status;
    bit [31:0] get;
    bit valid;
    bit flag;
    bit found;
    bit kept;
    bit reread;
    int index;
    int chids[4];
    longint planned;
    longint returned;
    longint seen;
    int errors_before;
    errors_before = errors;
    what = $sformatf("dr10 park race, %0s, offset %0d", full ? "full set" : "free way", offset);
    if (extra >= 0)
      what = $sformatf("%s, %0d cycles later", what, extra);
    // Trials of the edge take the numbers after those of the sweep
    if (extra >= 0)
      index = dr10_park_race_last + 1 + extra;
    else
      index = offset;
    chid = dr10_park_race_chid[full] + index;
    chids = '{chid, chid, chid, chid};
    set = full ? DR10_PARK_RACE_FULL_SET : 8'(8'h60 + index);
    addr = semaphore_address(dr10_park_race_semaphore[full] + index, set);
    waiting_bit = full ? ST_PARKED : ST_BLOCKED;
    semaphore_write(addr, 5);
    channel_setup(chid, 256, 0, 1);
    push_acquire(chid, addr, 6, 0);
    push_incr(chid, 4);
    wait_quiet(500, {what, ": set-up"});

    // Hazard: CH_SEL is written before the doorbell, so the disable below is one access
    lock_channel_registers();
    reg_write(REG_CH_SEL, chid);
    // The doorbell follows a register access, so the read's return keeps one phase to regclk,
    // whose edges start the write. Two regclk periods are 9 clk cycles. A delay of 8 to 0 cycles
    // as the offset grows puts the write's request in one place against those edges, so that
    // s - r grows by 1 from each offset to the next.
    wait_cycles((9 - offset % 9) % 9 + (extra >= 0 ? extra : 0));
    semaphore_read_cycle = -1;
    doorbell(chid);
    while (semaphore_read_cycle < 0)
      @(negedge clk);
    planned = semaphore_read_cycle + DR10_PARK_RACE_ROUND_TRIP - DR10_PARK_RACE_LEAD + offset;
    while (cycle < planned)
      @(negedge clk);
    reg_write(REG_CH_CTRL, {29'b0, 2'(model.channels[chid].priority_level), 1'b0});
    seen = reg_seen_cycle;
    unlock_channel_registers();
    wait_status(chid, ST_RESIDENT, 0, 2000, {what, ": left its slot after the disable"});
    returned = semaphore_return_cycle;
    wait_cycles(50);

    // Outcome after the disable
    channel_status(chid, status);
    channel_read(chid, REG_CH_GET, get);
    watch_way0(set, valid, flag, entry_chid);
    found = valid && entry_chid == chid;
    kept = status[waiting_bit];
    dr10_park_race_lead[100 * int'(full) + int'(seen - returned)] = 1;
    $display("TRIAL %s: write seen in cycle r %0s %0d, CH_STATUS %b, GET %0d, entry %0d, parked flag %0d",
             what, seen >= returned ? "+" : "-", seen >= returned ? seen - returned : returned - seen,
             status, get, found, flag);
    if (kept != (seen <= returned + 2))
      fail($sformatf("%s: write seen in cycle %0d, read returned in cycle %0d: outcome %0s, expected %0s",
                     what, seen, returned, kept ? "kept" : "cleared", seen <= returned + 2 ? "kept" : "cleared"));
    if (status[ST_ENABLE] || status[ST_SATISFIED] || status[full ? ST_BLOCKED : ST_PARKED] || get != 0 ||
        (!full && found != kept))
      fail($sformatf("%s: CH_STATUS %b, GET %0d, watch entry %0s after the disable",
                     what, status, get, found ? "valid" : "absent"));
    // The park set the flag, and a disable leaves it
    if (full && !flag)
      fail($sformatf("%s: parked flag of set %h is 0 after the disable", what, set));
    if (kept)
      dr10_park_race_kept[full]++;
    else
      dr10_park_race_cleared[full]++;

    reread = !kept;
    if (kept && offset % 4 == 2) begin
      // A second disable clears the kept channel and its entry
      channel_enable(chid, 0);
      expect_status(chid, 6'b000001, {what, ": second disable"});
      if (!full) begin
        watch_way0(set, valid, flag, entry_chid);
        if (valid)
          fail($sformatf("%s: entry of channel %0d left after a second disable", what, entry_chid));
      end
      reread = 1;
    end
    else if (kept && offset % 2 == 1) begin
      // Woken while disabled: a watched channel is satisfied, a parked one is no longer parked
      semaphore_reads.delete();
      release_now(addr, 6);
      wait_cycles(100);
      expect_status(chid, full ? 6'b000001 : 6'b010001, {what, ": release while disabled"});
      if (semaphore_read_count(addr) != 0)
        fail($sformatf("%s: disabled channel read its semaphore after its wake", what));
      channel_enable(chid, 0);
      expect_status(chid, 6'b000001, {what, ": second disable after the wake"});
      semaphore_write(addr, 5);
      reread = 1;
    end

    // Enabled again with the semaphore failing
    semaphore_reads.delete();
    channel_enable(chid, 1);
    if (reread)
      wait_status(chid, waiting_bit, 1, 3000, {what, ": waiting again after the enable"});
    wait_cycles(200);
    channel_status(chid, status);
    if (!status[waiting_bit] || model.channels[chid].dispatched != 0)
      fail($sformatf("%s: CH_STATUS %b, %0d methods dispatched past a failing acquire",
                     what, status, model.channels[chid].dispatched));
    if (semaphore_read_count(addr) != int'(reread))
      fail($sformatf("%s: %0d semaphore reads after the enable, expected %0d",
                     what, semaphore_read_count(addr), int'(reread)));

    // A satisfying release wakes it; a parked channel reads again, a watched one does not
    semaphore_reads.delete();
    release_now(addr, 6);
    // The full set's waiters keep methods outstanding, so only this channel is awaited
    wait_channels(chids, 3000, {what, ": methods after the release"});
    if (semaphore_read_count(addr) != (full ? 1 : 0))
      fail($sformatf("%s: %0d semaphore reads after the wake, expected %0d",
                     what, semaphore_read_count(addr), full ? 1 : 0));
    sweep_line(what, errors_before, kept ? "kept" : "cleared", {"write seen in cycle ", cycle_from("r", seen - returned)});
  endtask

  // Offset 19 again, later by 0 to 8 cycles, until both sides of the edge were seen
  task automatic dr10_park_race_edge(bit full);
    for (int extra = 0; extra < 9; extra++) begin
      if (dr10_park_race_lead.exists(100 * int'(full) + 2) && dr10_park_race_lead.exists(100 * int'(full) + 3))
        break;
      dr10_park_race_trial(full, DR10_PARK_RACE_EDGE, extra);
    end
  endtask

  // Interface, Register port (CH_CTRL): a disable clears a parked channel's parked bit and leaves
  // its set's parked flag. The next release of the set clears the flag and wakes no other channel.
  task automatic dr10_park_flag_after_disable(bit [47:0] filler_addr);
    int chid;
    int chids[4];
    bit [47:0] addr;
    bit [7:0] set;
    string what;
    chid = 458;
    chids = '{chid, chid, chid, chid};
    set = DR10_PARK_RACE_FULL_SET;
    addr = semaphore_address(330, set);
    what = "parked flag after a disable";
    semaphore_write(addr, 5);
    channel_setup(chid, 256, 0, 1);
    push_acquire(chid, addr, 6, 0);
    push_incr(chid, 4);
    doorbell(chid);
    wait_status(chid, ST_PARKED, 1, 3000, {what, ": parked on the full set"});
    wait_status(chid, ST_RESIDENT, 0, 2000, {what, ": left its slot"});
    wait_quiet(500, what);
    expect_parked_flag(set, 1);
    channel_enable(chid, 0);
    expect_status(chid, 6'b000001, {what, ": disabled"});
    expect_parked_flag(set, 1);

    // A release of the set that satisfies no waiter
    semaphore_reads.delete();
    release_now(filler_addr, 0);
    wait_cycles(100);
    expect_parked_flag(set, 0);
    expect_status(chid, 6'b000001, {what, ": after a release of the set"});
    if (semaphore_read_count(addr) != 0)
      fail($sformatf("%s: disabled channel read its semaphore", what));

    // Enabled again it reads, parks and sets the flag, and wakes on its release
    channel_enable(chid, 1);
    wait_status(chid, ST_PARKED, 1, 3000, {what, ": parked again after the enable"});
    expect_parked_flag(set, 1);
    if (semaphore_read_count(addr) != 1)
      fail($sformatf("%s: %0d semaphore reads after the enable, expected 1", what, semaphore_read_count(addr)));
    release_now(addr, 6);
    wait_channels(chids, 3000, {what, ": methods after the release"});
  endtask

  task automatic test_dr10_park_race(bit sweep_all);
    int fillers[4] = '{460, 461, 462, 463};
    bit [47:0] filler_addr[4];
    int first;
    quiet_ports(DR10_PARK_RACE_ROUND_TRIP);
    dr10_park_race_cleared = '{0, 0};
    dr10_park_race_kept = '{0, 0};
    dr10_park_race_lead.delete();
    if (sweep_all) begin
      first = 0;
      dr10_park_race_last = DR10_PARK_RACE_FULL_LAST;
      dr10_park_race_chid = '{336, 400};
      dr10_park_race_semaphore = '{210, 340};
    end
    else begin
      first = DR10_PARK_RACE_FIRST;
      dr10_park_race_last = DR10_PARK_RACE_LAST;
      dr10_park_race_chid = '{400, 464};
      dr10_park_race_semaphore = '{210, 260};
    end
    for (int offset = first; offset <= dr10_park_race_last; offset++)
      dr10_park_race_trial(0, offset, -1);
    dr10_park_race_edge(0);

    // Four ways of the full set held by waiters on other addresses
    foreach (fillers[i]) begin
      filler_addr[i] = semaphore_address(320 + i, DR10_PARK_RACE_FULL_SET);
      semaphore_write(filler_addr[i], 0);
      block_on(fillers[i], filler_addr[i], 1, ST_BLOCKED, "dr10 park race: blocked in the full set");
    end
    for (int offset = first; offset <= dr10_park_race_last; offset++)
      dr10_park_race_trial(1, offset, -1);
    dr10_park_race_edge(1);
    dr10_park_flag_after_disable(filler_addr[0]);
    foreach (fillers[i])
      release_and_drain(fillers[i], filler_addr[i], 1, "dr10 park race: waiter of the full set");

    // Each variant must reach both sides of the boundary
    for (int full = 0; full < 2; full++)
      for (int lead = 2; lead <= 3; lead++)
        if (!dr10_park_race_lead.exists(100 * full + lead))
          fail($sformatf("dr10 park race: no %0s trial saw the write in cycle r + %0d",
                         full ? "full-set" : "free-way", lead));
    $display("vh_tb: dr10_park_race_free_cleared %0d", dr10_park_race_cleared[0]);
    $display("vh_tb: dr10_park_race_free_kept %0d", dr10_park_race_kept[0]);
    $display("vh_tb: dr10_park_race_full_cleared %0d", dr10_park_race_cleared[1]);
    $display("vh_tb: dr10_park_race_full_kept %0d", dr10_park_race_kept[1]);
    // The parked-wake cases and the waiters beyond the parked entries follow the sign-off
    // run's sweeps, each from reset
    if (!sweep_all) begin
      fresh_start();
      park_wake_cases();
      fresh_start();
      park_hold_cases();
    end
  endtask

  // PARKED WAKES
  // Interface, Semaphores: an acquire passes when its read passes or when a release that
  // satisfies it was seen since the read was requested. A channel that fails on a full set
  // parks and leaves its slot; a release of the set wakes it and it reads again. A channel
  // parked while one of the 8 parked entries (u_park) is free has its acquire held there, seen
  // by every release until the channel is loaded again, so the new read passes when a release
  // since the first read satisfied it, also when the word has changed again since. A channel
  // parked while all 8 are in use has no entry: only its new read and the releases from that
  // read's request on count. Run dr10_park_race ends with these cases, from reset,
  // at a 30-cycle hub round trip. Four waiters for EQ 80 on four words of set A6 that hold 79
  // fill its ways; nothing releases 80 until case d, so they stay blocked with nothing dispatched.
  // A word W of the set holds 89.
  // a. A channel parked on W for EQ 90 sees 90 in cycle c and 91 in cycle c + 1, c + 2 or c + 3.
  //    It passes on its new read (one read) and dispatches its methods.
  // b. Its failing read returns in cycle r, 90 is released in cycle r + k and 89 in r + k + 1,
  //    k = 0 to 14. It passes every time: by its slot's monitor without another read for the
  //    releases before the insertion decision, on a new read after the park for the later ones;
  //    the sweep must reach both.
  // c. Parked, it sees 91 and 92 only: it is woken, reads again, is parked again and dispatches
  //    nothing, until 90 is released and it passes.
  // e. A disable meets its failing acquire on the full set (Register port, Disable against a
  //    failing acquire). Kept, it stays parked while disabled; a release of 6 wakes it (parked 0)
  //    and 5 follows. Enabled, it passes on its new read. With a second disable before the enable
  //    it reads again, is parked and dispatches nothing until 6 is released again; so it does when
  //    software moves GET to a second acquire of the word (EQ 7) instead, which the entry of the
  //    first must not pass. A trial whose write comes too late (cleared) must read again and park.
  //    The outcome must be kept for s <= r + 2 alone, and each form must be kept once. Trials near
  //    the edge go on, up to 9, until one is kept at s = r + 2, where the disable meets the park.
  // d. Eight channels parked on the set hold every entry, the i-th in entry i. A ninth that fails
  //    on the full set is parked without an entry and leaves its slot (CH_STATUS parked 1,
  //    resident 0, blocked 0; STATUS 0). Then seven of the eight and the ninth are released, each
  //    word set back by a release in the next cycle: the seven pass by their entries; the eighth
  //    and the ninth, woken too, read again, are parked again and dispatch nothing. The ninth,
  //    disabled, frees the entry that it took then, the seven are parked again, and the ninth,
  //    enabled, is parked without an entry. Woken by a release of 0, it passes by a release of 1
  //    five cycles after its new read's request, although that read returns 0. Rung again, it is
  //    parked without an entry and passes on its new read after a release of 1 that stays. Rung
  //    a third time, it is parked without an entry; the waiters' releases wake all nine, and 4 are
  //    blocked in the freed ways and 5 parked with entries. Last, every channel is released with
  //    its word set back: every one passes.
  // A channel that does not pass after a satisfying release fails with "lost wake", and the test
  // releases its target again so that the run goes on (make park-base runs this on the RTL before
  // the parked entries).
  localparam bit [7:0] PARK_WAKE_SET = 8'hA6;
  localparam int PARK_WAKE_ROUND_TRIP = 30;
  localparam int PARK_WAKE_SAMPLE = 15;       // hub cycles to the memory read of a request
  localparam int PARK_WAKE_LAST_K = 14;
  // Chids with high bits and low ones, so that the entries' chid bits are seen at 1 and at 0
  localparam int PARK_WAKE_WAITER = 20;       // chids 20 to 23
  localparam int PARK_WAKE_CHANNEL = 511;     // cases a, b and c, and the first of the eight
  localparam int PARK_WAKE_KEPT = 256;        // case e
  localparam int PARK_WAKE_NINTH = 383;       // case d

  // REGISTER ACCESSES OF THE CASES
  // The simulator copies a task into each caller, and each copy of reg_access waits on an
  // expression of its own, which it evaluates in every time step of every run. The cases ask this
  // one process for their accesses, which it makes from one copy of reg_access, and wait on one
  // event, so that they add almost no such waits.
  localparam int PARK_REG_READ = 0;     // channel register read
  localparam int PARK_REG_WRITE = 1;    // channel register write
  localparam int PARK_REG_SETUP = 2;    // as channel_setup, ring of 256 words; data: CH_SLICE, priority
  localparam int PARK_REG_SELECT = 3;   // lock the channel registers and write CH_SEL
  localparam int PARK_REG_UNLOCK = 4;   // write a register of the selected channel, then unlock
  int park_reg_kind = 0;
  int park_reg_chid = 0;
  bit [15:0] park_reg_addr = 0;
  bit [31:0] park_reg_data = 0;
  event park_reg_asked;
  event park_reg_done;

  initial forever begin
    bit writes[$];
    bit [15:0] addrs[$];
    bit [31:0] values[$];
    bit [47:0] base;
    bit [31:0] rdata;
    bit err;
    @(park_reg_asked);
    writes.delete();
    addrs.delete();
    values.delete();
    if (park_reg_kind != PARK_REG_UNLOCK) begin
      lock_channel_registers();
      writes.push_back(1);
      addrs.push_back(REG_CH_SEL);
      values.push_back(park_reg_chid);
    end
    case (park_reg_kind)
      PARK_REG_SETUP: begin
        base = ring_base(park_reg_chid);
        // CH_SLICE in data bits 31:16, the priority in bits 1:0
        model.configure(park_reg_chid, base, 256, int'(park_reg_data[31:16]), int'(park_reg_data[1:0]));
        writes = '{1, 1, 1, 1, 1, 1, 1, 1};
        addrs = '{REG_CH_SEL, REG_CH_GET, REG_CH_PUT, REG_CH_BASE_LO, REG_CH_BASE_HI, REG_CH_LIMIT, REG_CH_SLICE, REG_CH_CTRL};
        values = '{park_reg_chid, 0, 0, base[39:8], 32'(base[47:40]), 256, 32'(park_reg_data[31:16]),
                   {29'b0, park_reg_data[1:0], 1'b1}};
      end
      PARK_REG_SELECT: ;
      default: begin
        writes.push_back(park_reg_kind != PARK_REG_READ);
        addrs.push_back(park_reg_addr);
        values.push_back(park_reg_data);
      end
    endcase
    foreach (addrs[k]) begin
      reg_access(writes[k], addrs[k], values[k], rdata, err);
      if (err)
        fail($sformatf("register %s %h gave reg_err", writes[k] ? "write" : "read", addrs[k]));
      if (writes[k] && rdata != 0)
        fail($sformatf("register write %h gave reg_rdata %h, not 0", addrs[k], rdata));
    end
    park_reg_data = rdata;
    if (park_reg_kind != PARK_REG_SELECT)
      unlock_channel_registers();
    // This process waits for the next request before the asking one resumes
    ->park_reg_done;
  end

  task automatic park_reg(int kind, int chid, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    park_reg_kind = kind;
    park_reg_chid = chid;
    park_reg_addr = addr;
    park_reg_data = wdata;
    ->park_reg_asked;
    @(park_reg_done);
    rdata = park_reg_data;
  endtask

  task automatic park_wake_setup(int chid, int priority_level);
    bit [31:0] unused;
    park_reg(PARK_REG_SETUP, chid, 0, priority_level, unused);
  endtask

  task automatic park_wake_status(int chid, output bit [7:0] status);
    bit [31:0] data;
    park_reg(PARK_REG_READ, chid, REG_CH_STATUS, 0, data);
    status = data[7:0];
  endtask

  task automatic park_wake_enable(int chid, bit enable);
    bit [31:0] unused;
    park_reg(PARK_REG_WRITE, chid, REG_CH_CTRL, {29'b0, 2'(model.channels[chid].priority_level), enable}, unused);
  endtask

  // As wait_status and expect_status
  task automatic park_wake_wait_status(int chid, int bit_index, bit value, int limit_cycles, string what);
    bit [7:0] status;
    longint start;
    start = cycle;
    forever begin
      park_wake_status(chid, status);
      if (status[bit_index] == value)
        return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("channel %0d: %s not seen in %0d cycles (CH_STATUS %b)", chid, what, limit_cycles, status));
        return;
      end
      wait_cycles(20);
    end
  endtask

  task automatic park_wake_expect_status(int chid, bit [5:0] expected, string what);
    bit [7:0] status;
    park_wake_status(chid, status);
    if (status[5:0] != expected)
      fail($sformatf("%s: CH_STATUS %b, expected bits 5:0 %b", what, status, expected));
  endtask

  // Word W at index 0, case e's word at 1, the ninth's at 2, the seven others' at 11 to 17, the
  // waiters' at 20 to 23
  function automatic bit [47:0] park_wake_address(int index);
    return semaphore_address(600 + index, PARK_WAKE_SET);
  endfunction

  // An acquire with four methods behind it
  function automatic void park_wake_push(int chid, bit [47:0] addr, bit [31:0] target, bit geq);
    push_acquire(chid, addr, target, geq);
    push_incr(chid, 4);
  endfunction

  // Waits for the channel's methods after a satisfying release; with reads >= 0, also the
  // semaphore reads of addr since the caller cleared them
  task automatic park_wake_pass(int chid, bit [47:0] addr, bit [31:0] target, int reads, string what);
    longint start;
    bit [7:0] status;
    int chids[4];
    chids = '{chid, chid, chid, chid};
    start = cycle;
    while (model.channels[chid].expected.size() > 0 && cycle - start < 2000)
      @(negedge clk);
    if (model.channels[chid].expected.size() > 0) begin
      park_wake_status(chid, status);
      fail($sformatf("lost wake: %s: channel %0d did not pass its acquire {addr %h target %0d} after a satisfying release (%0d methods left, %0d semaphore reads, CH_STATUS %b)",
                     what, chid, addr, target, model.channels[chid].expected.size(), semaphore_read_count(addr), status));
      release_now(addr, target);
      wait_channels(chids, 3000, {what, ": after its target was released again"});
    end
    else if (reads >= 0 && semaphore_read_count(addr) != reads)
      fail($sformatf("%s: channel %0d passed with %0d semaphore reads, expected %0d",
                     what, chid, semaphore_read_count(addr), reads));
  endtask

  // Parked again after a new read, with nothing dispatched
  task automatic park_wake_parked_again(int chid, bit [47:0] addr, string what);
    longint start;
    bit [7:0] status;
    start = cycle;
    while (semaphore_read_count(addr) == 0 && cycle - start < 1500)
      @(negedge clk);
    if (semaphore_read_count(addr) == 0)
      fail($sformatf("%s: channel %0d made no new semaphore read", what, chid));
    park_wake_wait_status(chid, ST_PARKED, 1, 1500, {what, ": parked again after its new read"});
    wait_cycles(100);
    park_wake_status(chid, status);
    if (!status[ST_PARKED] || status[ST_RESIDENT] || status[ST_BLOCKED] || model.channels[chid].expected.size() != 4 ||
        semaphore_read_count(addr) != 1)
      fail($sformatf("%s: channel %0d shows CH_STATUS %b with %0d of 4 methods left after %0d semaphore reads, expected parked with 4 left after 1 read",
                     what, chid, status, model.channels[chid].expected.size(), semaphore_read_count(addr)));
  endtask

  // a. Parked on W, then 90 in cycle c and 91 in cycle c + gap
  task automatic park_wake_gap(int gap);
    string what;
    longint first;
    bit [47:0] addr;
    int chid;
    chid = PARK_WAKE_CHANNEL;
    addr = park_wake_address(0);
    what = $sformatf("parked wake, 90 in cycle c and 91 in cycle c + %0d", gap);
    park_wake_push(chid, addr, 90, 0);
    doorbell(chid);
    park_wake_wait_status(chid, ST_PARKED, 1, 3000, {what, ": parked on the full set"});
    semaphore_reads.delete();
    release_now(addr, 90);
    first = release_cycle;
    while (cycle < first + gap - 1)
      @(negedge clk);
    release_now(addr, 91);
    if (release_cycle != first + gap)
      fail($sformatf("%s: second release in cycle c + %0d", what, release_cycle - first));
    park_wake_pass(chid, addr, 90, 1, what);
    semaphore_write(addr, 89);
  endtask

  // b. 90 in cycle r + k of the failing read's return, 89 in cycle r + k + 1
  task automatic park_wake_near_return(int k, inout int by_monitor, inout int after_park);
    string what;
    bit [47:0] addr;
    int chid;
    longint planned;
    longint returned;
    chid = PARK_WAKE_CHANNEL;
    addr = park_wake_address(0);
    what = $sformatf("parked wake, 90 in cycle r + %0d and 89 in cycle r + %0d", k, k + 1);
    park_wake_push(chid, addr, 90, 0);
    wait_quiet(500, {what, ": set-up"});
    semaphore_reads.delete();
    semaphore_read_cycle = -1;
    doorbell(chid);
    while (semaphore_read_cycle < 0)
      @(negedge clk);
    planned = semaphore_read_cycle + PARK_WAKE_ROUND_TRIP + k;
    while (cycle < planned - 1)
      @(negedge clk);
    release_now(addr, 90);
    release_now(addr, 89);
    returned = semaphore_return_cycle;
    if (returned <= semaphore_read_cycle || release_cycle - 1 - returned != k)
      fail($sformatf("%s: release in cycle %0d, failing read returned in cycle %0d", what, release_cycle - 1, returned));
    park_wake_pass(chid, addr, 90, -1, what);
    // W back at 89 also after a lost wake, whose second release of 90 left it at 90
    semaphore_write(addr, 89);
    if (semaphore_read_count(addr) == 1)
      by_monitor++;
    else
      after_park++;
    $display("TRIAL %s: %0s, %0d semaphore reads", what,
             semaphore_read_count(addr) == 1 ? "passed before the insertion" : "parked, passed on its new read",
             semaphore_read_count(addr));
  endtask

  // c. Parked on W for EQ 90, then 91 and 92 only
  task automatic park_wake_unsatisfied();
    string what;
    bit [47:0] addr;
    int chid;
    chid = PARK_WAKE_CHANNEL;
    addr = park_wake_address(0);
    what = "parked wake, 91 and 92 for EQ 90";
    park_wake_push(chid, addr, 90, 0);
    doorbell(chid);
    park_wake_wait_status(chid, ST_PARKED, 1, 3000, {what, ": parked on the full set"});
    semaphore_reads.delete();
    release_now(addr, 91);
    release_now(addr, 92);
    park_wake_parked_again(chid, addr, what);
    semaphore_reads.delete();
    release_now(addr, 90);
    park_wake_pass(chid, addr, 90, 1, {what, ", then 90"});
    semaphore_write(addr, 89);
  endtask

  // e. A disable that meets the failing acquire on the full set, then 6 and 5 while disabled.
  // Form 0 enables it, form 1 disables it again first, form 2 moves GET to a second acquire of
  // the word, for EQ 7, that the releases did not satisfy.
  localparam int PARK_WAKE_FORMS = 3;

  task automatic park_wake_kept(int offset, int extra, int form, inout int kept_count[PARK_WAKE_FORMS],
                                inout bit edge_kept);
    string what;
    string form_name[PARK_WAKE_FORMS] = '{"enabled after 6 and 5", "second disable", "GET moved to a second acquire"};
    bit [47:0] addr;
    int chid;
    int first_index;
    bit [7:0] status;
    bit [31:0] get;
    bit [31:0] unused;
    bit kept;
    longint planned;
    longint returned;
    longint seen;
    chid = PARK_WAKE_KEPT;
    addr = park_wake_address(1);
    what = $sformatf("parked wake, disable at offset %0d + %0d, %0s", offset, extra, form_name[form]);
    first_index = model.channels[chid].write_index;
    if (form == 2)
      push_acquire(chid, addr, 6, 0);
    park_wake_push(chid, addr, form == 2 ? 7 : 6, 0);
    wait_quiet(500, {what, ": set-up"});
    // The timing of dr10_park_race_trial, with s - r growing by about 1 with the offset
    park_reg(PARK_REG_SELECT, chid, REG_CH_SEL, 0, unused);
    wait_cycles((9 - offset % 9) % 9 + extra);
    semaphore_read_cycle = -1;
    doorbell(chid);
    while (semaphore_read_cycle < 0)
      @(negedge clk);
    planned = semaphore_read_cycle + PARK_WAKE_ROUND_TRIP - DR10_PARK_RACE_LEAD + offset;
    while (cycle < planned)
      @(negedge clk);
    park_reg(PARK_REG_UNLOCK, chid, REG_CH_CTRL, {29'b0, 2'(model.channels[chid].priority_level), 1'b0}, unused);
    seen = reg_seen_cycle;
    park_wake_wait_status(chid, ST_RESIDENT, 0, 2000, {what, ": left its slot after the disable"});
    returned = semaphore_return_cycle;
    wait_cycles(20);
    park_wake_status(chid, status);
    kept = status[ST_PARKED];
    $display("TRIAL %s: write seen in cycle %0s, %0s, CH_STATUS %b", what, cycle_from("r", seen - returned),
             kept ? "kept" : "cleared", status);
    if (kept != (seen <= returned + 2))
      fail($sformatf("%s: write seen in cycle %0s: outcome %0s, expected %0s", what, cycle_from("r", seen - returned),
                     kept ? "kept" : "cleared", seen <= returned + 2 ? "kept" : "cleared"));
    if (status[5:0] != (kept ? 6'b000101 : 6'b000001))
      fail($sformatf("%s: CH_STATUS %b after the disable", what, status));
    if (kept) begin
      kept_count[form]++;
      if (seen == returned + 2)
        edge_kept = 1;
    end

    // A satisfying release, then one that fails, while disabled
    semaphore_reads.delete();
    release_now(addr, 6);
    release_now(addr, 5);
    wait_cycles(60);
    park_wake_expect_status(chid, 6'b000001, {what, ": after 6 and 5 while disabled"});
    if (form == 1) begin
      park_wake_enable(chid, 0);
      park_wake_expect_status(chid, 6'b000001, {what, ": second disable"});
    end
    if (form == 2) begin
      // CH_STATUS shows nothing left to clear, so software moves GET past the first acquire
      park_reg(PARK_REG_READ, chid, REG_CH_GET, 0, get);
      if (get != 24'(first_index))
        fail($sformatf("%s: saved GET %0d, expected %0d at the first acquire", what, get, first_index));
      model.waive(model.latest_acquire(chid) - 1);
      park_reg(PARK_REG_WRITE, chid, REG_CH_GET, (first_index + 4) % 256, unused);
    end
    park_wake_enable(chid, 1);
    if (kept && form == 0) begin
      park_wake_pass(chid, addr, 6, 1, {what, ": enabled"});
    end
    else begin
      park_wake_parked_again(chid, addr, {what, ": enabled"});
      semaphore_reads.delete();
      release_now(addr, form == 2 ? 7 : 6);
      park_wake_pass(chid, addr, form == 2 ? 7 : 6, 1, {what, ": released again"});
    end
    semaphore_write(addr, 5);
  endtask

  // d. Checks, after the caller's doorbell or enable, that a channel that fails on the full set
  // while every entry is in use is parked without an entry and leaves its slot after one read.
  // Its next read then restarts what counts for it, in the model too.
  task automatic park_wake_no_entry(int chid, bit [47:0] addr, string what);
    longint start;
    bit [7:0] status;
    bit [31:0] data;
    start = cycle;
    while (semaphore_read_count(addr) == 0 && cycle - start < 2000)
      @(negedge clk);
    park_wake_wait_status(chid, ST_PARKED, 1, 1500, {what, ": parked on the full set"});
    wait_cycles(100);
    park_wake_status(chid, status);
    if (!status[ST_PARKED] || status[ST_RESIDENT] || status[ST_BLOCKED] || model.channels[chid].expected.size() != 4 ||
        semaphore_read_count(addr) != 1)
      fail($sformatf("%s: channel %0d shows CH_STATUS %b with %0d of 4 methods left after %0d semaphore reads, expected parked, not resident or blocked, after 1 read",
                     what, chid, status, model.channels[chid].expected.size(), semaphore_read_count(addr)));
    park_reg(PARK_REG_READ, chid, REG_STATUS, 0, data);
    if (data[SLOTS-1:0] != 0)
      fail($sformatf("%s: STATUS %h with channel %0d parked; no slot may be resident", what, data, chid));
    model.read_again(model.latest_acquire(chid));
  endtask

  // The eight of case d: the first is the channel of cases a to c, the others miss one chid bit
  // each, so that every entry holds chids with high bits
  function automatic int park_wake_parked_chid(int i);
    if (i == 0)
      return PARK_WAKE_CHANNEL;
    return 511 - (1 << (i - 1));
  endfunction

  task automatic park_wake_all_entries();
    string what;
    int parked[8];
    int nine[9];
    bit [47:0] addrs[8];
    bit [31:0] targets[8];
    bit [31:0] failing[8];
    bit [47:0] ninth_addr;
    bit [7:0] status;
    int waiters[4];
    longint start;
    longint requested;
    int ninth;
    int blocked;
    bit settled;
    what = "parked wake, every entry in use";
    ninth = PARK_WAKE_NINTH;
    ninth_addr = park_wake_address(2);
    foreach (waiters[i])
      waiters[i] = PARK_WAKE_WAITER + i;
    // The first on W for EQ 90, the others on words of their own, EQ and GEQ
    foreach (parked[i]) begin
      parked[i] = park_wake_parked_chid(i);
      nine[i] = parked[i];
      addrs[i] = i == 0 ? park_wake_address(0) : park_wake_address(10 + i);
      targets[i] = i == 0 ? 90 : 10 + i;
      failing[i] = i == 0 ? 89 : 0;
      if (i > 0) begin
        semaphore_write(addrs[i], 0);
        park_wake_setup(parked[i], 0);
      end
    end
    nine[8] = ninth;
    semaphore_write(ninth_addr, 0);
    park_wake_setup(ninth, 0);
    // From free entries, the i-th takes entry i
    foreach (parked[i]) begin
      park_wake_push(parked[i], addrs[i], targets[i], i % 2 == 1);
      doorbell(parked[i]);
      park_wake_wait_status(parked[i], ST_PARKED, 1, 3000, {what, ": parked on the full set"});
    end

    // The ninth is parked without an entry. Every word but the first's is released with its
    // failing value in the next cycle: the seven pass by their entries, and the first and the
    // ninth, woken too, read again and are parked again.
    park_wake_push(ninth, ninth_addr, 1, 0);
    semaphore_reads.delete();
    doorbell(ninth);
    park_wake_no_entry(ninth, ninth_addr, {what, ": ninth channel"});
    semaphore_reads.delete();
    for (int i = 1; i < 8; i++) begin
      release_now(addrs[i], targets[i]);
      release_now(addrs[i], failing[i]);
    end
    release_now(ninth_addr, 1);
    release_now(ninth_addr, 0);
    for (int i = 1; i < 8; i++)
      park_wake_pass(parked[i], addrs[i], targets[i], -1, {what, ": released with its word set back"});
    park_wake_parked_again(ninth, ninth_addr, {what, ": ninth channel released with its word set back"});
    // Each word failing again, also after a lost wake, whose second release left the target
    for (int i = 1; i < 8; i++)
      semaphore_write(addrs[i], failing[i]);
    park_wake_wait_status(parked[0], ST_PARKED, 1, 3000, {what, ": first channel parked again after releases of other words"});
    if (model.channels[parked[0]].expected.size() != 4)
      fail($sformatf("%s: channel %0d dispatched before its release", what, parked[0]));

    // The ninth, disabled, frees the entry that it took; the seven parked again and the first
    // hold every entry, and the ninth, enabled, is parked without one
    park_wake_enable(ninth, 0);
    park_wake_expect_status(ninth, 6'b000001, {what, ": ninth channel disabled"});
    for (int i = 1; i < 8; i++) begin
      park_wake_push(parked[i], addrs[i], targets[i], i % 2 == 1);
      doorbell(parked[i]);
    end
    for (int i = 1; i < 8; i++)
      park_wake_wait_status(parked[i], ST_PARKED, 1, 3000, {what, ": parked again"});
    semaphore_reads.delete();
    park_wake_enable(ninth, 1);
    park_wake_no_entry(ninth, ninth_addr, {what, ": ninth channel enabled again"});

    // Woken by a release of 0, the ninth passes by a release of 1 after its new read's request,
    // although that read returns 0
    semaphore_reads.delete();
    release_now(ninth_addr, 0);
    start = cycle;
    while (semaphore_read_count(ninth_addr) == 0 && cycle - start < 2000)
      @(negedge clk);
    if (semaphore_read_count(ninth_addr) == 0)
      fail($sformatf("%s: ninth channel made no new semaphore read after a release of its set", what));
    requested = semaphore_read_cycle;
    while (cycle < requested + 4)
      @(negedge clk);
    release_now(ninth_addr, 1);
    release_now(ninth_addr, 0);
    if (release_cycle - 1 <= requested || release_cycle >= requested + PARK_WAKE_SAMPLE)
      fail($sformatf("%s: ninth channel: 1 and 0 released in cycles q + %0d and q + %0d of its read request q, expected before q + %0d",
                     what, release_cycle - 1 - requested, release_cycle - requested, PARK_WAKE_SAMPLE));
    park_wake_pass(ninth, ninth_addr, 1, 1, {what, ": ninth channel, 1 after its new read's request"});

    // Rung again, the ninth is parked without an entry, and woken by a release of 1 that
    // stays, it passes on its new read
    for (int i = 0; i < 8; i++)
      park_wake_wait_status(parked[i], ST_PARKED, 1, 3000, {what, ": parked again after releases of the ninth's word"});
    semaphore_write(ninth_addr, 0);
    park_wake_push(ninth, ninth_addr, 1, 0);
    semaphore_reads.delete();
    doorbell(ninth);
    park_wake_no_entry(ninth, ninth_addr, {what, ": ninth channel rung again"});
    semaphore_reads.delete();
    release_now(ninth_addr, 1);
    park_wake_pass(ninth, ninth_addr, 1, 1, {what, ": ninth channel woken by 1, on its new read"});

    // Rung a third time, the ninth is parked without an entry for the releases below
    for (int i = 0; i < 8; i++)
      park_wake_wait_status(parked[i], ST_PARKED, 1, 3000, {what, ": parked again after the ninth passed"});
    semaphore_write(ninth_addr, 0);
    park_wake_push(ninth, ninth_addr, 1, 0);
    semaphore_reads.delete();
    doorbell(ninth);
    park_wake_no_entry(ninth, ninth_addr, {what, ": ninth channel rung a third time"});

    // The waiters stayed blocked. Their releases wake the nine, which read again: 4 are blocked
    // in the freed ways and 5 parked, each with an entry, since the entries and ways outnumber them
    foreach (waiters[i]) begin
      park_wake_status(waiters[i], status);
      if (!status[ST_BLOCKED] || model.channels[waiters[i]].expected.size() != 4)
        fail($sformatf("%s: waiter %0d for EQ 80 shows CH_STATUS %b with %0d of 4 methods left before its release",
                       what, waiters[i], status, model.channels[waiters[i]].expected.size()));
    end
    foreach (waiters[i])
      release_now(park_wake_address(20 + i), 80);
    wait_channels(waiters, 3000, {what, ": waiters for EQ 80"});
    blocked = 0;
    foreach (nine[i]) begin
      settled = 0;
      start = cycle;
      while (!settled && cycle - start < 2000) begin
        park_wake_status(nine[i], status);
        settled = !status[ST_RESIDENT] && (status[ST_PARKED] || status[ST_BLOCKED]);
        if (!settled)
          wait_cycles(20);
      end
      if (!settled)
        fail($sformatf("%s: channel %0d still shows CH_STATUS %b after the set's ways were freed", what, nine[i], status));
      blocked += status[ST_BLOCKED];
    end
    if (blocked != 4)
      fail($sformatf("%s: %0d of the nine blocked after the set's ways were freed, expected 4", what, blocked));

    // Every one released, each word set back in the next cycle: all pass
    foreach (parked[i]) begin
      release_now(addrs[i], targets[i]);
      release_now(addrs[i], failing[i]);
    end
    release_now(ninth_addr, 1);
    release_now(ninth_addr, 0);
    foreach (parked[i])
      park_wake_pass(parked[i], addrs[i], targets[i], -1, {what, ": released together"});
    park_wake_pass(ninth, ninth_addr, 1, -1, {what, ": ninth channel released together"});
  endtask

  task automatic park_wake_cases();
    bit [47:0] word;
    int by_monitor;
    int after_park;
    int kept_count[PARK_WAKE_FORMS];
    bit edge_kept;
    quiet_ports(PARK_WAKE_ROUND_TRIP);
    hub_sample_delay = PARK_WAKE_SAMPLE;
    word = park_wake_address(0);
    semaphore_write(word, 89);
    for (int i = 0; i < 4; i++)
      semaphore_write(park_wake_address(20 + i), 79);
    semaphore_write(park_wake_address(1), 5);
    for (int i = 0; i < 4; i++) begin
      park_wake_setup(PARK_WAKE_WAITER + i, 0);
      park_wake_push(PARK_WAKE_WAITER + i, park_wake_address(20 + i), 80, 0);
      doorbell(PARK_WAKE_WAITER + i);
      park_wake_wait_status(PARK_WAKE_WAITER + i, ST_BLOCKED, 1, 3000, "parked wake: waiter for EQ 80");
    end
    park_wake_setup(PARK_WAKE_CHANNEL, 0);
    park_wake_setup(PARK_WAKE_KEPT, 1);

    for (int gap = 1; gap <= 3; gap++)
      park_wake_gap(gap);
    park_wake_unsatisfied();
    by_monitor = 0;
    after_park = 0;
    for (int k = 0; k <= PARK_WAKE_LAST_K; k++)
      park_wake_near_return(k, by_monitor, after_park);
    if (by_monitor == 0 || after_park == 0)
      fail($sformatf("parked wake: releases at r + 0 to r + %0d: %0d passed before the insertion and %0d after the park; both must be reached",
                     PARK_WAKE_LAST_K, by_monitor, after_park));

    kept_count = '{0, 0, 0};
    edge_kept = 0;
    park_wake_kept(13, 0, 0, kept_count, edge_kept);
    park_wake_kept(15, 0, 1, kept_count, edge_kept);
    park_wake_kept(14, 0, 2, kept_count, edge_kept);
    // Near the edge, where the disable and the park meet at one edge (s = r + 2)
    for (int extra = 0; extra < 9 && !edge_kept; extra++)
      park_wake_kept(18, extra, 0, kept_count, edge_kept);
    if (!edge_kept)
      fail("parked wake: no kept trial saw the write in cycle r + 2");
    if (kept_count[0] == 0 || kept_count[1] == 0 || kept_count[2] == 0)
      fail($sformatf("parked wake: kept trials: %0d enabled after 6 and 5, %0d with a second disable, %0d with GET moved; each form must be kept once",
                     kept_count[0], kept_count[1], kept_count[2]));

    park_wake_all_entries();
    wait_dispatched(3000, "parked wake");
    $display("vh_tb: park_wake_passed_before_insertion %0d", by_monitor);
    $display("vh_tb: park_wake_passed_after_park %0d", after_park);
    $display("vh_tb: park_wake_kept %0d, at s = r + 2 %0d", kept_count[0] + kept_count[1] + kept_count[2], edge_kept);
  endtask

  // Priority writes while a blocking channel records its watch location
  task automatic review_priority_writes();
    int chid;
    int other;
    bit [47:0] addr;
    bit [31:0] data;
    int chids[4];
    chid = 206;
    other = 207;
    chids = '{chid, chid, chid, chid};
    addr = semaphore_address(83, 8'h5E);
    semaphore_write(addr, 0);
    channel_setup(chid, 1024, 0, 0);
    quiet_ports(64);
    lock_channel_registers();
    reg_write(REG_CH_SEL, other);
    for (int offset = -30; offset <= 10; offset++) begin
      bit [1:0] level;
      longint planned;
      level = 2'(1 + (offset & 1));
      push_acquire(chid, addr, offset + 31, 0);
      push_incr(chid, 2);
      semaphore_read_cycle = -1;
      doorbell(chid);
      while (semaphore_read_cycle < 0)
        @(negedge clk);
      planned = semaphore_read_cycle + 64 + offset;
      while (cycle < planned)
        @(negedge clk);
      reg_write(REG_CH_CTRL, {29'b0, level, 1'b0});
      reg_expect(0, REG_CH_CTRL, 0, 0, {29'b0, level, 1'b0}, 32'h7);
      reg_read(REG_CH_STATUS, data);
      if (data[7:6] != level)
        fail($sformatf("review: CH_STATUS priority %0d after writing priority %0d, %0d cycles from the block",
                       data[7:6], level, offset));
      release_now(addr, offset + 31);
      wait_channels(chids, 1500, "review priority writes");
    end
    unlock_channel_registers();
  endtask

  // A release wakes the waiter in way 0 while a second acquire of the set is inserted.
  // Interface, Register port (WATCH_STATUS): the woken entry leaves the set; the new entry is its only valid way.
  task automatic review_release_beside_insertion();
    int waiter;
    int inserted;
    int waiter_chids[4];
    bit [47:0] waiter_addr;
    bit [47:0] inserted_addr;
    waiter = 208;
    inserted = 209;
    waiter_chids = '{waiter, waiter, waiter, waiter};
    waiter_addr = semaphore_address(84, 8'hA3);
    inserted_addr = semaphore_address(85, 8'hA3);
    semaphore_write(waiter_addr, 0);
    semaphore_write(inserted_addr, 0);
    channel_setup(waiter, 1024, 0, 0);
    channel_setup(inserted, 1024, 0, 0);
    quiet_ports(64);
    for (int offset = 56; offset <= 80; offset++) begin
      longint planned;
      // Way 0 of the empty set
      push_acquire(waiter, waiter_addr, offset, 1);
      push_incr(waiter, 2);
      doorbell(waiter);
      wait_status(waiter, ST_BLOCKED, 1, 3000, "first waiter of set A3");

      // Second acquire of the set, released waiter at an offset from its semaphore read
      push_acquire(inserted, inserted_addr, offset, 1);
      push_incr(inserted, 2);
      semaphore_read_cycle = -1;
      doorbell(inserted);
      while (semaphore_read_cycle < 0)
        @(negedge clk);
      planned = semaphore_read_cycle + offset;
      while (cycle < planned - 1)
        @(negedge clk);
      release_now(waiter_addr, offset);
      wait_channels(waiter_chids, 1500, $sformatf("review waiter released %0d cycles after the read", offset));
      wait_status(inserted, ST_BLOCKED, 1, 3000, "second waiter of set A3");
      wait_quiet(500, "review release beside an insertion");
      expect_one_entry(inserted, 8'hA3);
      release_and_drain(inserted, inserted_addr, offset, "review inserted waiter");
    end
  endtask

  task automatic test_review();
    hub_latency_min = 60;
    hub_latency_max = 68;
    hub_ready_percent = 100;
    disp_ready_percent = 100;
    review_stale_beat();
    review_release_at_insertion();
    review_wake_during_drain();
    review_disable_resident();
    review_disable_blocked();
    review_priority_writes();
    review_release_beside_insertion();
  endtask

  // REGISTER WRITES THAT MEET A DOORBELL OR A PICK

  // Doorbell against a CH_PUT write of the same disabled channel.
  // Interface, Requests that meet: the two take effect in the order in which they reach channel
  // state, and the later PUT stands. With the block otherwise idle the doorbell goes first when it
  // is accepted in cycle s + 3 or before, s being the first cycle in which the write is seen in
  // clk; a doorbell accepted after the write's reg_ack always goes last. Either way the doorbell
  // makes the channel runnable. The doorbell is driven 0 to 35 cycles after the write is asked
  // for, which runs from acceptance in cycle s - 6 to acceptance after reg_ack.
  task automatic regs_put_race();
    int chid;
    int first[2];                        // per outcome: doorbell first, write first
    bit [31:0] data;
    bit [31:0] rdata;
    bit err;
    bit [31:0] status;
    longint seen;
    longint acked;
    longint accepted;
    bit [23:0] write_put;
    bit [23:0] ring_put;
    bit doorbell_first;
    chid = 470;
    first = '{0, 0};
    quiet_ports(64);
    // Nothing is written in the ring, so no PUT here makes a packet
    channel_setup(chid, 256, 0, 0);
    channel_enable(chid, 0);
    for (int offset = 0; offset < 36; offset++) begin
      write_put = 24'(8 + 2 * offset);
      ring_put = 24'(9 + 2 * offset);
      lock_channel_registers();
      reg_write(REG_CH_SEL, chid);
      fork
        reg_access(1, REG_CH_PUT, 32'(write_put), rdata, err);
        begin
          wait_cycles(offset);
          doorbell_put(chid, ring_put);
          wait_doorbells();
        end
      join
      seen = reg_seen_cycle;
      acked = reg_ack_cycle;
      accepted = doorbell_accept_cycle;
      reg_read(REG_CH_PUT, data);
      reg_read(REG_CH_STATUS, status);
      unlock_channel_registers();
      doorbell_first = data[23:0] == write_put;
      $display("TRIAL put race, offset %0d: doorbell accepted in cycle s %0s %0d, reg_ack in cycle s + %0d, CH_PUT %0d (%0s stands)",
               offset, accepted >= seen ? "+" : "-", accepted >= seen ? accepted - seen : seen - accepted,
               acked - seen, data[23:0], doorbell_first ? "write" : "doorbell");
      if (err)
        fail($sformatf("put race, offset %0d: CH_PUT write of a disabled channel refused", offset));
      if (data[23:0] != write_put && data[23:0] != ring_put)
        fail($sformatf("put race, offset %0d: CH_PUT reads %0d, neither the write's %0d nor the doorbell's %0d",
                       offset, data[23:0], write_put, ring_put));
      else if (doorbell_first != (accepted <= seen + 3))
        fail($sformatf("put race, offset %0d: doorbell accepted in cycle %0d, write seen in cycle %0d: %0s stands",
                       offset, accepted, seen, doorbell_first ? "the write" : "the doorbell"));
      if (accepted > acked && doorbell_first)
        fail($sformatf("put race, offset %0d: doorbell accepted after reg_ack went first", offset));
      if (status[5:0] != 6'b000001)
        fail($sformatf("put race, offset %0d: CH_STATUS %b, expected runnable and disabled", offset, status));
      model.set_put(chid, int'(data[23:0]));
      first[doorbell_first]++;
    end
    if (first[0] == 0 || first[1] == 0)
      fail($sformatf("put race: %0d trials with the doorbell first, %0d with the write first; both must occur",
                     first[1], first[0]));
    $display("vh_tb: put_race_doorbell_first %0d", first[1]);
    $display("vh_tb: put_race_write_first %0d", first[0]);
  endtask

  // A CH_PUT write to a channel that a release wakes and the scheduler picks.
  // Interface, Requests that meet: the write is refused (the channel became resident) or it
  // completes before the load, which then uses the written PUT. The released channel is picked in
  // cycle c + 5, c being the release's rel_valid cycle, and the write holds the channel out of the
  // final pick from cycle s + 2, so with the block otherwise idle the write is refused for
  // c <= s - 4 and completes first for c >= s - 3. The write makes 3 more methods visible; a
  // load that took the old PUT after an accepted write would leave them undispatched.
  // The release is driven 6 cycles before to 12 cycles after the write is asked for.
  task automatic regs_pick_race();
    int chid;
    int chids[4];
    int outcome[2];                      // per outcome: completed first, refused
    bit [47:0] addr;
    bit [31:0] rdata;
    bit [31:0] data;
    bit err;
    longint seen;
    int old_put;
    int new_put;
    chid = 471;
    chids = '{chid, chid, chid, chid};
    outcome = '{0, 0};
    addr = semaphore_address(400, 8'h3C);
    semaphore_write(addr, 0);
    quiet_ports(64);
    channel_setup(chid, 1024, 0, 0);
    for (int offset = -6; offset <= 12; offset++) begin
      string what;
      bit [31:0] target;
      what = $sformatf("pick race, offset %0d", offset);
      target = 32'(offset + 7);
      push_acquire(chid, addr, target, 0);
      push_incr(chid, 4);
      doorbell(chid);
      wait_status(chid, ST_BLOCKED, 1, 3000, {what, ": blocked"});
      wait_status(chid, ST_RESIDENT, 0, 2000, {what, ": left its slot"});
      wait_quiet(500, {what, ": set-up"});
      // Words beyond PUT, made visible by the write
      old_put = model.channels[chid].put;
      push_incr(chid, 3);
      new_put = model.channels[chid].write_index;

      lock_channel_registers();
      reg_write(REG_CH_SEL, chid);
      fork
        begin
          wait_cycles(6);
          reg_access(1, REG_CH_PUT, 32'(new_put), rdata, err);
        end
        begin
          wait_cycles(6 + offset);
          release_drive(addr, target);
        end
      join
      seen = reg_seen_cycle;
      $display("TRIAL %s: release in cycle s %0s %0d, write %0s",
               what, release_cycle >= seen ? "+" : "-",
               release_cycle >= seen ? release_cycle - seen : seen - release_cycle, err ? "refused" : "done");
      if (err != (release_cycle <= seen - 4))
        fail($sformatf("%s: release in cycle %0d, write seen in cycle %0d: write %0s, expected %0s",
                       what, release_cycle, seen, err ? "refused" : "done",
                       release_cycle <= seen - 4 ? "refused" : "done"));
      outcome[err]++;
      if (!err)
        model.set_put(chid, new_put);
      // Accepted: all 7 methods in one residence. Refused: 4, then the ring is empty
      wait_channels(chids, 2000, {what, ": methods after the wake"});
      reg_read(REG_CH_PUT, data);
      unlock_channel_registers();
      if (int'(data[23:0]) != (err ? old_put : new_put))
        fail($sformatf("%s: CH_PUT reads %0d, expected %0d", what, data[23:0], err ? old_put : new_put));
      wait_status(chid, ST_RESIDENT, 0, 2000, {what, ": left its slot at the end of the ring"});
      if (err) begin
        doorbell(chid);
        wait_channels(chids, 2000, {what, ": methods after the doorbell"});
        wait_status(chid, ST_RESIDENT, 0, 2000, {what, ": left its slot after the doorbell"});
      end
    end
    if (outcome[0] == 0 || outcome[1] == 0)
      fail($sformatf("pick race: %0d writes refused, %0d done before the load; both must occur",
                     outcome[1], outcome[0]));
    $display("vh_tb: pick_race_refused %0d", outcome[1]);
    $display("vh_tb: pick_race_done_first %0d", outcome[0]);
  endtask

  task automatic test_regs_race();
    regs_put_race();
    regs_pick_race();
  endtask

  // REGISTERS AND RESET
  task automatic registers_behaviour();
    bit [15:0] unmapped[8] = '{16'h0008, 16'h000C, 16'h0038, 16'h003C, 16'h0058, 16'h0100, 16'h8000, 16'hFFFC};
    bit [15:0] read_only[8] = '{REG_ID, REG_STATUS, REG_CH_STATUS, REG_WATCH_DATA0, REG_WATCH_DATA1,
                                REG_WATCH_DATA2, REG_WATCH_DATA3, REG_WATCH_STATUS};
    bit [15:0] state_registers[6] = '{REG_CH_GET, REG_CH_PUT, REG_CH_BASE_LO, REG_CH_BASE_HI, REG_CH_LIMIT, REG_CH_SLICE};
    bit [31:0] written[6];
    bit [31:0] first_get;
    bit [31:0] data;
    bit [7:0] status;
    int resident;
    int start;

    // Identity and status; address bits 1:0 are ignored
    for (int low = 0; low < 4; low++)
      reg_expect(0, REG_ID + 16'(low), 0, 0, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(0, REG_STATUS, 0, 0, 0, 32'h0001_FFFF);

    // Unmapped addresses and wrong directions
    foreach (unmapped[i]) begin
      reg_expect(0, unmapped[i], 0, register_error(unmapped[i], 0), 0, 0);
      reg_expect(1, unmapped[i], random.next(), register_error(unmapped[i], 1), 0, 0);
    end
    foreach (read_only[i])
      reg_expect(1, read_only[i], random.next(), register_error(read_only[i], 1), 0, 0);
    reg_expect(0, REG_CH_KICK, 0, register_error(REG_CH_KICK, 0), 0, 0);
    reg_expect(0, REG_ID, 0, 0, ID_VALUE, 32'hFFFF_FFFF);

    // Read and write of every RW register of two disabled channels
    for (int chid = 300; chid <= 301; chid++) begin
      reg_write(REG_CH_SEL, 32'hFFFF_FE00 | chid);
      reg_expect(0, REG_CH_SEL, 0, 0, chid, register_mask(REG_CH_SEL));
      foreach (state_registers[i]) begin
        written[i] = random.next();
        reg_write(state_registers[i], written[i]);
      end
      foreach (state_registers[i])
        reg_expect(0, state_registers[i], 0, 0, written[i], register_mask(state_registers[i]));
      if (chid == 300)
        first_get = written[0];
      reg_write(REG_CH_CTRL, 32'hFFFF_FFF8 | (chid == 300 ? 32'h4 : 32'h2));
      reg_expect(0, REG_CH_CTRL, 0, 0, chid == 300 ? 32'h4 : 32'h2, register_mask(REG_CH_CTRL));
      reg_read(REG_CH_STATUS, data);
      if (data[ST_ENABLE] || data[7:6] != (chid == 300 ? 2'd2 : 2'd1) || data[3:0] != 0)
        fail($sformatf("CH_STATUS of disabled channel %0d reads %h", chid, data));
    end
    reg_write(REG_CH_SEL, 300);
    reg_expect(0, REG_CH_GET, 0, 0, first_get, register_mask(REG_CH_GET));

    // Kick and doorbell of a disabled channel make it runnable only
    reg_write(REG_CH_KICK, 0);
    reg_read(REG_CH_STATUS, data);
    if (data[ST_RUNNABLE])
      fail("writing 0 to CH_KICK made the channel runnable");
    reg_write(REG_CH_KICK, 1);
    reg_read(REG_CH_STATUS, data);
    if (!data[ST_RUNNABLE] || data[ST_RESIDENT])
      fail($sformatf("CH_STATUS %h after a kick of a disabled channel", data));
    doorbell_queue.push_back('{chid: 9'd301, put: 24'h123});
    wait_doorbells();
    wait_cycles(20);
    channel_read(301, REG_CH_PUT, data);
    if (data != 32'h123)
      fail($sformatf("doorbell to a disabled channel: CH_PUT reads %h, expected 123", data));
    channel_status(301, status);
    if (!status[ST_RUNNABLE] || status[ST_ENABLE])
      fail($sformatf("doorbell to a disabled channel: CH_STATUS %b", status));

    // Watch registers with an empty list
    reg_write(REG_WATCH_SEL, 32'hFFFF_FD5A);
    reg_expect(0, REG_WATCH_SEL, 0, 0, 32'h15A, register_mask(REG_WATCH_SEL));
    reg_expect(0, REG_WATCH_STATUS, 0, 0, 0, 32'h3);

    // Writes to a resident channel are refused and change nothing
    resident = 302;
    channel_setup(resident, 256, 0, 0);
    start = model.channels[resident].write_index;
    push_incr(resident, 30);
    doorbell_put(resident, start + 12);
    wait_status(resident, ST_RESIDENT, 1, 2000, "resident at a header");
    reg_read(REG_STATUS, data);
    if ($countones(data[7:0]) != 1 || data[16:8] != 0)
      fail($sformatf("STATUS %h with one channel resident", data));
    lock_channel_registers();
    reg_write(REG_CH_SEL, resident);
    foreach (state_registers[i])
      reg_expect(1, state_registers[i], 32'h0000_0008, 1, 0, 0);
    reg_expect(0, REG_CH_GET, 0, 0, 0, register_mask(REG_CH_GET));
    reg_expect(0, REG_CH_PUT, 0, 0, start + 12, register_mask(REG_CH_PUT));
    reg_expect(0, REG_CH_LIMIT, 0, 0, 256, register_mask(REG_CH_LIMIT));
    reg_expect(0, REG_CH_BASE_LO, 0, 0, ring_base(resident) >> 8, register_mask(REG_CH_BASE_LO));
    reg_expect(0, REG_CH_SLICE, 0, 0, 0, register_mask(REG_CH_SLICE));
    unlock_channel_registers();
    doorbell(resident);
    wait_dispatched(2000, "resident channel after refused writes");
    reg_expect(0, REG_STATUS, 0, 0, 0, 32'h0001_0000);
  endtask

  // Traffic on one channel a slot, to be cut by a reset
  task automatic reset_traffic();
    for (int i = 0; i < SLOTS; i++) begin
      bit [47:0] addr;
      addr = semaphore_address(90 + i, 8'(i * 5));
      semaphore_write(addr, 0);
      channel_setup(400 + i, 512, 100, i % 4);
      for (int k = 0; k < 8; k++)
        push_random_packet(400 + i);
      push_acquire(400 + i, addr, 1, 1);
      for (int k = 0; k < 8; k++)
        push_incr(400 + i, 16);
      doorbell(400 + i);
    end
  endtask

  task automatic test_regs_reset();
    bit [31:0] data;
    bit [7:0] status;
    bit err;
    bit [47:0] first_addr;
    longint acked;
    hub_latency_min = 60;
    hub_latency_max = 68;
    hub_ready_percent = 90;
    disp_ready_percent = 90;
    registers_behaviour();

    // Reset in mid-traffic, with every input port driven while rst_n is low. The reset cuts the
    // traffic below, so the checks of a reset run before that traffic starts.
    stream_checks($sformatf("traffic to be cut by a reset starts in cycle %0d", cycle));
    reset_traffic();
    wait_cycles(random.range(300, 500));
    release_now(semaphore_address(90, 8'h0), 1);
    wait_cycles(random.range(10, 60));
    reset_noise = 1;
    noise_chid = 410;
    @(negedge clk);
    rst_n = 0;
    doorbell_queue.delete();
    #(25.0);
    // A request raised in reset is acknowledged only after it
    @(negedge regclk);
    reg_wr = 0;
    reg_addr = REG_ID;
    reg_req = 1;
    #(10.0);
    @(negedge clk);
    rst_n = 1;
    reset_noise = 0;
    model.reset();
    semaphore_blocks.delete();
    do begin
      @(posedge regclk);
      if (reg_ack && !reg_active)
        fail("register request raised in reset was acknowledged in reset");
    end while (!reg_ack);
    if (reg_rdata != ID_VALUE || reg_err)
      fail($sformatf("register request held through reset read %h err %b", reg_rdata, reg_err));
    @(negedge regclk);
    reg_req = 0;
    do @(posedge regclk); while (reg_ack);
    wait_core_active();
    reg_expect(0, REG_STATUS, 0, 0, 0, 32'h0001_FFFF);
    for (int chid = 400; chid <= 410; chid++) begin
      channel_status(chid, status);
      if (status[5:0] != 0)
        fail($sformatf("channel %0d shows CH_STATUS %b after reset", chid, status));
    end
    for (int i = 0; i < SLOTS; i++) begin
      bit valid;
      bit parked;
      bit [127:0] entry;
      for (int way = 0; way < WAYS; way++) begin
        watch_read(watch_set(semaphore_address(90 + i, 8'(i * 5))), 2'(way), 0, valid, parked, entry);
        if (valid || parked)
          fail($sformatf("watch set %h way %0d not empty after reset", watch_set(semaphore_address(90 + i, 8'(i * 5))), way));
      end
    end

    // Traffic again after the reset
    reset_traffic();
    for (int i = 0; i < SLOTS; i++)
      release_now(semaphore_address(90 + i, 8'(i * 5)), 1);
    wait_dispatched(8000, "traffic after reset");

    // A second reset; every port is used in the first cycle after it
    @(negedge clk);
    reset_checks();
    rst_n = 0;
    model.reset();
    semaphore_blocks.delete();
    first_addr = semaphore_address(95, 8'h66);
    channel_setup_model_only(9, 256);
    for (int k = 0; k < 4; k++)
      push_incr(9, 7);
    #(25.0);
    doorbell_put(9, model.channels[9].write_index);
    hub_ready_percent = 100;
    disp_ready_percent = 100;
    fork
      begin
        @(negedge clk);
        rst_n = 1;
      end
      begin
        wait_core_active();
        release_drive(first_addr, 5);
      end
      begin
        do @(negedge regclk); while (!reg_active);
        reg_wr = 0;
        reg_addr = REG_ID;
        reg_req = 1;
        do @(posedge regclk); while (!reg_ack);
        acked = reg_cycle;
        if (reg_rdata != ID_VALUE || reg_err)
          fail($sformatf("register read in the first cycle after reset gave %h err %b", reg_rdata, reg_err));
        @(negedge regclk);
        reg_req = 0;
        do @(posedge regclk); while (reg_ack);
      end
    join
    wait_doorbells();
    if (doorbell_last_put[9] != 24'(model.channels[9].put))
      fail("doorbell of the first cycle after reset was not taken");
    lock_channel_registers();
    reg_write(REG_CH_SEL, 9);
    reg_write(REG_CH_GET, 0);
    reg_write(REG_CH_BASE_LO, ring_base(9) >> 8);
    reg_write(REG_CH_BASE_HI, 32'(ring_base(9) >> 40));
    reg_write(REG_CH_LIMIT, 256);
    reg_write(REG_CH_SLICE, 0);
    reg_expect(0, REG_CH_PUT, 0, 0, model.channels[9].put, 32'hFFFF_FFFF);
    reg_write(REG_CH_CTRL, 1);
    unlock_channel_registers();
    wait_dispatched(2000, "channel rung in the first cycle after reset");
    reset_with_held_request(REG_STATUS, 0, 0);
    reset_with_held_request(REG_STATUS, 0, 1);
    reset_with_held_request(16'h0008, 1, 1);
  endtask

  // A request acknowledged before a reset and held through it.
  // Interface, Clocks and reset: reg_ack and reg_err are 0 while the regclk domain is in reset,
  // which it enters two regclk edges after rst_n falls.
  task automatic reset_with_held_request(bit [15:0] addr, bit expect_err, bit before_edge);
    while (reg_busy) @(negedge regclk);
    reg_busy = 1;
    @(negedge regclk);
    reg_wr = 0;
    reg_addr = addr;
    reg_req = 1;
    do @(posedge regclk); while (!reg_ack);
    if (reg_err != expect_err)
      fail($sformatf("held request to %h before reset: reg_err %b, expected %b", addr, reg_err, expect_err));
    // rst_n falls 0.4 to 1.5 ns before a regclk edge.
    // The clk domain then clears its result too late to lower reg_ack by the third edge.
    if (before_edge) begin
      @(posedge regclk);
      #(regclk_period_ns - 1.5);
    end
    @(negedge clk);
    reset_checks();
    rst_n = 0;
    model.reset();
    semaphore_blocks.delete();
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge regclk);
      @(negedge regclk);
      if (edge_count >= 3 && reg_ack !== 0)
        fail($sformatf("reg_ack %b at regclk edge %0d after rst_n fell, with reg_req held", reg_ack, edge_count));
      if (edge_count >= 3 && reg_err !== 0)
        fail($sformatf("reg_err %b at regclk edge %0d after rst_n fell, with reg_req held", reg_err, edge_count));
    end
    @(negedge clk);
    rst_n = 1;
    do begin
      @(posedge regclk);
      if (reg_ack && !reg_active)
        fail("request held through reset was acknowledged in reset");
    end while (!reg_ack);
    if (reg_rdata != 0 || reg_err != expect_err)
      fail($sformatf("request to %h held through reset: data %h err %b, expected 0 err %b",
                     addr, reg_rdata, reg_err, expect_err));
    @(negedge regclk);
    reg_req = 0;
    do @(posedge regclk); while (reg_ack);
    reg_busy = 0;
    wait_core_active();
    reg_expect(0, REG_ID, 0, 0, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // Channel known to the model whose registers software writes later
  function automatic void channel_setup_model_only(int chid, int limit);
    model.configure(chid, ring_base(chid), limit, 0, 0);
  endfunction

  // WAITERS BEYOND THE PARKED ENTRIES
  // Interface, Semaphores: a failed acquire on a full watch set is parked and leaves its slot,
  // also with all 8 parked entries in use. Waiters at priority 1 with a 64-cycle slice each run
  // ACQ_GEQ 100 on a word that holds 1, then INCR of 2 methods, at a 30-cycle hub round trip,
  // their doorbells rung one after the other. Once the block is quiet, 4 waiters of each word's
  // set must be blocked and the others parked, none resident, with STATUS 0. A further channel
  // with INCR of 4 methods is then rung.
  // a. Twenty waiters on one word. The further channel's methods must come within 150 cycles.
  //    Then 100 and, in the next cycle, 1 are released: the 4 blocked and the 8 parked with an
  //    entry pass, and the 8 parked without one read 1 and wait again. Then 100: all pass.
  // b. The same twenty, with 100 released only once the further channel's 4 methods are
  //    dispatched, as if it produced the release; up to 20,000 cycles are allowed.
  // c. Forty-eight waiters, 16 on each of three words in three sets: 12 blocked and 36 parked.
  //    The further channel's methods must come within 150 cycles; then 100 is released to each
  //    word, and all 48 pass.
  // Run dr10_park_race runs the three after the parked-wake cases, from one reset, and run
  // park_hold runs them alone. The channels set up in one case serve the next. A case that
  // fails releases 100 anyway so that the run drains.
  localparam int PARK_HOLD_FIRST = 100;        // chids 100 to 147
  localparam int PARK_HOLD_WORKER = 200;
  localparam int PARK_HOLD_ROUND_TRIP = 30;
  localparam int PARK_HOLD_QUIET = 3000;       // cycles allowed for the block to become quiet
  localparam bit [31:0] PARK_HOLD_SETUP = {16'd64, 16'd1};  // CH_SLICE 64, priority 1

  function automatic bit [47:0] park_hold_address(int word);
    bit [7:0] sets[3] = '{8'h5C, 8'h3B, 8'hE7};
    return semaphore_address(700 + word, sets[word]);
  endfunction

  // Ports idle and no slot resident at two reads of STATUS 100 cycles apart
  task automatic park_hold_quiet(string what);
    bit [31:0] data;
    longint start;
    int quiet_reads;
    start = cycle;
    quiet_reads = 0;
    while (quiet_reads < 2 && cycle - start < PARK_HOLD_QUIET) begin
      wait_cycles(100);
      park_reg(PARK_REG_READ, PARK_HOLD_FIRST, REG_STATUS, 0, data);
      quiet_reads = (hub_idle() && doorbell_queue.size() == 0 && !doorbell_pending && data[SLOTS-1:0] == 0) ? quiet_reads + 1 : 0;
    end
    if (quiet_reads < 2)
      $display("vh_tb: %s: not quiet after %0d cycles, STATUS %h", what, PARK_HOLD_QUIET, data);
  endtask

  // Twenty waiters on word 0, or 16 on each of the words 0 to words - 1
  task automatic park_hold_case(int words, bit producer, bit set_back);
    string what;
    int waiters;
    int per_word;
    int chid;
    bit [31:0] data;
    bit [31:0] unused;
    bit [7:0] status;
    int blocked[3];
    int parked;
    int resident;
    int passed;
    int waiting;
    int limit_cycles;
    longint start;
    waiters = words == 1 ? 20 : 16 * words;
    per_word = waiters / words;
    what = producer ? "park hold, release after the further channel" :
           words == 1 ? "park hold" : $sformatf("park hold, %0d waiters on %0d sets", waiters, words);
    quiet_ports(PARK_HOLD_ROUND_TRIP);
    for (int w = 0; w < words; w++)
      semaphore_write(park_hold_address(w), 1);
    for (int i = 0; i < waiters; i++) begin
      chid = PARK_HOLD_FIRST + i;
      if (!model.channels[chid].configured)
        park_reg(PARK_REG_SETUP, chid, 0, PARK_HOLD_SETUP, unused);
      push_acquire(chid, park_hold_address(i / per_word), 100, 1);
      push_incr(chid, 2);
      doorbell(chid);
    end
    park_hold_quiet(what);

    // Every waiter out of its slot, 4 in the ways of each set
    blocked = '{0, 0, 0};
    parked = 0;
    resident = 0;
    for (int i = 0; i < waiters; i++) begin
      park_wake_status(PARK_HOLD_FIRST + i, status);
      blocked[i / per_word] += status[ST_BLOCKED];
      parked += status[ST_PARKED];
      resident += status[ST_RESIDENT];
    end
    park_reg(PARK_REG_READ, PARK_HOLD_FIRST, REG_STATUS, 0, data);
    $display("vh_tb: %s: %0d blocked, %0d parked, %0d resident, STATUS %h", what, blocked[0] + blocked[1] + blocked[2],
             parked, resident, data);
    if (data[SLOTS-1:0] != 0 || resident != 0 || parked != waiters - 4 * words)
      fail($sformatf("%s: %0d waiters blocked, %0d parked and %0d resident with STATUS %h; expected %0d blocked, %0d parked, none resident and STATUS 0",
                     what, blocked[0] + blocked[1] + blocked[2], parked, resident, data, 4 * words, waiters - 4 * words));
    for (int w = 0; w < words; w++)
      if (blocked[w] != 4)
        fail($sformatf("%s: %0d waiters on word %0d blocked, expected 4 in the ways of its set", what, blocked[w], w));

    // The further channel
    if (!model.channels[PARK_HOLD_WORKER].configured)
      park_reg(PARK_REG_SETUP, PARK_HOLD_WORKER, 0, PARK_HOLD_SETUP, unused);
    push_incr(PARK_HOLD_WORKER, 4);
    doorbell(PARK_HOLD_WORKER);
    limit_cycles = producer ? 20000 : 150;
    start = cycle;
    while (model.channels[PARK_HOLD_WORKER].expected.size() > 0 && cycle - start < limit_cycles)
      @(negedge clk);
    if (model.channels[PARK_HOLD_WORKER].expected.size() > 0)
      fail($sformatf("%s: channel %0d has %0d of 4 methods left %0d cycles after its doorbell, with no release",
                     what, PARK_HOLD_WORKER, model.channels[PARK_HOLD_WORKER].expected.size(), limit_cycles));
    else
      $display("vh_tb: %s: channel %0d dispatched its 4 methods in %0d cycles", what, PARK_HOLD_WORKER, cycle - start);

    // 100 set back to 1 in the next cycle: only the blocked and the parked with an entry pass
    if (set_back) begin
      release_now(park_hold_address(0), 100);
      release_now(park_hold_address(0), 1);
      park_hold_quiet({what, ", 100 then 1"});
      passed = 0;
      waiting = 0;
      for (int i = 0; i < waiters; i++) begin
        chid = PARK_HOLD_FIRST + i;
        if (model.channels[chid].expected.size() == 0)
          passed++;
        else begin
          park_wake_status(chid, status);
          waiting += !status[ST_RESIDENT] && (status[ST_PARKED] || status[ST_BLOCKED]) &&
                     model.channels[chid].expected.size() == 2;
        end
      end
      $display("vh_tb: %s, 100 then 1: %0d passed, %0d blocked or parked again", what, passed, waiting);
      if (passed != 12 || waiting != waiters - 12)
        fail($sformatf("%s: 100 then 1 released in the next cycle: %0d waiters passed and %0d blocked or parked again; expected 12 passed, the 4 blocked and the 8 parked with an entry, and %0d again",
                       what, passed, waiting, waiters - 12));
    end

    for (int w = 0; w < words; w++)
      release_now(park_hold_address(w), 100);
    wait_dispatched(5000, {what, ": after the release of 100"});
  endtask

  task automatic park_hold_cases();
    park_hold_case(1, 0, 1);
    park_hold_case(1, 1, 0);
    park_hold_case(3, 0, 0);
  endtask

  task automatic test_park_hold();
    park_hold_cases();
  endtask
