// Parked entries: the acquire of up to 8 parked channels, compared with every release until the channel's next load or disable.
module vh_park
  import vh_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // RELEASE PORT FLOPS
  input  logic                   release_valid,
  input  logic [47:2]            release_addr,
  input  logic [31:0]            release_value,

  // PARK
  input  logic                   park_valid,
  input  logic [8:0]             park_chid,
  input  logic [47:2]            park_addr,
  input  logic [31:0]            park_target,
  input  logic                   park_geq,

  // DISABLE
  input  logic                   disable_valid,
  input  logic [8:0]             disable_chid,

  // LOAD
  input  logic                   fill_valid,
  input  logic [SLOT_W-1:0]      fill_slot,
  input  logic [8:0]             fill_chid,
  output logic                   take_valid,
  output logic [47:2]            take_addr,
  output logic [31:0]            take_target,
  output logic                   take_geq,
  output logic [SLOTS-1:0]       take_seen
);

  localparam int ENTRY_W = $clog2(PARK_ENTRIES);

  // ENTRIES
  logic [PARK_ENTRIES-1:0]        valid;
  logic [PARK_ENTRIES-1:0][8:0]   chid;
  logic [PARK_ENTRIES-1:0][47:2]  addr;
  logic [PARK_ENTRIES-1:0][31:0]  target;
  logic [PARK_ENTRIES-1:0]        geq;
  logic [PARK_ENTRIES-1:0]        seen;
  logic [PARK_ENTRIES-1:0]        hit;

  always_comb begin
    for (int e = 0; e < PARK_ENTRIES; e++) begin
      hit[e] = valid[e] & release_valid & (release_addr == addr[e]) & acquire_passes(geq[e], release_value, target[e]);
    end
  end

  // FREE ENTRY
  logic [PARK_ENTRIES-1:0] free_onehot;
  logic                    park_hit;

  always_comb begin
    free_onehot = '0;
    for (int e = PARK_ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_onehot = '0;
        free_onehot[e] = 1'b1;
      end
    end
  end

  // The slot's monitor counted releases up to the cycle before this one, so the release in the
  // port flops now is compared here
  assign park_hit = release_valid & (release_addr == park_addr) & acquire_passes(park_geq, release_value, park_target);

  // TAKE AT THE LOAD
  // The loading slot arms its monitor from the next edge with the entry's acquire. The entry
  // stays one cycle more and hands its seen bit, which then covers the release of the load
  // cycle, to that slot.
  logic [PARK_ENTRIES-1:0] take_onehot;
  logic                    hand_valid;
  logic [ENTRY_W-1:0]      hand_entry;
  logic [SLOT_W-1:0]       hand_slot;
  logic [ENTRY_W-1:0]      take_entry;

  always_comb begin
    take_onehot = '0;
    take_entry = '0;
    for (int e = 0; e < PARK_ENTRIES; e++) begin
      take_onehot[e] = fill_valid & valid[e] & (chid[e] == fill_chid) & ~(hand_valid & (hand_entry == ENTRY_W'(e)));
      if (take_onehot[e]) begin
        take_entry = ENTRY_W'(e);
      end
    end
  end

  always_comb begin
    take_addr = '0;
    take_target = '0;
    take_geq = 1'b0;
    for (int e = 0; e < PARK_ENTRIES; e++) begin
      take_addr = take_addr | (addr[e] & {46{take_onehot[e]}});
      take_target = take_target | (target[e] & {32{take_onehot[e]}});
      take_geq = take_geq | (geq[e] & take_onehot[e]);
    end
  end

  assign take_valid = |take_onehot;

  always_comb begin
    take_seen = '0;
    for (int s = 0; s < SLOTS; s++) begin
      take_seen[s] = hand_valid & (hand_slot == SLOT_W'(s)) & seen[hand_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hand_valid <= 1'b0;
    end else begin
      hand_valid <= take_valid;
    end
    hand_entry <= take_entry;
    hand_slot <= fill_slot;
  end

  // ENTRY UPDATE
  // A park at an edge wins over a disable of the same channel at that edge, as the parked bit does.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < PARK_ENTRIES; e++) begin
        if (park_valid && free_onehot[e]) begin
          valid[e] <= 1'b1;
        end else if ((hand_valid && hand_entry == ENTRY_W'(e)) || (disable_valid && chid[e] == disable_chid)) begin
          valid[e] <= 1'b0;
        end
      end
    end
    for (int e = 0; e < PARK_ENTRIES; e++) begin
      if (park_valid && free_onehot[e]) begin
        chid[e] <= park_chid;
        addr[e] <= park_addr;
        target[e] <= park_target;
        geq[e] <= park_geq;
        seen[e] <= park_hit;
      end else if (hit[e]) begin
        seen[e] <= 1'b1;
      end
    end
  end

  // One entry per channel: a channel parks only from a slot, and its entry goes at its load or
  // disable. A park takes an entry whenever one is free; with all 8 in use the channel is parked
  // without one and no entry changes.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(park_valid && !(&valid) && !(|free_onehot)));
      assert (!(park_valid && (&valid) && (|free_onehot)));
      for (int e = 0; e < PARK_ENTRIES; e++) begin
        assert (!(park_valid && valid[e] && chid[e] == park_chid));
      end
    end
  end

endmodule
