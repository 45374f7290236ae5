// Single-port 256 x 128 memory, one watch way.
module vh_ram_256x128 (
  input  logic         clk,
  input  logic         enable,   // read or write at this edge
  input  logic         write,    // write when enable is 1
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata     // valid in the cycle after the read edge
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
