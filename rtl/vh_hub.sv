// Hub port: request arbiter with its output skid buffer, and the return pipeline.
module vh_hub
  import vh_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // SLOT REQUESTS
  input  logic [SLOTS-1:0]       req_valid,
  input  logic [SLOTS-1:0][47:5] req_addr,
  input  logic [SLOTS-1:0][7:0]  req_tag,
  output logic [SLOTS-1:0]       req_grant,

  // HUB READ REQUEST
  output logic                   hub_req_valid,
  input  logic                   hub_req_ready,
  output logic [47:5]            hub_req_addr,
  output logic [7:0]             hub_req_tag,

  // HUB READ RETURN
  input  logic                   hub_rsp_valid,
  input  logic [7:0]             hub_rsp_tag,
  input  logic [255:0]           hub_rsp_data,

  // RETURN TO SLOTS
  output logic                   rsp_valid,
  output logic [7:0]             rsp_tag,
  output logic [255:0]           rsp_data
);

  // ROUND-ROBIN PICK
  logic [SLOTS-1:0] grant;
  logic [SLOTS-1:0] last_grant;      // one-hot, slot granted last
  logic             buffer_full;     // second skid entry in use
  logic [47:5]      pick_addr;
  logic [7:0]       pick_tag;
  logic             push;

  always_comb begin
    logic [2*SLOTS-1:0] doubled;
    logic [2*SLOTS-1:0] after_last;
    logic [2*SLOTS-1:0] first;

    // Requests after the last grant come first, then the rest in slot order
    doubled = {req_valid, req_valid};
    after_last = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < i; j++) begin
        after_last[i] = after_last[i] | last_grant[j];
      end
    end
    for (int i = SLOTS; i < 2 * SLOTS; i++) begin
      after_last[i] = 1'b1;
    end
    first = doubled & after_last;
    first = first & ~(first - 1'b1);
    grant = buffer_full ? '0 : (first[SLOTS-1:0] | first[2*SLOTS-1:SLOTS]);
  end

  assign req_grant = grant;
  assign push = |grant;

  always_comb begin
    pick_addr = '0;
    pick_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_addr = pick_addr | (req_addr[s] & {43{grant[s]}});
      pick_tag = pick_tag | (req_tag[s] & {8{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= {1'b1, {(SLOTS-1){1'b0}}};
    end else if (push) begin
      last_grant <= grant;
    end
  end

  // OUTPUT SKID BUFFER
  // hub_req_ready goes only into the buffer's own flops at the pins. The
  // arbiter grants by the registered fill, one entry ahead, so that a push and
  // a pop in every cycle keep one request a cycle flowing.
  logic        transfer;
  logic [47:5] spare_addr;
  logic [7:0]  spare_tag;

  assign transfer = hub_req_valid & hub_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hub_req_valid <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      if (transfer) begin
        hub_req_valid <= buffer_full | push;
        buffer_full <= 1'b0;
      end else if (push) begin
        hub_req_valid <= 1'b1;
        buffer_full <= hub_req_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      hub_req_addr <= buffer_full ? spare_addr : pick_addr;
      hub_req_tag <= buffer_full ? spare_tag : pick_tag;
    end else if (push && !hub_req_valid) begin
      hub_req_addr <= pick_addr;
      hub_req_tag <= pick_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (push && hub_req_valid && !transfer) begin
      spare_addr <= pick_addr;
      spare_tag <= pick_tag;
    end
  end

  // RETURN PIPELINE
  logic         port_valid;
  logic [7:0]   port_tag;
  logic [255:0] port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      port_valid <= hub_rsp_valid;
      rsp_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= hub_rsp_tag;
    port_data <= hub_rsp_data;
    rsp_tag <= port_tag;
    rsp_data <= port_data;
  end

endmodule
