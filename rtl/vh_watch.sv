// Watch list: release port, release queue, four watch ways, compare, wake, insertion and debug reads.
module vh_watch
  import vh_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // RELEASE BUS
  input  logic                   rel_valid,
  input  logic [47:0]            rel_addr,
  input  logic [31:0]            rel_value,
  output logic                   release_valid,
  output logic [47:2]            release_addr,
  output logic [31:0]            release_value,

  // INSERTION
  input  logic [SLOTS-1:0]       ins_req,
  input  logic [SLOTS-1:0][8:0]  ins_chid,
  input  logic [SLOTS-1:0][47:2] ins_addr,
  input  logic [SLOTS-1:0][31:0] ins_target,
  input  logic [SLOTS-1:0]       ins_geq,
  input  logic [SLOTS-1:0]       ins_seen,
  output logic [SLOTS-1:0]       ins_done,
  output logic [SLOTS-1:0]       ins_park,
  output logic [SLOTS-1:0]       ins_cancel,

  // SCHEDULER
  output logic [WAYS-1:0]        wake_valid,
  output logic [WAYS-1:0][8:0]   wake_chid,
  output logic                   wake_parked,
  output logic                   block_valid,
  output logic [8:0]             block_chid,
  output logic                   park_valid,
  output logic [8:0]             park_chid,
  output logic [47:2]            park_addr,
  output logic [31:0]            park_target,
  output logic                   park_geq,
  output logic                   loc_valid,
  output logic [8:0]             loc_chid,
  output logic [7:0]             loc_set,
  output logic [1:0]             loc_way,
  input  logic                   clear_valid,
  input  logic [7:0]             clear_set,
  input  logic [1:0]             clear_way,

  // DEBUG READS
  input  logic                   dbg_req,
  input  logic [7:0]             dbg_set,
  input  logic [1:0]             dbg_way,
  output logic                   dbg_ack,
  output logic [127:0]           dbg_entry,
  output logic                   dbg_valid,
  output logic                   dbg_parked
);

  localparam int SLOT_INDEX_W = $clog2(SLOTS);
  localparam int QUEUE_DEPTH = 4;

  // RELEASE PORT FLOPS (E0)
  logic        port_valid;
  logic [47:2] port_addr;
  logic [31:0] port_value;
  logic [7:0]  port_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rel_valid;
    end
    port_addr <= rel_addr[47:2];
    port_value <= rel_value;
  end

  assign release_valid = port_valid;
  assign release_addr = port_addr;
  assign release_value = port_value;
  assign port_set = watch_set(port_addr);

  // WAY CYCLE GRANT
  // A granted insertion or debug read owns the next edge. The release due at that
  // edge goes into the queue, which the grant rule keeps from overflowing.
  logic                    steal;          // the next edge belongs to the grant below
  logic                    steal_write;
  logic                    steal_park;
  logic                    steal_debug;
  logic [1:0]              steal_way;
  logic                    debug_turn;     // a debug read goes first at the next grant

  // RELEASE QUEUE
  logic [QUEUE_DEPTH-1:0][47:2] queue_addr;
  logic [QUEUE_DEPTH-1:0][31:0] queue_value;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_set;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic [7:0]                   queue_head_set;   // copy of queue_set at the head
  logic                         queue_empty;
  logic                         queue_full;
  logic                         queue_push;
  logic                         queue_pop;

  assign queue_empty = queue_count == 3'd0;
  assign queue_full = queue_count == 3'(QUEUE_DEPTH);
  assign queue_push = port_valid & (~queue_empty | steal);
  assign queue_pop = ~queue_empty & ~steal;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
    if (queue_push) begin
      queue_addr[queue_tail] <= port_addr;
      queue_value[queue_tail] <= port_value;
      queue_set[queue_tail] <= port_set;
    end
    if (queue_count == 3'(queue_pop)) begin
      queue_head_set <= port_set;
    end else begin
      queue_head_set <= queue_set[queue_head + 2'(queue_pop)];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(queue_push && !queue_pop && queue_full));
    end
  end

  // RELEASE DUE AT THE NEXT EDGE
  // The queue head goes first; an uncontended release bypasses the queue.
  logic        candidate_valid;
  logic [47:2] candidate_addr;
  logic [31:0] candidate_value;
  logic [7:0]  candidate_set;
  logic        candidate_served;

  assign candidate_valid = port_valid | ~queue_empty;
  assign candidate_addr = queue_empty ? port_addr : queue_addr[queue_head];
  assign candidate_value = queue_empty ? port_value : queue_value[queue_head];
  assign candidate_set = queue_empty ? port_set : queue_head_set;
  assign candidate_served = candidate_valid & ~steal;

  // VALID BITS AND PARKED FLAGS
  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0]           parked;
  logic [WAYS-1:0]           candidate_valid_bits;
  logic                      candidate_parked;
  logic                      candidate_live;
  logic                      release_read;

  assign candidate_valid_bits = valid[candidate_set];
  assign candidate_parked = parked[candidate_set];
  assign candidate_live = (|candidate_valid_bits) | candidate_parked;
  assign release_read = candidate_served & candidate_live;

  // INSERTION REGISTER
  logic                    ins_busy;
  logic [SLOT_INDEX_W-1:0] ins_slot;
  logic [SLOT_INDEX_W-1:0] ins_pointer;    // slot served last
  logic [8:0]              ins_entry_chid;
  logic [47:2]             ins_entry_addr;
  logic [31:0]             ins_entry_target;
  logic                    ins_entry_geq;
  logic [7:0]              ins_set;
  logic                    ins_seen_now;
  logic [SLOTS-1:0]        ins_open;
  logic                    ins_load;
  logic [SLOT_INDEX_W-1:0] ins_load_slot;

  // Slot numbers above SLOTS - 1 select nothing, so no read falls outside the arrays
  always_comb begin
    ins_seen_now = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (ins_slot == SLOT_INDEX_W'(s)) begin
        ins_seen_now = ins_seen[s];
      end
    end
  end

  // A slot still holds ins_req in the cycle of its pulse
  assign ins_open = ins_req & ~ins_done & ~ins_park & ~ins_cancel;

  always_comb begin
    logic found_after;
    logic found_any;
    found_after = 1'b0;
    found_any = 1'b0;
    ins_load_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (ins_open[s]) begin
        found_any = 1'b1;
        if (!found_after) begin
          ins_load_slot = SLOT_INDEX_W'(s);
        end
        if (SLOT_INDEX_W'(s) > ins_pointer) begin
          found_after = 1'b1;
          ins_load_slot = SLOT_INDEX_W'(s);
        end
      end
    end
    ins_load = ~ins_busy & found_any;
  end

  // INSERTION DECISION
  // ins_seen is taken in the cycle before the decision edge, so a release whose way
  // read came earlier is covered by the slot's monitor.
  logic ins_write_now;
  logic ins_park_now;
  logic ins_cancel_now;
  logic debug_read_now;
  logic debug_read_pending;    // debug read done, data in this cycle

  assign ins_write_now = steal_write & ins_busy & ~ins_seen_now;
  assign ins_park_now = steal_park & ins_busy & ~ins_seen_now;
  assign ins_cancel_now = ins_busy & ins_seen_now;
  assign debug_read_now = steal_debug;

  assign block_valid = ins_write_now;
  assign block_chid = ins_entry_chid;
  assign loc_valid = ins_write_now;
  assign loc_chid = ins_entry_chid;
  assign loc_set = ins_set;
  assign loc_way = steal_way;
  assign park_valid = ins_park_now;
  assign park_chid = ins_entry_chid;
  assign park_addr = ins_entry_addr;
  assign park_target = ins_entry_target;
  assign park_geq = ins_entry_geq;

  always_ff @(posedge clk) begin
    if (reset) begin
      ins_busy <= 1'b0;
      ins_pointer <= '1;
      ins_done <= '0;
      ins_park <= '0;
      ins_cancel <= '0;
    end else begin
      if (ins_load) begin
        ins_busy <= 1'b1;
        ins_pointer <= ins_load_slot;
      end else if (ins_write_now | ins_park_now | ins_cancel_now) begin
        ins_busy <= 1'b0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        ins_done[s] <= ins_write_now && (ins_slot == SLOT_INDEX_W'(s));
        ins_park[s] <= ins_park_now && (ins_slot == SLOT_INDEX_W'(s));
        ins_cancel[s] <= ins_cancel_now && (ins_slot == SLOT_INDEX_W'(s));
      end
    end
    if (ins_load) begin
      ins_slot <= ins_load_slot;
      for (int s = 0; s < SLOTS; s++) begin
        if (ins_load_slot == SLOT_INDEX_W'(s)) begin
          ins_entry_chid <= ins_chid[s];
          ins_entry_addr <= ins_addr[s];
          ins_entry_target <= ins_target[s];
          ins_entry_geq <= ins_geq[s];
          ins_set <= watch_set(ins_addr[s]);
        end
      end
    end
  end

  // SIDE LOOKUP
  // Valid bits of the insertion's set while a grant is chosen, of the debug set at its read.
  logic [7:0]      side_set;
  logic [WAYS-1:0] side_valid_bits;
  logic            side_parked;
  logic            side_has_free;
  logic [1:0]      side_free_way;

  assign side_set = steal_debug ? dbg_set : ins_set;
  assign side_valid_bits = valid[side_set];
  assign side_parked = parked[side_set];
  assign side_has_free = ~&side_valid_bits;

  always_comb begin
    side_free_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!side_valid_bits[w]) begin
        side_free_way = 2'(w);
      end
    end
  end

  // GRANT CHOICE
  // Never two grants in a row, and only with a free queue entry, so the queue holds at most
  // one more release after each grant. A release of the insertion's set due at the next edge
  // blocks the grant, so no write lands between that release's way read and its wake.
  logic ins_eligible;
  logic debug_eligible;
  logic grant_ins;
  logic grant_debug;

  assign ins_eligible = ins_busy & ~ins_seen_now & ~(candidate_valid & (candidate_set == ins_set));
  assign debug_eligible = dbg_req & ~debug_read_pending & ~dbg_ack;
  assign grant_ins = ~steal & ~queue_full & ins_eligible & ~(debug_eligible & debug_turn);
  assign grant_debug = ~steal & ~queue_full & debug_eligible & ~grant_ins;

  always_ff @(posedge clk) begin
    if (reset) begin
      steal <= 1'b0;
      steal_write <= 1'b0;
      steal_park <= 1'b0;
      steal_debug <= 1'b0;
      debug_turn <= 1'b0;
    end else begin
      steal <= grant_ins | grant_debug;
      steal_write <= grant_ins & side_has_free;
      steal_park <= grant_ins & ~side_has_free;
      steal_debug <= grant_debug;
      if (grant_ins) begin
        debug_turn <= 1'b1;
      end else if (grant_debug) begin
        debug_turn <= 1'b0;
      end
    end
    steal_way <= side_free_way;
  end

  // WATCH WAYS
  logic [7:0]             way_addr;
  logic [WAYS-1:0]        way_enable;
  logic [WAYS-1:0]        way_write;
  logic [127:0]           way_wdata;
  logic [WAYS-1:0][127:0] way_rdata;

  assign way_addr = steal ? side_set : candidate_set;
  assign way_wdata = {40'd0, ins_entry_geq, ins_entry_target, ins_entry_addr, ins_entry_chid};

  // Every release reads the ways, so the read enable does not wait for the 256-way valid
  // multiplexer. A release to a set without valid bits or parked flag matches nothing.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write[w] = ins_write_now & (steal_way == 2'(w));
      way_enable[w] = candidate_served | way_write[w] | (debug_read_now & (dbg_way == 2'(w)));
    end
  end

  vh_ram_256x128 u_way0 (
    .clk     (clk),
    .enable  (way_enable[0]),
    .write   (way_write[0]),
    .address (way_addr),
    .wdata   (way_wdata),
    .rdata   (way_rdata[0])
  );

  vh_ram_256x128 u_way1 (
    .clk     (clk),
    .enable  (way_enable[1]),
    .write   (way_write[1]),
    .address (way_addr),
    .wdata   (way_wdata),
    .rdata   (way_rdata[1])
  );

  vh_ram_256x128 u_way2 (
    .clk     (clk),
    .enable  (way_enable[2]),
    .write   (way_write[2]),
    .address (way_addr),
    .wdata   (way_wdata),
    .rdata   (way_rdata[2])
  );

  vh_ram_256x128 u_way3 (
    .clk     (clk),
    .enable  (way_enable[3]),
    .write   (way_write[3]),
    .address (way_addr),
    .wdata   (way_wdata),
    .rdata   (way_rdata[3])
  );

  // READ STAGE (E1)
  logic            read_valid;
  logic [7:0]      read_set;
  logic [47:2]     read_addr;
  logic [31:0]     read_value;
  logic [WAYS-1:0] read_valid_bits;
  logic            read_parked;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= release_read;
    end
    read_set <= candidate_set;
    read_addr <= candidate_addr;
    read_value <= candidate_value;
    read_valid_bits <= candidate_valid_bits;
    read_parked <= candidate_parked;
  end

  // COMPARE AND WAKE (E2)
  logic [WAYS-1:0] match;
  logic            parked_clear;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] = read_valid & read_valid_bits[w] & (way_rdata[w][54:9] == read_addr) & acquire_passes(way_rdata[w][87], read_value, way_rdata[w][86:55]);
    end
  end

  assign parked_clear = read_valid & read_parked;

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_valid <= '0;
      wake_parked <= 1'b0;
    end else begin
      wake_valid <= match;
      wake_parked <= parked_clear;
    end
    if (read_valid) begin
      for (int w = 0; w < WAYS; w++) begin
        wake_chid[w] <= way_rdata[w][8:0];
      end
    end
  end

  // VALID BIT AND PARKED FLAG UPDATE
  // A set at an edge wins over a clear of the same bit at that edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      parked <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (ins_write_now && ins_set == 8'(s) && steal_way == 2'(w)) begin
            valid[s][w] <= 1'b1;
          end else if ((match[w] && read_set == 8'(s)) || (clear_valid && clear_set == 8'(s) && clear_way == 2'(w))) begin
            valid[s][w] <= 1'b0;
          end
        end
        if (ins_park_now && ins_set == 8'(s)) begin
          parked[s] <= 1'b1;
        end else if (parked_clear) begin
          parked[s] <= 1'b0;
        end
      end
    end
  end

  // DEBUG READ
  // The valid bit and parked flag are sampled at the read edge; results show in the cycle of dbg_ack.
  logic [WAYS-1:0] debug_valid_bits;
  logic            debug_parked_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      debug_read_pending <= 1'b0;
      dbg_ack <= 1'b0;
      dbg_valid <= 1'b0;
      dbg_parked <= 1'b0;
    end else begin
      debug_read_pending <= debug_read_now;
      dbg_ack <= debug_read_pending;
      if (debug_read_pending) begin
        dbg_valid <= debug_valid_bits[dbg_way];
        dbg_parked <= debug_parked_bit;
      end
    end
    if (debug_read_now) begin
      debug_valid_bits <= side_valid_bits;
      debug_parked_bit <= side_parked;
    end
    if (debug_read_pending) begin
      dbg_entry <= way_rdata[dbg_way];
    end
  end

endmodule
