// Two-flop reset synchroniser with an active-high output.
module vh_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // Both flops sample rst_n on the clock, because the scan flops of the library have no asynchronous reset.
  // reset therefore rises two edges after rst_n falls and falls two edges after it rises.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = !stage2;

endmodule
