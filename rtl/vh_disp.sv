// Dispatch: FIFO read ports, two head registers a slot, round-robin pick, east skid buffer.
module vh_disp
  import vh_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // FIFO PORTS
  input  logic [SLOTS-1:0]              fifo_push,
  output logic [SLOTS-1:0]              fifo_ren,
  output logic [SLOTS-1:0][FIFO_AW-1:0] fifo_raddr,
  input  logic [SLOTS-1:0][63:0]        fifo_rdata,
  output logic [SLOTS-1:0]              fifo_pop,

  // DISPATCH PORT
  output logic                          disp_valid,
  input  logic                          disp_ready,
  output logic [63:0]                   disp_data
);

  // PER-SLOT STATE
  logic [SLOTS-1:0][FIFO_AW:0]   stored;        // entries in the macro, not yet read
  logic [SLOTS-1:0]              reading;       // read data arrives at the next edge
  logic [SLOTS-1:0][1:0][63:0]   head;
  logic [SLOTS-1:0][1:0]         head_valid;
  logic [SLOTS-1:0]              head_out;      // older head register
  logic [SLOTS-1:0]              head_in;       // register that takes the next read
  logic [SLOTS-1:0]              ready_head;
  logic [SLOTS-1:0]              pick;
  logic                          buffer_full;   // second skid entry in use

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready_head[s] = head_valid[s][head_out[s]];
    end
  end

  // ROUND-ROBIN PICK
  logic [SLOTS-1:0] last_pick;   // one-hot, slot picked last

  always_comb begin
    logic [2*SLOTS-1:0] doubled;
    logic [2*SLOTS-1:0] after_last;
    logic [2*SLOTS-1:0] first;

    // Slots after the last pick come first, then the rest in slot order
    doubled = {ready_head, ready_head};
    after_last = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < i; j++) begin
        after_last[i] = after_last[i] | last_pick[j];
      end
    end
    for (int i = SLOTS; i < 2 * SLOTS; i++) begin
      after_last[i] = 1'b1;
    end
    first = doubled & after_last;
    first = first & ~(first - 1'b1);
    pick = buffer_full ? '0 : (first[SLOTS-1:0] | first[2*SLOTS-1:SLOTS]);
  end

  assign fifo_pop = pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pick <= {1'b1, {(SLOTS-1){1'b0}}};
    end else if (|pick) begin
      last_pick <= pick;
    end
  end

  // FIFO READS
  // A read is issued while the heads and the read in flight hold fewer than
  // two entries after this cycle's pick, so one slot alone can send one
  // method a cycle.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] held;
      held = {1'b0, head_valid[s][0]} + {1'b0, head_valid[s][1]} + {1'b0, reading[s]};
      fifo_ren[s] = (stored[s] != '0) && ((held < 2'd2) || pick[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
      reading <= '0;
      fifo_raddr <= '0;
      head_valid <= '0;
      head_out <= '0;
      head_in <= '0;
    end else begin
      reading <= fifo_ren;
      for (int s = 0; s < SLOTS; s++) begin
        stored[s] <= stored[s] + {{FIFO_AW{1'b0}}, fifo_push[s]} - {{FIFO_AW{1'b0}}, fifo_ren[s]};
        if (fifo_ren[s]) begin
          fifo_raddr[s] <= fifo_raddr[s] + 1'b1;
        end
        if (reading[s]) begin
          head_valid[s][head_in[s]] <= 1'b1;
          head_in[s] <= ~head_in[s];
        end
        if (pick[s]) begin
          head_valid[s][head_out[s]] <= 1'b0;
          head_out[s] <= ~head_out[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reading[s]) begin
        head[s][head_in[s]] <= fifo_rdata[s];
      end
    end
  end

  // PICKED ENTRY
  logic [63:0] pick_data;
  logic        push;

  assign push = |pick;

  always_comb begin
    pick_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_data = pick_data | (head[s][head_out[s]] & {64{pick[s]}});
    end
  end

  // OUTPUT SKID BUFFER
  // disp_ready goes only into the buffer's own flops at the pins. The pick
  // waits on the registered fill, one entry ahead, so that a push and a pop in
  // every cycle keep one method a cycle flowing.
  logic        transfer;
  logic [63:0] spare_data;

  assign transfer = disp_valid & disp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      if (transfer) begin
        disp_valid <= buffer_full | push;
        buffer_full <= 1'b0;
      end else if (push) begin
        disp_valid <= 1'b1;
        buffer_full <= disp_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      disp_data <= buffer_full ? spare_data : pick_data;
    end else if (push && !disp_valid) begin
      disp_data <= pick_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && disp_valid && !transfer) begin
      spare_data <= pick_data;
    end
  end

endmodule
