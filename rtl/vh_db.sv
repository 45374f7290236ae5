// Doorbell port flops and a four-entry queue in front of channel state.
module vh_db
  import vh_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // DOORBELL PORT
  input  logic        db_valid,
  output logic        db_ready,
  input  logic [8:0]  db_chid,
  input  logic [23:0] db_put,

  // TO CHANNEL STATE
  output logic        dbq_valid,
  input  logic        dbq_ready,
  output logic [8:0]  dbq_chid,
  output logic [23:0] dbq_put
);

  localparam int DEPTH = 4;

  // PORT FLOPS
  logic        port_valid;   // a doorbell was accepted at the last edge
  logic [8:0]  port_chid;
  logic [23:0] port_put;
  logic        accept;

  assign accept = db_valid && db_ready;

  always_ff @(posedge clk) begin
    port_chid <= db_chid;
    port_put <= db_put;
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // QUEUE
  logic [DEPTH-1:0][8:0]  entry_chid;
  logic [DEPTH-1:0][23:0] entry_put;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;      // entries in the queue
  logic [2:0]             used;       // entries in the queue and the port flops
  logic [2:0]             used_next;
  logic                   pop;
  logic                   ready_flop;

  assign pop = dbq_valid && dbq_ready;
  assign used_next = used + 3'(accept) - 3'(pop);

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry_chid[tail] <= port_chid;
      entry_put[tail] <= port_put;
    end
  end

  // db_ready counts the port flops as taken, so an accepted doorbell always finds a free entry
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      used <= '0;
      ready_flop <= 1'b0;
    end else begin
      if (port_valid) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(port_valid) - 3'(pop);
      used <= used_next;
      ready_flop <= used_next < 3'(DEPTH);
    end
  end

  // No doorbell is taken from the first cycle of reset
  assign db_ready = ready_flop && !reset;

  assign dbq_valid = count != 3'd0;
  assign dbq_chid = entry_chid[head];
  assign dbq_put = entry_put[head];

endmodule
