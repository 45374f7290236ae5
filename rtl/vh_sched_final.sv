// Final pick stage: the highest priority among the group winners, then the first that lies after its pointer.
module vh_sched_final #(
  parameter int WIDTH = 16,
  parameter int INDEX_W = 4
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [WIDTH-1:0]       priority_high,
  input  logic [WIDTH-1:0]       priority_low,
  input  logic [WIDTH-1:0]       after,            // the winner lies after its level's pointer
  output logic                   found,
  output logic [1:0]             level,
  output logic [WIDTH-1:0]       onehot,
  output logic [INDEX_W-1:0]     index
);

  // HIGHEST PRIORITY
  logic [WIDTH-1:0] high_requests;
  logic [WIDTH-1:0] candidate;

  assign level[1] = |(request & priority_high);
  assign high_requests = request & (priority_high | {WIDTH{~level[1]}});
  assign level[0] = level[1] ? |(request & priority_high & priority_low) : |(request & priority_low);
  assign candidate = high_requests & (priority_low | {WIDTH{~level[0]}});
  assign found = |request;

  // FIRST SET BIT
  // The tree of vh_sched_pick over {candidate, candidate & after}.
  logic [INDEX_W-1:0] position;

  always_comb begin
    logic [2*WIDTH-1:0]              any;
    logic [2*WIDTH-1:0][INDEX_W:0]   node_position;
    any = {candidate, candidate & after};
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

  always_comb begin
    onehot = '0;
    onehot[index] = found;
  end

endmodule
