// Feedthrough of the hub return bus: two stations of 576 flops.
module vh_ft (
  input  logic         clk,
  input  logic [575:0] ft_in,
  output logic [575:0] ft_out
);

  // No enable, reset or clock gate, so the latency is two edges in every cycle
  logic [575:0] stage1;   // band under the north pins
  logic [575:0] stage2;   // band above the south pins

  always_ff @(posedge clk) begin
    stage1 <= ft_in;
    stage2 <= stage1;
  end

  assign ft_out = stage2;

endmodule
