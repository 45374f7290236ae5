module violet_host (
  input  logic         clk,
  input  logic         regclk,
  input  logic         rel_valid,
  input  logic [1:0]   rel_addr,
  input  logic [1:0]   ft_in,
  output logic [1:0]   ft_out,
  output logic         hub_req_valid,
  input  logic         hub_req_ready,
  input  logic         hub_rsp_valid,
  output logic         disp_valid,
  input  logic         db_valid,
  input  logic         reg_req
);
endmodule
