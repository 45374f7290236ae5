// One pick stage: the highest priority among the requests, then the first after that priority's pointer.
module vh_sched_pick #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = 5
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [WIDTH-1:0]       priority_high,
  input  logic [WIDTH-1:0]       priority_low,
  input  logic [3:0][WIDTH-1:0]  pointer_mask,     // per level: positions after the pointer
  input  logic [3:0]             pointer_below,    // per level: every position is after the pointer
  input  logic [3:0]             pointer_here,     // per level: pointer_mask applies
  output logic                   found,
  output logic                   found_after,      // the pick lies after the pointer
  output logic [1:0]             level,
  output logic [WIDTH-1:0]       onehot,
  output logic [INDEX_W-1:0]     index
);

  // Lowest set bit; the OR of the bits below each position comes from a Sklansky prefix network
  function automatic logic [WIDTH-1:0] lowest_one(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] at_or_below;
    at_or_below = bits;
    for (int k = 0; (1 << k) < WIDTH; k++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i & (1 << k)) != 0) begin
          at_or_below[i] = at_or_below[i] | at_or_below[(i & ~((2 << k) - 1)) + (1 << k) - 1];
        end
      end
    end
    return bits & ~{at_or_below[WIDTH-2:0], 1'b0};
  endfunction

  // HIGHEST PRIORITY
  logic             has_level3;
  logic             has_level2;
  logic             has_level1;
  logic [WIDTH-1:0] candidate;

  assign has_level3 = |(request & priority_high & priority_low);
  assign has_level2 = |(request & priority_high & ~priority_low);
  assign has_level1 = |(request & ~priority_high & priority_low);
  assign level[1] = has_level3 | has_level2;
  assign level[0] = has_level3 | (~has_level2 & has_level1);
  assign candidate = request & ~(priority_high ^ {WIDTH{level[1]}}) & ~(priority_low ^ {WIDTH{level[0]}});
  assign found = |request;

  // ROUND ROBIN
  // The first candidate after the pointer, else the first candidate.
  logic [WIDTH-1:0] after;
  logic [WIDTH-1:0] upper;

  assign after = {WIDTH{pointer_below[level]}} | ({WIDTH{pointer_here[level]}} & pointer_mask[level]);
  assign upper = candidate & after;
  assign found_after = |upper;
  assign onehot = found_after ? lowest_one(upper) : lowest_one(candidate);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

endmodule
