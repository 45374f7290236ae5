// Method FIFO storage: one 128 x 64 two-port macro.
module vh_fifo_ram
  import vh_pkg::*;
(
  input  logic               clk,
  input  logic               wen,
  input  logic [FIFO_AW-1:0] waddr,
  input  logic [63:0]        wdata,
  input  logic               ren,
  input  logic [FIFO_AW-1:0] raddr,
  output logic [63:0]        rdata
);

  // Every write covers the whole entry, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (rdata),
    .wen_in    (wen),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
