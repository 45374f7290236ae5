// Channel scheduler: channel bitmaps, two-stage pick, runlist memory and disable handling.
module vh_sched
  import vh_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // WATCH LIST
  input  logic [WAYS-1:0]        wake_valid,
  input  logic [WAYS-1:0][8:0]   wake_chid,
  input  logic                   wake_parked,
  input  logic                   block_valid,
  input  logic [8:0]             block_chid,
  input  logic                   park_valid,
  input  logic [8:0]             park_chid,
  input  logic                   loc_valid,
  input  logic [8:0]             loc_chid,
  input  logic [7:0]             loc_set,
  input  logic [1:0]             loc_way,
  output logic                   clear_valid,
  output logic [7:0]             clear_set,
  output logic [1:0]             clear_way,
  output logic                   disable_valid,
  output logic [8:0]             disable_chid,

  // DOORBELL BROADCAST
  input  logic                   bcast_valid,
  input  logic [8:0]             bcast_chid,

  // SLOTS
  input  logic [SLOTS-1:0]       leave_valid,
  input  logic [SLOTS-1:0]       leave_clear_runnable,
  output logic [SLOTS-1:0]       evict,
  output logic                   waiting_work,
  output logic [SLOTS-1:0]       slot_busy,

  // LOAD
  output logic                   load_valid,
  output logic [SLOT_W-1:0]      load_slot,
  output logic [8:0]             load_chid,
  output logic                   load_satisfied,

  // REGISTER PORT
  input  logic                   hold_valid,
  input  logic [8:0]             hold_chid,
  output logic                   hold_ready,
  output logic                   hold_resident,
  input  logic                   ctrl_valid,
  input  logic [8:0]             ctrl_chid,
  input  logic                   ctrl_enable,
  input  logic [1:0]             ctrl_priority,
  output logic                   ctrl_done,
  input  logic                   kick_valid,
  input  logic [8:0]             kick_chid,
  input  logic [8:0]             status_chid,
  output logic [7:0]             status_bits
);

  localparam int GROUP_SIZE = 32;
  localparam int GROUP_INDEX_W = 5;
  localparam int GROUPS = CHANNELS / GROUP_SIZE;
  localparam int GROUP_W = 4;

  function automatic logic [CHANNELS-1:0] decode(input logic hit, input logic [8:0] chid);
    logic [CHANNELS-1:0] onehot;
    onehot = '0;
    onehot[chid] = hit;
    return onehot;
  endfunction

  // CHANNEL BITMAPS
  logic [CHANNELS-1:0] runnable;
  logic [CHANNELS-1:0] blocked;
  logic [CHANNELS-1:0] parked;
  logic [CHANNELS-1:0] resident;
  logic [CHANNELS-1:0] enable;
  logic [CHANNELS-1:0] satisfied;
  logic [CHANNELS-1:0] priority_high;
  logic [CHANNELS-1:0] priority_low;

  // Enable and priority are held inverted. The kit's flops have only an inverted output,
  // so these three bitmaps then need no inverter behind each flop.
  logic [CHANNELS-1:0] enable_inverse;
  logic [CHANNELS-1:0] priority_high_inverse;
  logic [CHANNELS-1:0] priority_low_inverse;

  assign enable = ~enable_inverse;
  assign priority_high = ~priority_high_inverse;
  assign priority_low = ~priority_low_inverse;

  // SLOT STATE
  logic [SLOTS-1:0]      busy;
  logic [SLOTS-1:0][8:0] slot_chid;
  logic [SLOTS-1:0]      evict_flag;

  assign slot_busy = busy;
  assign evict = evict_flag;

  // CONTROL WRITE IN PROGRESS
  // Enable and priority change when the runlist write completes. The final stage drops a
  // channel being disabled until then, and for one cycle more while the group stage
  // still holds it.
  logic       ctrl_pending;
  logic [8:0] ctrl_write_chid;
  logic       ctrl_write_enable;
  logic [1:0] ctrl_write_priority;
  logic       ctrl_disabling;
  logic       ctrl_disabled;     // enable cleared at the last edge
  logic       ctrl_finish;       // runlist write of the control record at the next edge

  assign ctrl_disabling = ctrl_pending & ~ctrl_write_enable;

  // DECODED UPDATES
  logic [CHANNELS-1:0] wake_hit;
  logic [8:0]          watch_chid;
  logic [CHANNELS-1:0] watch_hit;
  logic [CHANNELS-1:0] block_hit;
  logic [CHANNELS-1:0] park_hit;
  logic [CHANNELS-1:0] bcast_hit;
  logic [CHANNELS-1:0] kick_hit;
  logic [CHANNELS-1:0] ctrl_hit;

  always_comb begin
    wake_hit = '0;
    for (int w = 0; w < WAYS; w++) begin
      wake_hit = wake_hit | decode(wake_valid[w], wake_chid[w]);
    end
  end

  // An insertion gives either a block or a park, never both
  assign watch_chid = block_valid ? block_chid : park_chid;
  assign watch_hit = decode(block_valid | park_valid, watch_chid);
  assign block_hit = watch_hit & {CHANNELS{block_valid}};
  assign park_hit = watch_hit & {CHANNELS{park_valid}};
  assign bcast_hit = decode(bcast_valid, bcast_chid);
  assign kick_hit = decode(kick_valid, kick_chid);
  assign ctrl_hit = decode(ctrl_pending, ctrl_write_chid);

  // LEAVES
  // Leaves are taken one a cycle, lowest slot first; others wait a cycle each. A waiting
  // leave's runnable clear is dropped when a broadcast or kick for its channel arrives.
  logic [SLOTS-1:0]    leave_pending;
  logic [SLOTS-1:0]    leave_clear_pending;
  logic [SLOTS-1:0]    leave_request;
  logic [SLOTS-1:0]    leave_clear_request;
  logic [SLOTS-1:0]    leave_select;
  logic                leave_now;
  logic                leave_clear_now;
  logic [8:0]          leave_chid;
  logic [CHANNELS-1:0] leave_hit;
  logic [SLOTS-1:0]    leave_keep;

  assign leave_request = leave_valid | leave_pending;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      leave_clear_request[s] = leave_valid[s] ? leave_clear_runnable[s] : leave_clear_pending[s];
      leave_keep[s] = (bcast_valid & (bcast_chid == slot_chid[s])) | (kick_valid & (kick_chid == slot_chid[s]));
    end
    leave_select = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (leave_request[s]) begin
        leave_select = '0;
        leave_select[s] = 1'b1;
      end
    end
    leave_chid = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (leave_select[s]) begin
        leave_chid = leave_chid | slot_chid[s];
      end
    end
  end

  assign leave_now = |leave_request;
  assign leave_clear_now = |(leave_select & leave_clear_request);
  assign leave_hit = decode(leave_now, leave_chid);

  always_ff @(posedge clk) begin
    if (reset) begin
      leave_pending <= '0;
      leave_clear_pending <= '0;
    end else begin
      leave_pending <= leave_request & ~leave_select;
      leave_clear_pending <= leave_clear_request & ~leave_keep;
    end
  end

  // ELIGIBLE
  // The held channel and a channel being disabled are taken out at the final stage.
  logic [CHANNELS-1:0] eligible;

  assign eligible = enable & runnable & ~resident & ~blocked & ~parked;

  // ROUND-ROBIN POINTERS
  // One pointer per priority level: the chid loaded last at that level. Each group gets,
  // per level, whether it lies wholly after the pointer or holds it, and the pointer's
  // position in the group.
  logic [3:0][8:0]               level_pointer;
  logic [3:0][GROUP_INDEX_W-1:0] level_index;
  logic [GROUPS-1:0][3:0]        level_below;
  logic [GROUPS-1:0][3:0]        level_here;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      level_index[l] = level_pointer[l][4:0];
      for (int g = 0; g < GROUPS; g++) begin
        level_below[g][l] = GROUP_W'(g) > level_pointer[l][8:5];
        level_here[g][l] = GROUP_W'(g) == level_pointer[l][8:5];
      end
    end
  end

  // GROUP STAGE (E4)
  logic [GROUPS-1:0]                    group_found;
  logic [GROUPS-1:0]                    group_after_next;
  logic [GROUPS-1:0][1:0]               group_level_next;
  logic [GROUPS-1:0][GROUP_INDEX_W-1:0] group_index_next;
  logic [GROUPS-1:0]                    group_valid;
  logic [GROUPS-1:0]                    group_after;      // winner lies after its level's pointer
  logic [GROUPS-1:0][1:0]               group_level;
  logic [GROUPS-1:0][GROUP_INDEX_W-1:0] group_index;
  logic [GROUPS-1:0]                    group_satisfied;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    vh_sched_pick #(
      .WIDTH   (GROUP_SIZE),
      .INDEX_W (GROUP_INDEX_W)
    ) u_pick (
      .request       (eligible[g*GROUP_SIZE +: GROUP_SIZE]),
      .priority_high (priority_high[g*GROUP_SIZE +: GROUP_SIZE]),
      .priority_low  (priority_low[g*GROUP_SIZE +: GROUP_SIZE]),
      .pointer_index (level_index),
      .pointer_below (level_below[g]),
      .pointer_here  (level_here[g]),
      .found         (group_found[g]),
      .found_after   (group_after_next[g]),
      .level         (group_level_next[g]),
      .index         (group_index_next[g])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= '0;
    end else begin
      group_valid <= group_found;
    end
    group_after <= group_after_next;
    group_level <= group_level_next;
    group_index <= group_index_next;
  end

  // A winner is neither blocked nor loaded, so its satisfied bit holds until the final stage
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_satisfied[g] = satisfied[g * GROUP_SIZE + 32'(group_index[g])];
    end
  end

  // FINAL STAGE (E5)
  // No pick in the cycle after a load: the group stage chose that channel again before
  // resident was set, and its pointers were not yet updated. A held winner and a winner
  // being disabled are dropped, which holds back their group meanwhile.
  logic [GROUPS-1:0]                   offer;
  logic [GROUPS-1:0]                   offer_high;
  logic [GROUPS-1:0]                   offer_low;
  logic [GROUPS-1:0][GROUP_SIZE-1:0]   group_decoded;
  logic                                final_found;
  logic [1:0]                          final_level;
  logic [GROUPS-1:0]                   final_onehot;
  logic [GROUP_W-1:0]                  final_group;
  logic [SLOTS-1:0]                    free_onehot;
  logic [SLOT_W-1:0]                   free_slot;
  logic                                load_now;
  logic [CHANNELS-1:0]                 load_hit;
  logic [8:0]                          final_chid;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      offer[g] = group_valid[g] & ~(hold_valid & (hold_chid == {GROUP_W'(g), group_index[g]})) & ~((ctrl_disabling | ctrl_disabled) & (ctrl_write_chid == {GROUP_W'(g), group_index[g]}));
      offer_high[g] = group_level[g][1];
      offer_low[g] = group_level[g][0];
      group_decoded[g] = '0;
      group_decoded[g][group_index[g]] = 1'b1;
    end
  end

  vh_sched_final #(
    .WIDTH   (GROUPS),
    .INDEX_W (GROUP_W)
  ) u_final (
    .request       (offer),
    .priority_high (offer_high),
    .priority_low  (offer_low),
    .after         (group_after),
    .found         (final_found),
    .level         (final_level),
    .onehot        (final_onehot),
    .index         (final_group)
  );

  // Lowest free slot
  always_comb begin
    free_onehot = '0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        free_onehot = '0;
        free_onehot[s] = 1'b1;
        free_slot = SLOT_W'(s);
      end
    end
  end

  assign load_now = final_found & ~&busy & ~load_valid;
  assign final_chid = {final_group, group_index[final_group]};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      load_hit[g*GROUP_SIZE +: GROUP_SIZE] = group_decoded[g] & {GROUP_SIZE{load_now & final_onehot[g]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      level_pointer <= '1;
      waiting_work <= 1'b0;
    end else begin
      load_valid <= load_now;
      if (load_now) begin
        level_pointer[final_level] <= final_chid;
      end
      if (!load_valid) begin
        waiting_work <= |offer;
      end
    end
    load_slot <= free_slot;
    load_chid <= final_chid;
    load_satisfied <= |(final_onehot & group_satisfied);
  end

  // RUNLIST MEMORY
  // Records are read, changed and written back, one operation in two cycles. Location
  // writes go first, so a disable never reads a location older than its blocked bit.
  logic [1:0][8:0] loc_buffer_chid;
  logic [1:0][7:0] loc_buffer_set;
  logic [1:0][1:0] loc_buffer_way;
  logic            loc_head;
  logic            loc_tail;
  logic [1:0]      loc_count;
  logic            loc_start;
  logic            ctrl_start;
  logic [8:0]      start_chid;
  logic            op_active;         // record in this cycle, write at the next edge
  logic            op_ctrl;
  logic [8:0]      op_chid;
  logic [7:0]      op_set;
  logic [1:0]      op_way;
  logic            runlist_enable;
  logic [7:0]      runlist_addr;
  logic [31:0]     runlist_wdata;
  logic [31:0]     runlist_rdata;
  logic [15:0]     record_old;
  logic [15:0]     record_new;

  assign loc_start = ~op_active & (loc_count != 2'd0);
  assign ctrl_start = ~op_active & (loc_count == 2'd0) & ~loc_valid & ctrl_pending;
  assign start_chid = loc_start ? loc_buffer_chid[loc_head] : ctrl_write_chid;
  assign ctrl_finish = op_active & op_ctrl;

  always_ff @(posedge clk) begin
    if (reset) begin
      loc_head <= 1'b0;
      loc_tail <= 1'b0;
      loc_count <= 2'd0;
      op_active <= 1'b0;
      op_ctrl <= 1'b0;
    end else begin
      if (loc_valid) begin
        loc_tail <= ~loc_tail;
      end
      if (loc_start) begin
        loc_head <= ~loc_head;
      end
      loc_count <= loc_count + 2'(loc_valid) - 2'(loc_start);
      op_active <= loc_start | ctrl_start;
      op_ctrl <= ctrl_start;
    end
    if (loc_valid) begin
      loc_buffer_chid[loc_tail] <= loc_chid;
      loc_buffer_set[loc_tail] <= loc_set;
      loc_buffer_way[loc_tail] <= loc_way;
    end
    op_chid <= start_chid;
    op_set <= loc_buffer_set[loc_head];
    op_way <= loc_buffer_way[loc_head];
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(loc_valid && !loc_start && loc_count == 2'd2));
      assert (!(ctrl_valid && ctrl_pending));
    end
  end

  assign record_old = op_chid[0] ? runlist_rdata[31:16] : runlist_rdata[15:0];

  always_comb begin
    if (op_ctrl) begin
      record_new = {2'b00, record_old[13:4], record_old[3] & ctrl_write_enable, ctrl_write_priority, ctrl_write_enable};
    end else begin
      record_new = {2'b00, op_way, op_set, 1'b1, record_old[2:0]};
    end
  end

  assign runlist_wdata = op_chid[0] ? {record_new, runlist_rdata[15:0]} : {runlist_rdata[31:16], record_new};
  assign runlist_enable = loc_start | ctrl_start | op_active;
  assign runlist_addr = op_active ? op_chid[8:1] : start_chid[8:1];

  vh_ram_256x32 u_runlist (
    .clk     (clk),
    .enable  (runlist_enable),
    .write   (op_active),
    .address (runlist_addr),
    .wdata   (runlist_wdata),
    .rdata   (runlist_rdata)
  );

  // DISABLE OF A BLOCKED CHANNEL
  // The entry is cleared only while the channel is still blocked and not being woken in
  // this cycle. Once woken, its way may be refilled by another channel. The blocked bit is
  // read in the cycle of the runlist write; ctrl_write_chid holds still from the cycle
  // before, as no control write starts while one is pending.
  logic ctrl_blocked;      // blocked bit of the control write's channel
  logic ctrl_woken;

  assign ctrl_blocked = |(blocked & ctrl_hit);

  always_comb begin
    ctrl_woken = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      ctrl_woken = ctrl_woken | (wake_valid[w] & (wake_chid[w] == ctrl_write_chid));
    end
  end

  assign clear_valid = ctrl_finish & ~ctrl_write_enable & ctrl_blocked & ~ctrl_woken & record_old[3];
  assign clear_set = record_old[11:4];
  assign clear_way = record_old[13:12];

  // A disable frees the channel's parked entry at the edge that clears its parked bit
  assign disable_valid = ctrl_finish & ~ctrl_write_enable;
  assign disable_chid = ctrl_write_chid;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_pending <= 1'b0;
      ctrl_done <= 1'b0;
      ctrl_disabled <= 1'b0;
    end else begin
      ctrl_disabled <= ctrl_finish & ~ctrl_write_enable;
      if (ctrl_valid) begin
        ctrl_pending <= 1'b1;
      end else if (ctrl_finish) begin
        ctrl_pending <= 1'b0;
      end
      ctrl_done <= ctrl_finish;
    end
    if (ctrl_valid) begin
      ctrl_write_chid <= ctrl_chid;
      ctrl_write_enable <= ctrl_enable;
      ctrl_write_priority <= ctrl_priority;
    end
  end

  // BITMAP UPDATE
  // A set wins over a clear at the same edge, except that a wake sets satisfied only for a
  // channel that is still blocked and not being disabled: a wake that was in flight when the
  // disable cleared the channel must not pass its acquire later.
  logic [CHANNELS-1:0] ctrl_clear_hit;
  logic [CHANNELS-1:0] ctrl_write_hit;
  logic [CHANNELS-1:0] blocked_next;

  assign ctrl_write_hit = ctrl_hit & {CHANNELS{ctrl_finish}};
  assign ctrl_clear_hit = ctrl_write_hit & {CHANNELS{~ctrl_write_enable}};
  assign blocked_next = (blocked & ~wake_hit & ~ctrl_clear_hit) | block_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      runnable <= '0;
      blocked <= '0;
      parked <= '0;
      resident <= '0;
      enable_inverse <= '1;
      satisfied <= '0;
      priority_high_inverse <= '1;
      priority_low_inverse <= '1;
    end else begin
      runnable <= (runnable & ~(leave_hit & {CHANNELS{leave_clear_now}})) | bcast_hit | kick_hit;
      blocked <= blocked_next;
      parked <= (parked & ~{CHANNELS{wake_parked}} & ~ctrl_clear_hit) | park_hit;
      satisfied <= (satisfied & ~load_hit & ~ctrl_clear_hit) | (wake_hit & blocked & ~ctrl_clear_hit);
      resident <= (resident & ~leave_hit) | load_hit;
      enable_inverse <= (enable_inverse & ~ctrl_write_hit) | (ctrl_write_hit & {CHANNELS{~ctrl_write_enable}});
      priority_high_inverse <= (priority_high_inverse & ~ctrl_write_hit) | (ctrl_write_hit & {CHANNELS{~ctrl_write_priority[1]}});
      priority_low_inverse <= (priority_low_inverse & ~ctrl_write_hit) | (ctrl_write_hit & {CHANNELS{~ctrl_write_priority[0]}});
    end
  end

  // SLOT UPDATE
  // slot_chid is written one edge after the load. Until then it names the slot's previous
  // channel, which a disable must not evict.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      evict_flag <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (load_now && free_onehot[s]) begin
          busy[s] <= 1'b1;
          evict_flag[s] <= 1'b0;
        end else if (leave_select[s]) begin
          busy[s] <= 1'b0;
          evict_flag[s] <= 1'b0;
        end else if (ctrl_finish && busy[s] && !(load_valid && load_slot == SLOT_W'(s)) && slot_chid[s] == ctrl_write_chid) begin
          evict_flag[s] <= ~ctrl_write_enable;
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (load_valid && load_slot == SLOT_W'(s)) begin
        slot_chid[s] <= load_chid;
      end
    end
  end

  // HOLD FOR REGISTER WRITES
  // The final stage drops the held channel from the first cycle of hold_valid. hold_ready
  // follows two cycles later, when resident of that channel can no longer change.
  // Residence is found from the slots; a slot loaded at the last edge still names its
  // previous channel, so the load itself is compared instead.
  logic             hold_seen;
  logic             hold_settled;
  logic [SLOTS-1:0] hold_in_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hold_in_slot[s] = busy[s] & ~(load_valid & (load_slot == SLOT_W'(s))) & (slot_chid[s] == hold_chid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_seen <= 1'b0;
      hold_settled <= 1'b0;
      hold_resident <= 1'b0;
    end else begin
      hold_seen <= hold_valid;
      hold_settled <= hold_valid & hold_seen;
      hold_resident <= (|hold_in_slot) | (load_valid & (load_chid == hold_chid));
    end
  end

  assign hold_ready = hold_valid & hold_settled;

  // CHANNEL STATUS
  logic [8:0] status_select;

  always_ff @(posedge clk) begin
    status_select <= status_chid;
    status_bits <= {priority_high[status_select], priority_low[status_select], enable[status_select], satisfied[status_select], resident[status_select], parked[status_select], blocked[status_select], runnable[status_select]};
  end

endmodule
