// Memory and hub read port model: rings, semaphore words, delayed and reordered returns.

  // MEMORY
  bit [31:0] memory[bit [47:2]];
  bit semaphore_blocks[bit [47:5]];     // 32-byte blocks that hold a semaphore word

  function automatic bit [31:0] memory_read(bit [47:2] word_address);
    if (memory.exists(word_address))
      return memory[word_address];
    return poison(word_address);
  endfunction

  function automatic void memory_write(bit [47:0] addr, bit [31:0] value);
    memory[addr[47:2]] = value;
  endfunction

  function automatic void semaphore_write(bit [47:0] addr, bit [31:0] value);
    memory_write(addr, value);
    semaphore_blocks[addr[47:5]] = 1;
    model.semaphore_write(addr, value);
  endfunction

  // HUB MODEL
  typedef struct packed {
    bit [47:5] addr;
    bit [7:0] tag;
    int chid;                           // ring owner of a fetch, -1 for a semaphore read
    longint accepted;                   // cycle of the transfer
    longint sample;                     // cycle in which memory is read
    longint due;                        // first cycle in which it may return
    bit sampled;
    bit [255:0] data;
  } hub_request;

  hub_request hub_outstanding[$];
  int hub_latency_min;
  int hub_latency_max;
  int hub_sample_delay;
  int hub_ready_percent;
  bit hub_reverse_bursts;               // hold a slot's returns, then return them newest first
  bit hub_hold;                         // returns held back while set
  int hub_requests;
  int hub_reordered;                    // returns that passed an older request of their slot
  int window_trips_off;                 // returns in the workload's window whose round trip was not 64
  longint first_fetch[int];             // channel -> cycle of its first fetch transfer since cleared
  int semaphore_reads[bit [47:5]];      // semaphore reads of each 32-byte block since cleared
  int fetch_run_chid[SLOTS];            // channel of each slot's latest fetch
  int fetch_run_length[SLOTS];          // fetches of that channel in the slot without another between
  int fetch_run_max[int];               // channel -> longest such run since cleared
  longint hub_round_trip_min;
  longint hub_round_trip_max;
  event hub_sampled_event;
  hub_request hub_last_sampled;

  // First fetch of a watched channel, for the latency run
  int latency_chid;
  longint latency_fetch_cycle;
  longint semaphore_read_cycle;
  longint semaphore_return_cycle;       // port cycle of the latest semaphore read return
  int semaphore_read_slot;
  event semaphore_read_event;

  function automatic int slot_outstanding(int slot);
    int count;
    count = 0;
    foreach (hub_outstanding[i])
      if (int'(hub_outstanding[i].tag[6:3]) == slot)
        count++;
    return count;
  endfunction

  // Accept and check each transfer
  always @(posedge clk) begin
    if (core_active && hub_req_valid && hub_req_ready) begin
      hub_request request;
      int slot;
      request.addr = hub_req_addr;
      request.tag = hub_req_tag;
      request.accepted = cycle;
      request.sample = cycle + longint'(hub_sample_delay);
      request.due = cycle + longint'(random.range(hub_latency_min, hub_latency_max));
      request.sampled = 0;
      request.data = '0;
      request.chid = -1;
      slot = int'(hub_req_tag[6:3]);
      hub_requests++;

      if (slot >= SLOTS)
        fail($sformatf("hub request tag %h names slot %0d of %0d", hub_req_tag, slot, SLOTS));
      foreach (hub_outstanding[i])
        if (hub_outstanding[i].tag == hub_req_tag)
          fail($sformatf("hub request tag %h reused while outstanding (address %h)", hub_req_tag, {hub_req_addr, 5'b0}));
      if (slot_outstanding(slot) >= SLOT_TAGS)
        fail($sformatf("slot %0d has more than %0d hub requests outstanding", slot, SLOT_TAGS));

      if (!hub_req_tag[7]) begin
        request.chid = model.ring_of({hub_req_addr, 5'b0});
        if (request.chid < 0)
          fail($sformatf("fetch %h (tag %h) lies in no channel's ring", {hub_req_addr, 5'b0}, hub_req_tag));
        else begin
          if (!first_fetch.exists(request.chid))
            first_fetch[request.chid] = cycle;
          if (slot < SLOTS) begin
            if (fetch_run_chid[slot] == request.chid)
              fetch_run_length[slot]++;
            else begin
              fetch_run_chid[slot] = request.chid;
              fetch_run_length[slot] = 1;
            end
            if (!fetch_run_max.exists(request.chid) || fetch_run_max[request.chid] < fetch_run_length[slot])
              fetch_run_max[request.chid] = fetch_run_length[slot];
          end
          if (!model.fetch_allowed(request.chid, {hub_req_addr, 5'b0}))
            fail($sformatf("fetch %h of channel %0d holds no word between the consumed point %0d and PUT %0d",
                           {hub_req_addr, 5'b0}, request.chid, model.channels[request.chid].consumed,
                           model.channels[request.chid].put));
          foreach (hub_outstanding[i])
            if (hub_outstanding[i].chid == request.chid && hub_outstanding[i].tag[6:3] != hub_req_tag[6:3])
              fail($sformatf("channel %0d fetches from slot %0d while slot %0d still has a fetch for it",
                             request.chid, slot, hub_outstanding[i].tag[6:3]));
        end
      end
      else begin
        if (!semaphore_blocks.exists(hub_req_addr))
          fail($sformatf("semaphore read %h (tag %h) holds no semaphore word", {hub_req_addr, 5'b0}, hub_req_tag));
        semaphore_read_cycle = cycle;
        semaphore_read_slot = slot;
        semaphore_reads[hub_req_addr] = semaphore_reads.exists(hub_req_addr) ? semaphore_reads[hub_req_addr] + 1 : 1;
        model.semaphore_read(hub_req_addr);
        ->semaphore_read_event;
      end
      hub_outstanding.push_back(request);
    end
  end

  // Fetch watch for the latency run: the first cycle with valid, whether or not accepted
  always @(posedge clk)
    if (core_active && hub_req_valid && !hub_req_tag[7] && latency_chid >= 0 && latency_fetch_cycle < 0 &&
        model.ring_of({hub_req_addr, 5'b0}) == latency_chid)
      latency_fetch_cycle = cycle;

  // Memory reads and returns, driven for the cycle that starts
  always @(negedge clk) begin
    int pick;
    longint best;
    bit passed;
    hub_rsp_valid <= 0;
    hub_rsp_tag <= 8'(random.next());
    hub_rsp_data <= {8{random.next()}};
    hub_req_ready <= random.chance(hub_ready_percent);

    if (!core_active) begin
      hub_outstanding.delete();
      hub_rsp_valid <= reset_noise && !rst_n;
    end
    else begin
      foreach (hub_outstanding[i])
        if (!hub_outstanding[i].sampled && cycle >= hub_outstanding[i].sample) begin
          for (int w = 0; w < 8; w++)
            hub_outstanding[i].data[32 * w +: 32] = memory_read({hub_outstanding[i].addr, 3'(w)});
          hub_outstanding[i].sampled = 1;
          hub_last_sampled = hub_outstanding[i];
          ->hub_sampled_event;
        end

      pick = -1;
      best = 0;
      if (!hub_hold)
        foreach (hub_outstanding[i])
          if (hub_outstanding[i].sampled && cycle >= hub_outstanding[i].due && hub_ready_to_return(i)) begin
            longint key;
            key = hub_reverse_bursts ? -hub_outstanding[i].accepted : longint'(random.next() % 4) * 1000 - (cycle - hub_outstanding[i].due);
            if (pick < 0 || key < best) begin
              pick = i;
              best = key;
            end
          end
      if (pick >= 0) begin
        longint trip;
        trip = cycle - hub_outstanding[pick].accepted;
        hub_rsp_valid <= 1;
        hub_rsp_tag <= hub_outstanding[pick].tag;
        hub_rsp_data <= hub_outstanding[pick].data;
        if (hub_outstanding[pick].tag[7])
          semaphore_return_cycle = cycle;
        if (trip < hub_round_trip_min)
          hub_round_trip_min = trip;
        if (trip > hub_round_trip_max)
          hub_round_trip_max = trip;
        if (dispatch_window_open && trip != 64)
          window_trips_off++;
        passed = 0;
        foreach (hub_outstanding[i])
          if (hub_outstanding[i].tag[6:3] == hub_outstanding[pick].tag[6:3] &&
              hub_outstanding[i].accepted < hub_outstanding[pick].accepted)
            passed = 1;
        hub_reordered += int'(passed);
        hub_outstanding.delete(pick);
      end
    end
  end

  // In reverse bursts a slot's return waits until every request of the slot is due
  function automatic bit hub_ready_to_return(int index);
    if (!hub_reverse_bursts)
      return 1;
    foreach (hub_outstanding[j])
      if (hub_outstanding[j].tag[6:3] == hub_outstanding[index].tag[6:3] && !hub_outstanding[j].tag[7] &&
          (!hub_outstanding[j].sampled || cycle < hub_outstanding[j].due) &&
          cycle < hub_outstanding[index].due + 48)
        return 0;
    return 1;
  endfunction

  function automatic void hub_defaults();
    hub_latency_min = 60;
    hub_latency_max = 68;
    hub_sample_delay = 30;
    hub_ready_percent = 85;
    hub_reverse_bursts = 0;
    hub_hold = 0;
    hub_requests = 0;
    hub_reordered = 0;
    window_trips_off = 0;
    hub_round_trip_min = 1 << 30;
    hub_round_trip_max = 0;
    latency_chid = -1;
    latency_fetch_cycle = -1;
    semaphore_return_cycle = -1;
    for (int s = 0; s < SLOTS; s++) begin
      fetch_run_chid[s] = -1;
      fetch_run_length[s] = 0;
    end
  endfunction

  function automatic int semaphore_read_count(bit [47:0] addr);
    if (semaphore_reads.exists(addr[47:5]))
      return semaphore_reads[addr[47:5]];
    return 0;
  endfunction

  function automatic bit hub_idle();
    return hub_outstanding.size() == 0;
  endfunction

  function automatic bit beat_outstanding(int chid, bit [47:0] addr);
    foreach (hub_outstanding[i])
      if (hub_outstanding[i].chid == chid && hub_outstanding[i].addr == addr[47:5])
        return 1;
    return 0;
  endfunction
