// Group pick stage: the highest priority among the requests, then the first after that priority's pointer.
module vh_sched_pick #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = 5
) (
  input  logic [WIDTH-1:0]          request,
  input  logic [WIDTH-1:0]          priority_high,
  input  logic [WIDTH-1:0]          priority_low,
  input  logic [3:0][INDEX_W-1:0]   pointer_index,    // per level: the pointer's position
  input  logic [3:0]                pointer_below,    // per level: every position is after the pointer
  input  logic [3:0]                pointer_here,     // per level: positions after pointer_index are
  output logic                      found,
  output logic                      found_after,      // the pick lies after the pointer
  output logic [1:0]                level,
  output logic [INDEX_W-1:0]        index
);

  // HIGHEST PRIORITY
  // The high bit is chosen first, then the low bit among the requests left. Both OR trees
  // for the low bit run beside the one for the high bit, which picks between them.
  logic [WIDTH-1:0] high_requests;
  logic [WIDTH-1:0] candidate;

  assign level[1] = |(request & priority_high);
  assign high_requests = request & (priority_high | {WIDTH{~level[1]}});
  assign level[0] = level[1] ? |(request & priority_high & priority_low) : |(request & priority_low);
  assign candidate = high_requests & (priority_low | {WIDTH{~level[0]}});
  assign found = |request;

  // ROUND ROBIN
  // The first candidate after the pointer, else the first candidate. The pointer of the
  // chosen level is selected first and compared, in place of a selected mask.
  logic [INDEX_W-1:0] level_index;
  logic [WIDTH-1:0]   after;
  logic [WIDTH-1:0]   upper;

  assign level_index = pointer_index[level];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after[i] = pointer_below[level] | (pointer_here[level] & (INDEX_W'(i) > level_index));
    end
  end

  assign upper = candidate & after;
  assign found_after = |upper;

  // FIRST SET BIT
  // A binary tree over {candidate, upper}: each node keeps the position from its lower half
  // when that half has a bit, else the position from its upper half.
  logic [INDEX_W-1:0] position;    // the tree's top bit only tells which half held it

  always_comb begin
    logic [2*WIDTH-1:0]              any;
    logic [2*WIDTH-1:0][INDEX_W:0]   node_position;
    any = {candidate, upper};
    node_position = '0;
    for (int j = 0; j <= INDEX_W; j++) begin
      for (int n = 0; n < (WIDTH >> j); n++) begin
        node_position[n] = any[2*n] ? node_position[2*n] : (node_position[2*n+1] | ((INDEX_W+1)'(1) << j));
        any[n] = any[2*n] | any[2*n+1];
      end
    end
    position = node_position[0][INDEX_W-1:0];
  end

  assign index = position & {INDEX_W{found}};

endmodule
