// Software model and port drivers: register port, doorbells, releases, dispatch ready, feedthrough.

  // Inputs change at the falling edge of their clock, so every rising edge samples settled values.

  // RESET
  // The checks of a run's end come first, since the reset empties the model's queues
  task automatic reset_dut(real low_ns);
    @(negedge clk);
    reset_checks();
    rst_n = 0;
    #(low_ns);
    @(negedge clk);
    rst_n = 1;
    wait_core_active();
    wait_reg_active();
    model.reset();
    hub_outstanding.delete();
    doorbell_queue.delete();
  endtask

  task automatic wait_core_active();
    do @(negedge clk); while (!core_active);
  endtask

  task automatic wait_reg_active();
    do @(negedge regclk); while (!reg_active);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // FEEDTHROUGH AND DISPATCH READY
  logic [575:0] ft_history[8];
  int disp_ready_percent;

  always @(negedge clk) begin
    logic [575:0] value;
    for (int w = 0; w < 18; w++)
      value[32 * w +: 32] = random.next();
    ft_in <= value;
    ft_history[cycle % 8] = value;
    disp_ready <= random.chance(disp_ready_percent);
  end

  // REGISTER PORT
  bit reg_busy;
  bit channel_lock;

  // One process performs every access, in the order asked. The simulator copies a task into
  // each caller, and reg_access has over 700 callers, so a caller only queues its request and
  // waits for the result. A request asked while the port was busy waits for the next falling
  // edge first, as a caller polling reg_busy would.
  typedef struct {
    bit write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit asked_busy;
  } reg_request_t;

  reg_request_t reg_requests[$];
  bit [32:0] reg_results[int];          // {err, rdata} by ticket
  int reg_tickets = 0;
  int reg_started = 0;
  int reg_served = 0;

  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err);
    int ticket;
    ticket = reg_tickets;
    reg_tickets++;
    reg_requests.push_back('{write, addr, wdata, reg_busy || reg_started > reg_served});
    wait (reg_served > ticket);
    {err, rdata} = reg_results[ticket];
    reg_results.delete(ticket);
  endtask

  initial begin
    reg_request_t request;
    int waited;
    string kind;
    forever begin
      wait (reg_tickets > reg_started);
      request = reg_requests.pop_front();
      reg_started++;
      kind = "read";
      if (request.write)
        kind = "write";
      if (request.asked_busy)
        do @(negedge regclk); while (reg_busy);
      while (reg_busy) @(negedge regclk);
      reg_busy = 1;
      @(negedge regclk);
      reg_wr = request.write;
      reg_addr = request.addr;
      reg_wdata = request.wdata;
      reg_req = 1;
      waited = 0;
      do begin
        @(posedge regclk);
        waited++;
        if (waited == 1000)
          $display("vh_tb: register %s of %h waits for reg_ack since regclk cycle %0d (cycle %0d)",
                   kind, request.addr, reg_cycle - 1000, cycle);
      end while (!(reg_active && reg_ack) && waited < 4000);
      if (waited >= 4000)
        fail($sformatf("register %s of %h not acknowledged in 4000 regclk cycles", kind, request.addr));
      else if (waited > 100)
        $display("vh_tb: register %s of %h acknowledged after %0d regclk cycles (cycle %0d)",
                 kind, request.addr, waited, cycle);
      reg_results[reg_served] = {reg_err, reg_rdata};
      @(negedge regclk);
      reg_req = 0;
      reg_wr = 1'(random.next());
      reg_addr = 16'(random.next());
      reg_wdata = random.next();
      waited = 0;
      do begin
        @(posedge regclk);
        waited++;
      end while (reg_ack && waited < 4000);
      if (waited >= 4000)
        fail($sformatf("reg_ack of the %s of %h still high 4000 regclk cycles after reg_req fell", kind, request.addr));
      reg_busy = 0;
      reg_served++;
    end
  end

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    reg_access(1, addr, data, rdata, err);
    if (err)
      fail($sformatf("register write %h = %h gave reg_err", addr, data));
    if (rdata != 0)
      fail($sformatf("register write %h gave reg_rdata %h, not 0", addr, rdata));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit err;
    reg_access(0, addr, 0, data, err);
    if (err)
      fail($sformatf("register read %h gave reg_err", addr));
  endtask

  // Access whose outcome is given: error flag, and for a read its masked value
  task automatic reg_expect(bit write, bit [15:0] addr, bit [31:0] wdata, bit expect_err,
                            bit [31:0] expect_data, bit [31:0] mask);
    bit [31:0] rdata;
    bit err;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    reg_access(write, addr, wdata, rdata, err);
    if (err != expect_err)
      fail($sformatf("register %s %h: reg_err %0d, expected %0d", kind, addr, err, expect_err));
    if ((write || expect_err) && rdata != 0)
      fail($sformatf("register %s %h: reg_rdata %h on a write or error, expected 0", kind, addr, rdata));
    if (!write && !expect_err && (rdata & mask) != (expect_data & mask))
      fail($sformatf("register read %h = %h, expected %h under mask %h", addr, rdata, expect_data, mask));
  endtask

  task automatic lock_channel_registers();
    while (channel_lock) @(negedge regclk);
    channel_lock = 1;
  endtask

  task automatic unlock_channel_registers();
    channel_lock = 0;
  endtask

  task automatic channel_read(int chid, bit [15:0] addr, output bit [31:0] data);
    lock_channel_registers();
    reg_write(REG_CH_SEL, chid);
    reg_read(addr, data);
    unlock_channel_registers();
  endtask

  task automatic channel_write(int chid, bit [15:0] addr, bit [31:0] data);
    lock_channel_registers();
    reg_write(REG_CH_SEL, chid);
    reg_write(addr, data);
    unlock_channel_registers();
  endtask

  task automatic channel_status(int chid, output bit [7:0] status);
    bit [31:0] data;
    channel_read(chid, REG_CH_STATUS, data);
    status = data[7:0];
  endtask

  // Polls CH_STATUS until a bit reaches a value
  task automatic wait_status(int chid, int bit_index, bit value, int limit_cycles, string what);
    bit [7:0] status;
    longint start;
    start = cycle;
    forever begin
      channel_status(chid, status);
      if (status[bit_index] == value)
        return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("channel %0d: %s not seen in %0d cycles (CH_STATUS %b)", chid, what, limit_cycles, status));
        return;
      end
      wait_cycles(20);
    end
  endtask

  // CHANNEL SET-UP
  function automatic bit [47:0] ring_base(int chid);
    return 48'h3CA5_0000_0000 + (48'(chid) << 20);
  endfunction

  task automatic channel_setup(int chid, int limit, int slice, int priority_level);
    bit [47:0] base;
    base = ring_base(chid);
    model.configure(chid, base, limit, slice, priority_level);
    lock_channel_registers();
    reg_write(REG_CH_SEL, chid);
    reg_write(REG_CH_GET, 0);
    reg_write(REG_CH_PUT, 0);
    reg_write(REG_CH_BASE_LO, base[39:8]);
    reg_write(REG_CH_BASE_HI, 32'(base[47:40]));
    reg_write(REG_CH_LIMIT, limit);
    reg_write(REG_CH_SLICE, slice);
    reg_write(REG_CH_CTRL, {29'b0, 2'(priority_level), 1'b1});
    unlock_channel_registers();
  endtask

  task automatic channel_enable(int chid, bit enable);
    channel_write(chid, REG_CH_CTRL, {29'b0, 2'(model.channels[chid].priority_level), enable});
  endtask

  // RING WRITING
  function automatic void push_word(int chid, bit [31:0] word);
    int index;
    if (model.channels[chid].free_words() < 1)
      fail($sformatf("bench overfills the ring of channel %0d", chid));
    index = model.append(chid, word);
    memory_write(model.channels[chid].word_address(index), word);
  endfunction

  function automatic void push_methods(int chid, bit [2:0] opcode, bit [15:0] method, int count);
    push_word(chid, header(opcode, count, method, 1'(random.next())));
    for (int k = 0; k < count; k++)
      push_word(chid, random.next());
  endfunction

  function automatic void push_incr(int chid, int count);
    push_methods(chid, OP_INCR, 16'(random.next()), count);
  endfunction

  function automatic void push_acquire(int chid, bit [47:0] addr, bit [31:0] target, bit geq);
    bit [31:0] high;
    high = random.next();
    push_word(chid, header(geq ? OP_ACQ_GEQ : OP_ACQ_EQ, 3, 16'(random.next()), 1'(random.next())));
    push_word(chid, {addr[31:2], 2'(random.next())});
    push_word(chid, {high[31:16], addr[47:32]});
    push_word(chid, target);
  endfunction

  function automatic int ring_words(int chid);
    return model.channels[chid].distance(model.channels[chid].put, model.channels[chid].write_index);
  endfunction

  // DOORBELLS
  typedef struct packed {
    bit [8:0] chid;
    bit [23:0] put;
  } doorbell_entry;

  doorbell_entry doorbell_queue[$];
  bit doorbell_pending;
  int doorbells_accepted;
  longint doorbell_accept_cycle;        // port cycle of the latest accepted doorbell
  bit [23:0] doorbell_last_put[int];

  // Queues a doorbell that makes every written word visible
  function automatic void doorbell(int chid);
    doorbell_put(chid, model.channels[chid].write_index);
  endfunction

  function automatic void doorbell_put(int chid, int put);
    doorbell_entry entry;
    entry.chid = 9'(chid);
    entry.put = 24'(put);
    model.set_put(chid, put);
    doorbell_queue.push_back(entry);
  endfunction

  always @(posedge clk)
    if (core_active && db_valid && db_ready) begin
      doorbells_accepted++;
      doorbell_accept_cycle = cycle;
      doorbell_last_put[int'(db_chid)] = db_put;
      doorbell_pending = 0;
    end

  always @(negedge clk)
    if (doorbell_pending && !core_active) begin
      db_valid <= 0;
      doorbell_pending = 0;
    end
    else if (!doorbell_pending) begin
      if (doorbell_queue.size() > 0 && core_active) begin
        doorbell_entry entry;
        entry = doorbell_queue.pop_front();
        db_valid <= 1;
        db_chid <= entry.chid;
        db_put <= entry.put;
        doorbell_pending = 1;
      end
      else begin
        db_valid <= reset_noise && !rst_n;
        db_chid <= reset_noise ? 9'(noise_chid) : 9'(random.next());
        db_put <= 24'(random.next());
      end
    end

  task automatic wait_doorbells();
    while (doorbell_queue.size() > 0 || doorbell_pending)
      @(negedge clk);
  endtask

  // RELEASES
  // Memory is written in the release's own cycle, as the ordering rule allows
  longint release_cycle;
  int releases_sent;
  bit reset_noise;                      // drive every input port while rst_n is low
  int noise_chid;

  task automatic release_now(bit [47:0] addr, bit [31:0] value);
    @(negedge clk);
    while (release_cycle == cycle)
      @(negedge clk);
    release_drive(addr, value);
  endtask

  // Semaphores that only count up: releases the larger of the value and the word in memory
  task automatic release_raise(bit [47:0] addr, bit [31:0] value);
    bit [31:0] current;
    @(negedge clk);
    while (release_cycle == cycle)
      @(negedge clk);
    current = memory_read(addr[47:2]);
    release_drive(addr, value > current ? value : current);
  endtask

  function automatic void release_drive(bit [47:0] addr, bit [31:0] value);
    release_cycle = cycle;
    semaphore_write(addr, value);
    rel_valid <= 1;
    rel_addr <= {addr[47:2], 2'(random.next())};
    rel_value <= value;
    releases_sent++;
  endfunction

  always @(negedge clk)
    if (release_cycle != cycle) begin
      rel_valid <= reset_noise && !rst_n;
      rel_addr <= {random.next(), random.next()};
      rel_value <= random.next();
    end

  // Checks the ordering rule for every release on the bus
  always @(posedge clk)
    if (core_active && rst_n && !reset_noise && rel_valid && memory_read(rel_addr[47:2]) != rel_value)
      fail($sformatf("release %h = %h on the bus while memory holds %h", rel_addr, rel_value, memory_read(rel_addr[47:2])));

  // WAITING FOR THE STREAMS
  task automatic wait_dispatched(int limit_cycles, string what);
    longint start;
    start = cycle;
    while ((model.outstanding() > 0 || doorbell_queue.size() > 0 || doorbell_pending) && cycle - start < limit_cycles)
      @(negedge clk);
    if (model.outstanding() > 0) begin
      fail($sformatf("%s: %0d methods not dispatched after %0d cycles", what, model.outstanding(), limit_cycles));
      report_outstanding();
    end
  endtask

  function automatic void report_outstanding();
    foreach (model.configured_list[i]) begin
      channel_model channel;
      channel = model.channels[model.configured_list[i]];
      if (channel.expected.size() > 0)
        $display("  channel %0d: %0d methods left, next %h, %0d dispatched, consumed %0d, PUT %0d",
                 channel.chid, channel.expected.size(), channel.expected[0].word, channel.dispatched,
                 channel.consumed, channel.put);
    end
  endfunction

  function automatic void bench_defaults();
    rst_n = 0;
    rel_valid = 0;
    rel_addr = 0;
    rel_value = 0;
    ft_in = 0;
    hub_req_ready = 0;
    hub_rsp_valid = 0;
    hub_rsp_tag = 0;
    hub_rsp_data = 0;
    db_valid = 0;
    db_chid = 0;
    db_put = 0;
    reg_req = 0;
    reg_wr = 0;
    reg_addr = 0;
    reg_wdata = 0;
    disp_ready = 0;
    scan_en = 0;
    scan_in = 0;
    disp_ready_percent = 80;
    reg_busy = 0;
    channel_lock = 0;
    doorbell_pending = 0;
    doorbells_accepted = 0;
    doorbell_accept_cycle = -1;
    release_cycle = -1;
    releases_sent = 0;
    reset_noise = 0;
    noise_chid = 0;
    hub_defaults();
    scoreboard_defaults();
    assertion_defaults();
  endfunction
