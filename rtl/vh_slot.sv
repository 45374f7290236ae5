// One resident channel: fetch, return staging, unpacker, acquire, time slice and save.
module vh_slot
  import vh_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // LOAD
  input  logic               fill_valid,
  input  logic [SLOT_W-1:0]  fill_slot,
  input  logic [8:0]         fill_chid,
  input  logic [23:0]        fill_get,
  input  logic [23:0]        fill_put,
  input  logic [47:8]        fill_base,
  input  logic [23:0]        fill_limit,
  input  logic [15:0]        fill_slice,
  input  logic               fill_satisfied,
  input  logic               fill_parked,
  input  logic [47:2]        fill_parked_addr,
  input  logic [31:0]        fill_parked_target,
  input  logic               fill_parked_geq,
  input  logic               park_seen,

  // DOORBELL BROADCAST
  input  logic               bcast_valid,
  input  logic [8:0]         bcast_chid,
  input  logic [23:0]        bcast_put,

  // SCHEDULER
  input  logic               evict,
  input  logic               waiting_work,
  output logic               leave_valid,
  output logic               leave_clear_runnable,

  // SAVE
  output logic               save_req,
  output logic [8:0]         save_chid,
  output logic [23:0]        save_get,
  output logic [23:0]        save_limit,
  output logic [15:0]        save_slice,
  input  logic               save_ack,

  // HUB
  output logic               req_valid,
  output logic [47:5]        req_addr,
  output logic [7:0]         req_tag,
  input  logic               req_grant,
  input  logic               rsp_valid,
  input  logic [7:0]         rsp_tag,
  input  logic [255:0]       rsp_data,

  // RELEASES AND INSERTION
  input  logic               release_valid,
  input  logic [47:2]        release_addr,
  input  logic [31:0]        release_value,
  output logic               ins_req,
  output logic [8:0]         ins_chid,
  output logic [47:2]        ins_addr,
  output logic [31:0]        ins_target,
  output logic               ins_geq,
  output logic               ins_seen,
  input  logic               ins_done,
  input  logic               ins_park,
  input  logic               ins_cancel,

  // FIFO WRITE SIDE
  output logic               fifo_wen,
  output logic [FIFO_AW-1:0] fifo_waddr,
  output logic [63:0]        fifo_wdata,
  input  logic               fifo_pop
);

  localparam logic [SLOT_W-1:0] SLOT_ID = SLOT[SLOT_W-1:0];

  typedef enum logic [3:0] {
    IDLE,         // no channel
    HEADER,       // at a packet boundary, next word is a header
    CHECK,        // header taken, packet start rule pending
    DATA,         // data words of INCR, NONINCR or a skipped packet
    ACQ_WORDS,    // address and target words of an acquire
    ACQ_ISSUE,    // semaphore read waits for the request register
    ACQ_WAIT,     // semaphore read in flight
    ACQ_COMPARE,  // value returned
    ACQ_INSERT,   // failed, insertion decision pending
    LEAVE         // drain, save, leave
  } state_t;

  state_t state;

  // CHANNEL COPY
  logic [8:0]  chid;
  logic [23:0] get;
  logic [23:0] put;
  logic [47:8] base;
  logic [23:0] limit;
  logic [15:0] slice;
  logic [15:0] slice_count;
  logic        satisfied;        // first acquire passes without a read
  logic        progress;         // a packet ended since the load
  logic [7:0]  used;             // FIFO entries written and not yet popped

  logic        loading;
  logic        doorbell;         // broadcast for the held chid
  logic        doorbell_taken;

  assign loading = fill_valid && (fill_slot == SLOT_ID);
  assign doorbell = bcast_valid && (bcast_chid == chid);
  assign doorbell_taken = doorbell && (state != IDLE);

  always_ff @(posedge clk) begin
    if (loading) begin
      chid <= fill_chid;
      base <= fill_base;
      limit <= fill_limit;
      slice <= fill_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      put <= fill_put;
    end else if (doorbell_taken) begin
      put <= bcast_put;
    end
  end

  // TIME SLICE
  logic slice_expired;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_count <= '0;
    end else if (loading) begin
      slice_count <= fill_slice;
    end else if (slice_count != '0) begin
      slice_count <= slice_count - 1'b1;
    end
  end

  assign slice_expired = (slice != '0) && (slice_count == '0);

  // STAGING BEATS
  logic [1:0]        beat_busy;      // allocated: in flight or waiting to be unpacked
  logic [1:0]        beat_arrived;
  logic [1:0][2:0]   beat_last;      // last word used, cut at PUT at issue
  logic [1:0][255:0] beat_data;
  logic              alloc;          // beat of the next fetch
  logic              head;           // beat being unpacked
  logic [1:0]        beat_return;

  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic         gated_clk;
    logic [255:0] stored;

    assign beat_return[b] = rsp_valid && (rsp_tag == {TAG_FETCH, SLOT_ID, 2'b00, 1'(b)});

    vh_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_return[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= rsp_data;
    end

    assign beat_data[b] = stored;
  end

  // FETCH
  logic [23:0] fetch;             // next word to fetch
  logic [20:0] next_beat;
  logic        cut;
  logic        room;
  logic        fetch_issue;
  logic        semaphore_issue;
  logic        semaphore_pending;

  assign next_beat = fetch[23:3] + 1'b1;
  assign cut = (put[23:3] == fetch[23:3]) && (put[2:0] > fetch[2:0]);

  // Each allocated beat holds back 8 FIFO entries
  assign room = beat_busy[~alloc] ? (used <= 8'd112) : (used <= 8'd120);

  assign semaphore_issue = (state == ACQ_ISSUE) && !req_valid;
  assign fetch_issue = (state != IDLE) && (state != LEAVE) && (state != ACQ_ISSUE)
                       && !req_valid && (fetch != put) && !beat_busy[alloc] && room;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else if (fetch_issue || semaphore_issue) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      req_addr <= {base, 3'b000} + {22'd0, fetch[23:3]};
      req_tag <= {TAG_FETCH, SLOT_ID, 2'b00, alloc};
    end else if (semaphore_issue) begin
      req_addr <= ins_addr[47:5];
      req_tag <= {TAG_SEMAPHORE, SLOT_ID, 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      fetch <= fill_get;
    end else if (fetch_issue) begin
      if (cut) begin
        fetch <= put;
      end else if ({next_beat, 3'b000} == limit) begin
        fetch <= '0;
      end else begin
        fetch <= {next_beat, 3'b000};
      end
    end
  end

  // UNPACKER WORD
  logic [23:0] position;          // next word to unpack
  logic [23:0] position_plus;
  logic [23:0] position_next;
  logic [31:0] word;
  logic        word_ready;
  logic        consume;
  logic        beat_done;

  assign position_plus = position + 1'b1;
  assign position_next = (position_plus == limit) ? '0 : position_plus;
  assign word = beat_data[head][32 * position[2:0] +: 32];
  assign word_ready = beat_busy[head] && beat_arrived[head];
  assign beat_done = consume && (position[2:0] == beat_last[head]);

  always_ff @(posedge clk) begin
    if (loading) begin
      position <= fill_get;
    end else if (consume) begin
      position <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_busy <= '0;
      beat_arrived <= '0;
      alloc <= 1'b0;
      head <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (beat_return[b]) begin
          beat_arrived[b] <= 1'b1;
        end
        if (state == LEAVE && beat_arrived[b]) begin
          beat_busy[b] <= 1'b0;
        end
      end
      if (fetch_issue) begin
        beat_busy[alloc] <= 1'b1;
        beat_arrived[alloc] <= 1'b0;
        alloc <= ~alloc;
      end
      if (beat_done) begin
        beat_busy[head] <= 1'b0;
        head <= ~head;
      end
      if (state == LEAVE) begin
        alloc <= 1'b0;
        head <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      beat_last[alloc] <= cut ? (put[2:0] - 1'b1) : 3'd7;
    end
  end

  // PACKET START RULE
  logic [23:0] available;         // (PUT - GET) mod limit, one cycle old
  logic [24:0] distance;          // PUT - GET with its borrow
  logic [23:0] wrapped;           // PUT + limit - GET

  // Both differences are formed side by side; the borrow selects one
  assign distance = {1'b0, put} - {1'b0, get};
  assign wrapped = put + limit - get;

  always_ff @(posedge clk) begin
    available <= distance[24] ? wrapped : distance[23:0];
  end

  // HEADER
  logic [2:0]  opcode;
  logic [11:0] remaining;         // data words left in the packet
  logic [15:0] method;
  logic        dispatch;          // data words become FIFO entries
  logic        increment;
  logic [1:0]  acquire_word;
  logic        acquire;
  logic        starts;

  assign acquire = ((opcode == OP_ACQ_EQ) || (opcode == OP_ACQ_GEQ)) && (remaining == 12'd3);
  assign starts = (available > {12'd0, remaining});

  // ACQUIRE MONITOR
  logic        armed;
  logic        seen;
  logic        release_match;
  logic [31:0] semaphore_value;
  logic        semaphore_return;
  logic        acquire_pass;

  assign release_match = armed && release_valid && (release_addr == ins_addr)
                         && acquire_passes(ins_geq, release_value, ins_target);
  assign semaphore_return = rsp_valid && (rsp_tag == {TAG_SEMAPHORE, SLOT_ID, 3'b000});
  assign acquire_pass = acquire_passes(ins_geq, semaphore_value, ins_target) || seen;

  assign ins_chid = chid;
  assign ins_seen = seen;

  always_ff @(posedge clk) begin
    if (semaphore_return) begin
      semaphore_value <= rsp_data[32 * ins_addr[4:2] +: 32];
    end
  end

  // A parked channel's slot arms the monitor at the load with the parked entry's acquire, and
  // takes the entry's seen bit a cycle later. The monitor stays armed through the new read if
  // the acquire at GET is the same one. Any other packet or field, or satisfied at the target
  // word, drops it.
  logic parked_differs;

  always_comb begin
    parked_differs = 1'b0;
    if (state == CHECK) begin
      parked_differs = !acquire || ((opcode == OP_ACQ_GEQ) != ins_geq);
    end else if (state == ACQ_WORDS && consume) begin
      case (acquire_word)
        2'd0: parked_differs = word[31:2] != ins_addr[31:2];
        2'd1: parked_differs = word[15:0] != ins_addr[47:32];
        default: parked_differs = (word != ins_target) || satisfied;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      seen <= 1'b0;
      semaphore_pending <= 1'b0;
    end else begin
      if (loading) begin
        armed <= fill_parked;
        seen <= 1'b0;
      end else if (semaphore_issue) begin
        armed <= 1'b1;
        seen <= armed && (seen || release_match || park_seen);
      end else if (armed && parked_differs) begin
        armed <= 1'b0;
        seen <= 1'b0;
      end else if (release_match || park_seen) begin
        seen <= 1'b1;
      end
      if (semaphore_issue) begin
        semaphore_pending <= 1'b1;
      end else if (semaphore_return) begin
        semaphore_pending <= 1'b0;
      end
      if ((state == ACQ_COMPARE && acquire_pass) || ins_done || ins_park || ins_cancel) begin
        armed <= 1'b0;
      end
    end
  end

  // LEAVE CAUSES
  logic at_boundary;
  logic ring_empty;
  logic slice_leave;
  logic leave_now;
  logic drained;
  logic ring_empty_leave;
  logic doorbell_seen;            // broadcast seen since the ring was found empty

  assign at_boundary = (state == HEADER) || (state == CHECK);
  assign ring_empty = (state == HEADER) && (get == put);
  // An expired slice waits for one packet after the load, or for a header that
  // cannot start yet. A slice shorter than the hub round trip would otherwise
  // leave before the first beat returns, every time.
  assign slice_leave = slice_expired && waiting_work
                       && (((state == HEADER) && progress) || ((state == CHECK) && !starts));
  assign leave_now = (at_boundary && (evict || ring_empty)) || slice_leave
                     || (state == ACQ_INSERT && (ins_done || ins_park));
  assign drained = (beat_busy == '0) && !req_valid && !semaphore_pending && (used == '0);

  assign consume = word_ready && !leave_now
                   && ((state == HEADER) || (state == DATA) || (state == ACQ_WORDS));

  // UNPACKER STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      satisfied <= 1'b0;
      ins_req <= 1'b0;
      save_req <= 1'b0;
      leave_valid <= 1'b0;
      ring_empty_leave <= 1'b0;
      doorbell_seen <= 1'b0;
    end else begin
      leave_valid <= 1'b0;
      if (doorbell) begin
        doorbell_seen <= 1'b1;
      end
      if (save_ack) begin
        save_req <= 1'b0;
      end

      if (loading) begin
        state <= HEADER;
        satisfied <= fill_satisfied;
      end else if (leave_now) begin
        state <= LEAVE;
        ins_req <= 1'b0;
        save_req <= 1'b1;
        ring_empty_leave <= ring_empty;
        doorbell_seen <= doorbell;
      end else begin
        case (state)
          HEADER: begin
            if (consume) begin
              state <= CHECK;
            end
          end
          CHECK: begin
            if (starts) begin
              if (acquire) begin
                state <= ACQ_WORDS;
              end else if (remaining == '0) begin
                state <= HEADER;
              end else begin
                state <= DATA;
              end
            end
          end
          DATA: begin
            if (consume && remaining == 12'd1) begin
              state <= HEADER;
            end
          end
          ACQ_WORDS: begin
            if (consume && acquire_word == 2'd2) begin
              if (satisfied) begin
                state <= HEADER;
                satisfied <= 1'b0;
              end else begin
                state <= ACQ_ISSUE;
              end
            end
          end
          ACQ_ISSUE: begin
            if (semaphore_issue) begin
              state <= ACQ_WAIT;
            end
          end
          ACQ_WAIT: begin
            if (semaphore_return) begin
              state <= ACQ_COMPARE;
            end
          end
          ACQ_COMPARE: begin
            if (acquire_pass) begin
              state <= HEADER;
            end else begin
              state <= ACQ_INSERT;
              ins_req <= 1'b1;
            end
          end
          ACQ_INSERT: begin
            if (ins_cancel) begin
              state <= HEADER;
              ins_req <= 1'b0;
            end
          end
          LEAVE: begin
            if (!save_req && drained) begin
              state <= IDLE;
              leave_valid <= 1'b1;
            end
          end
          default: begin
            // IDLE waits for a load
          end
        endcase
      end
    end
  end

  assign leave_clear_runnable = leave_valid && ring_empty_leave && !doorbell_seen && !doorbell;

  // GET AT PACKET BOUNDARIES
  logic        packet_end;
  logic        end_after_word;    // the packet ends with the word consumed now
  logic [23:0] next_get;

  assign end_after_word = consume
                          && (((state == DATA) && (remaining == 12'd1))
                              || ((state == ACQ_WORDS) && (acquire_word == 2'd2) && satisfied));
  assign packet_end = !leave_now
                      && (end_after_word
                          || ((state == CHECK) && starts && !acquire && (remaining == '0))
                          || ((state == ACQ_COMPARE) && acquire_pass)
                          || ((state == ACQ_INSERT) && ins_cancel));
  assign next_get = end_after_word ? position_next : position;

  always_ff @(posedge clk) begin
    if (loading) begin
      get <= fill_get;
    end else if (packet_end) begin
      get <= next_get;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      progress <= 1'b0;
    end else if (loading) begin
      progress <= 1'b0;
    end else if (packet_end) begin
      progress <= 1'b1;
    end
  end

  // HEADER AND ACQUIRE FIELDS
  always_ff @(posedge clk) begin
    if (loading) begin
      ins_addr <= fill_parked_addr;
      ins_target <= fill_parked_target;
      ins_geq <= fill_parked_geq;
    end else if (state == HEADER && consume) begin
      opcode <= word[31:29];
      remaining <= word[27:16];
      method <= word[15:0];
      acquire_word <= 2'd0;
    end else if (state == CHECK) begin
      dispatch <= (opcode == OP_INCR) || (opcode == OP_NONINCR);
      increment <= (opcode == OP_INCR);
      ins_geq <= (opcode == OP_ACQ_GEQ);
    end else if (state == DATA && consume) begin
      remaining <= remaining - 1'b1;
      if (increment) begin
        method <= method + 1'b1;
      end
    end else if (state == ACQ_WORDS && consume) begin
      acquire_word <= acquire_word + 1'b1;
      case (acquire_word)
        2'd0: ins_addr[31:2] <= word[31:2];
        2'd1: ins_addr[47:32] <= word[15:0];
        default: ins_target <= word;
      endcase
    end
  end

  // FIFO WRITE
  logic write;

  assign write = (state == DATA) && consume && dispatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_wen <= 1'b0;
      fifo_waddr <= '0;
      used <= '0;
    end else begin
      fifo_wen <= write;
      fifo_waddr <= fifo_waddr + {{(FIFO_AW-1){1'b0}}, fifo_wen};
      used <= used + {7'd0, write} - {7'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      fifo_wdata <= {7'd0, chid, method, word};
    end
  end

  // SAVE RECORD
  assign save_chid = chid;
  assign save_get = get;
  assign save_limit = limit;
  assign save_slice = slice;

endmodule
