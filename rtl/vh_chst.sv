// Channel-state banks with one in-order arbiter per bank.
module vh_chst
  import vh_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // LOAD AND FILL
  input  logic                    load_valid,
  input  logic [SLOT_W-1:0]       load_slot,
  input  logic [8:0]              load_chid,
  input  logic                    load_satisfied,
  output logic                    fill_valid,
  output logic [SLOT_W-1:0]       fill_slot,
  output logic [8:0]              fill_chid,
  output logic [23:0]             fill_get,
  output logic [23:0]             fill_put,
  output logic [47:8]             fill_base,
  output logic [23:0]             fill_limit,
  output logic [15:0]             fill_slice,
  output logic                    fill_satisfied,

  // SAVES
  input  logic [SLOTS-1:0]        save_req,
  input  logic [SLOTS-1:0][8:0]   save_chid,
  input  logic [SLOTS-1:0][23:0]  save_get,
  input  logic [SLOTS-1:0][23:0]  save_limit,
  input  logic [SLOTS-1:0][15:0]  save_slice,
  output logic [SLOTS-1:0]        save_ack,

  // DOORBELLS
  input  logic                    dbq_valid,
  output logic                    dbq_ready,
  input  logic [8:0]              dbq_chid,
  input  logic [23:0]             dbq_put,
  output logic                    bcast_valid,
  output logic [8:0]              bcast_chid,
  output logic [23:0]             bcast_put,

  // REGISTER ACCESSES
  input  logic                    cs_req,
  input  logic                    cs_write,
  input  logic [8:0]              cs_chid,
  input  logic                    cs_hi,
  input  logic [63:0]             cs_wdata,
  input  logic [63:0]             cs_wmask,
  output logic                    cs_done,
  output logic [127:0]            cs_rdata
);

  // Requesters are one per slot (its load or its save, never both), then the doorbell queue and the register port.
  localparam int REQUESTERS = SLOTS + 2;
  localparam int DOORBELL = SLOTS;
  localparam int ACCESS = SLOTS + 1;
  localparam int PAIRS = REQUESTERS * (REQUESTERS - 1) / 2;

  // BANK PORTS
  logic [1:0]        enable_lo;
  logic [1:0]        enable_hi;
  logic [1:0]        write_lo;
  logic [1:0]        write_hi;
  logic [1:0][7:0]   address;
  logic [1:0][63:0]  wdata_lo;
  logic [1:0][63:0]  wdata_hi;
  logic [1:0][63:0]  rdata_lo;
  logic [1:0][63:0]  rdata_hi;

  // PENDING REQUESTS
  logic [SLOTS-1:0]        load_pending;
  logic [SLOTS-1:0][8:0]   load_chid_held;
  logic [SLOTS-1:0]        load_satisfied_held;
  logic [SLOTS-1:0]        save_pending;
  logic                    doorbell_pending;
  logic                    access_pending;
  logic [REQUESTERS-1:0]   pending;
  logic [REQUESTERS-1:0]   arrive;
  logic [REQUESTERS-1:0]   request_bank;          // chid[0] of each requester
  logic [SLOTS-1:0][8:0]   slot_chid;             // chid of each slot's request
  logic [SLOTS-1:0]        load_arrive;

  // ARBITRATION
  logic [PAIRS-1:0]                      order;   // 1: the lower index came first
  logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;   // ahead[i][j]: i came before j
  logic [1:0][REQUESTERS-1:0]            in_bank;
  logic [1:0][REQUESTERS-1:0]            oldest;
  logic [1:0][REQUESTERS-1:0]            grant;
  logic [1:0]                            bypass;
  logic [1:0]                            oldest_load;
  logic [1:0]                            load_allowed;
  logic                                  load_turn; // bank preferred when both want the fill port
  logic [1:0]                            grant_load;
  logic [1:0]                            grant_doorbell;
  logic [1:0]                            grant_access;
  logic [SLOTS-1:0]                      grant_slot;

  // READ-MODIFY-WRITE
  logic [1:0]        rmw_valid;      // the bank writes back at the end of this cycle
  logic [1:0]        rmw_hi;
  logic [1:0]        rmw_doorbell;
  logic [1:0][7:0]   rmw_entry;

  // FILL
  logic              fill_bank;

  // REQUEST BOOKKEEPING
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_request
    assign load_arrive[s] = load_valid && load_slot == SLOT_W'(s) && bypass == 2'b00;
    assign slot_chid[s] = load_pending[s] ? load_chid_held[s] : save_chid[s];
    assign pending[s] = load_pending[s] || save_pending[s];
    assign arrive[s] = load_arrive[s] || (save_req[s] && !save_pending[s]);
    assign request_bank[s] = slot_chid[s][0];
    assign grant_slot[s] = grant[0][s] || grant[1][s];
    assign save_ack[s] = grant_slot[s] && save_pending[s];
  end

  assign pending[DOORBELL] = doorbell_pending;
  assign pending[ACCESS] = access_pending;
  assign arrive[DOORBELL] = dbq_valid && !doorbell_pending;
  assign arrive[ACCESS] = cs_req;
  assign request_bank[DOORBELL] = dbq_chid[0];
  assign request_bank[ACCESS] = cs_chid[0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load_arrive[s]) begin
        load_chid_held[s] <= load_chid;
        load_satisfied_held[s] <= load_satisfied;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= '0;
      save_pending <= '0;
      doorbell_pending <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (load_arrive[s]) begin
          load_pending[s] <= 1'b1;
        end else if (grant_slot[s]) begin
          load_pending[s] <= 1'b0;
        end
        if (save_req[s] && !save_pending[s]) begin
          save_pending[s] <= 1'b1;
        end else if (save_ack[s]) begin
          save_pending[s] <= 1'b0;
        end
      end
      if (arrive[DOORBELL]) begin
        doorbell_pending <= 1'b1;
      end else if (dbq_ready) begin
        doorbell_pending <= 1'b0;
      end
      if (arrive[ACCESS]) begin
        access_pending <= 1'b1;
      end else if (grant_access != 2'b00) begin
        access_pending <= 1'b0;
      end
    end
  end

  // ARRIVAL ORDER
  // Requests that arrive at one edge are ordered by index. Pairs that are not both pending hold no meaning.
  for (genvar i = 0; i < REQUESTERS; i++) begin : g_row
    for (genvar j = i + 1; j < REQUESTERS; j++) begin : g_column
      localparam int PAIR = i * REQUESTERS - i * (i + 1) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (arrive[j]) begin
          order[PAIR] <= 1'b1;
        end else if (arrive[i]) begin
          order[PAIR] <= 1'b0;
        end
      end

      assign ahead[i][j] = order[PAIR];
      assign ahead[j][i] = !order[PAIR];
    end
    assign ahead[i][i] = 1'b1;
  end

  // OLDEST REQUEST PER BANK
  for (genvar b = 0; b < 2; b++) begin : g_pick
    assign in_bank[b] = pending & (b == 0 ? ~request_bank : request_bank);

    for (genvar i = 0; i < REQUESTERS; i++) begin : g_requester
      assign oldest[b][i] = in_bank[b][i] && ((~in_bank[b] | ahead[i]) == '1);
    end

    // A load bypasses the queue when its bank is idle, so that its address reaches the bank at the next edge
    assign bypass[b] = !reset && load_valid && load_chid[0] == 1'(b) && in_bank[b] == '0 && !rmw_valid[b];
    assign oldest_load[b] = (oldest[b][SLOTS-1:0] & load_pending) != '0;
  end

  // FILL PORT
  // One load a cycle can fill. A bypass load takes it first, then the banks alternate.
  assign load_allowed[0] = bypass == 2'b00 && (!oldest_load[1] || !load_turn);
  assign load_allowed[1] = bypass == 2'b00 && (!oldest_load[0] || load_turn);

  for (genvar b = 0; b < 2; b++) begin : g_grant
    // The oldest request waits while the bank writes back or while its load has no fill port
    assign grant[b] = (rmw_valid[b] || (oldest_load[b] && !load_allowed[b])) ? '0 : oldest[b];
    assign grant_load[b] = (grant[b][SLOTS-1:0] & load_pending) != '0;
    assign grant_doorbell[b] = grant[b][DOORBELL];
    assign grant_access[b] = grant[b][ACCESS];
  end

  assign dbq_ready = grant_doorbell != 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_turn <= 1'b0;
    end else if (bypass == 2'b00 && oldest_load == 2'b11) begin
      load_turn <= !load_turn;
    end
  end

  // BANK CONTROL
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0]  grant_entry;
    logic [63:0] save_word;
    logic        grant_save;
    logic        access_lo;
    logic        access_hi;
    logic [63:0] merge_lo;
    logic [63:0] merge_hi;

    always_comb begin
      grant_entry = '0;
      save_word = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (grant[b][s]) begin
          grant_entry = grant_entry | slot_chid[s][8:1];
          save_word = save_word | {save_get[s], save_limit[s], save_slice[s]};
        end
      end
      if (grant[b][DOORBELL]) begin
        grant_entry = grant_entry | dbq_chid[8:1];
      end
      if (grant[b][ACCESS]) begin
        grant_entry = grant_entry | cs_chid[8:1];
      end
    end

    assign grant_save = (grant[b][SLOTS-1:0] & save_pending) != '0;
    assign access_lo = grant_access[b] && (!cs_write || !cs_hi);
    assign access_hi = grant_access[b] && (!cs_write || cs_hi);

    // WRITE-BACK DATA
    assign merge_lo = (rdata_lo[b] & ~cs_wmask) | (cs_wdata & cs_wmask);
    assign merge_hi = rmw_doorbell[b] ? {rdata_hi[b][63:24], bcast_put} : (rdata_hi[b] & ~cs_wmask) | (cs_wdata & cs_wmask);

    always_comb begin
      if (rmw_valid[b]) begin
        address[b] = rmw_entry[b];
      end else if (bypass[b]) begin
        address[b] = load_chid[8:1];
      end else begin
        address[b] = grant_entry;
      end
    end

    assign enable_lo[b] = bypass[b] || grant_load[b] || grant_save || access_lo || (rmw_valid[b] && !rmw_hi[b]);
    assign enable_hi[b] = bypass[b] || grant_load[b] || grant_doorbell[b] || access_hi || (rmw_valid[b] && rmw_hi[b]);
    assign write_lo[b] = grant_save || (rmw_valid[b] && !rmw_hi[b]);
    assign write_hi[b] = rmw_valid[b] && rmw_hi[b];
    assign wdata_lo[b] = rmw_valid[b] ? merge_lo : save_word;
    assign wdata_hi[b] = merge_hi;

    // Doorbells and register writes read at one edge and write back at the next
    always_ff @(posedge clk) begin
      if (reset) begin
        rmw_valid[b] <= 1'b0;
      end else begin
        rmw_valid[b] <= grant_doorbell[b] || (grant_access[b] && cs_write);
      end
    end

    always_ff @(posedge clk) begin
      rmw_hi[b] <= grant_doorbell[b] || cs_hi;
      rmw_doorbell[b] <= grant_doorbell[b];
      rmw_entry[b] <= grant_entry;
    end
  end

  // MACROS
  vh_ram_256x64 u_bank0_lo (
    .clk     (clk),
    .enable  (enable_lo[0]),
    .write   (write_lo[0]),
    .address (address[0]),
    .wdata   (wdata_lo[0]),
    .rdata   (rdata_lo[0])
  );

  vh_ram_256x64 u_bank0_hi (
    .clk     (clk),
    .enable  (enable_hi[0]),
    .write   (write_hi[0]),
    .address (address[0]),
    .wdata   (wdata_hi[0]),
    .rdata   (rdata_hi[0])
  );

  vh_ram_256x64 u_bank1_lo (
    .clk     (clk),
    .enable  (enable_lo[1]),
    .write   (write_lo[1]),
    .address (address[1]),
    .wdata   (wdata_lo[1]),
    .rdata   (rdata_lo[1])
  );

  vh_ram_256x64 u_bank1_hi (
    .clk     (clk),
    .enable  (enable_hi[1]),
    .write   (write_hi[1]),
    .address (address[1]),
    .wdata   (wdata_hi[1]),
    .rdata   (rdata_hi[1])
  );

  // FILL
  // fill_* is valid in the cycle after the bank read, straight from the macro outputs.
  // fill_bank has a reset so that the fill outputs are never unknown in a netlist run from power-up.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      fill_valid <= bypass != 2'b00 || grant_load != 2'b00;
      fill_bank <= bypass[1] || (grant_load[1] && bypass == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (bypass != 2'b00) begin
      fill_slot <= load_slot;
      fill_chid <= load_chid;
      fill_satisfied <= load_satisfied;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (grant_slot[s] && load_pending[s]) begin
          fill_slot <= SLOT_W'(s);
          fill_chid <= load_chid_held[s];
          fill_satisfied <= load_satisfied_held[s];
        end
      end
    end
  end

  // A doorbell holds its bank for its read and its write edges, and a fill is read straight from the bank,
  // so no broadcast for the filled chid can fall between the bank read and the fill cycle.
  assign fill_get = fill_bank ? rdata_lo[1][63:40] : rdata_lo[0][63:40];
  assign fill_limit = fill_bank ? rdata_lo[1][39:16] : rdata_lo[0][39:16];
  assign fill_slice = fill_bank ? rdata_lo[1][15:0] : rdata_lo[0][15:0];
  assign fill_base = fill_bank ? rdata_hi[1][63:24] : rdata_hi[0][63:24];
  assign fill_put = fill_bank ? rdata_hi[1][23:0] : rdata_hi[0][23:0];

  always_ff @(posedge clk) begin
    if (!reset && fill_valid && bcast_valid) begin
      assert (bcast_chid != fill_chid);
    end
  end

  // BROADCAST
  // Valid in the write-back cycle of a doorbell, whose closing edge writes the new PUT
  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= dbq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (dbq_ready) begin
      bcast_chid <= dbq_chid;
      bcast_put <= dbq_put;
    end
  end

  // REGISTER ACCESS RESULT
  // cs_done is high in the cycle after the bank read. A read returns both halves in that cycle, and a write lands at its closing edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      cs_done <= 1'b0;
    end else begin
      cs_done <= grant_access != 2'b00;
    end
  end

  assign cs_rdata = cs_chid[0] ? {rdata_hi[1], rdata_lo[1]} : {rdata_hi[0], rdata_lo[0]};

endmodule
