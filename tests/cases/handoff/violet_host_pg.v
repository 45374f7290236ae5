module violet_host (clk,
    db_ready,
    regclk,
    rst_n,
    VDD,
    VSS,
    db_chid,
    ft_in,
    ft_out,
    hub_req_addr);
 input clk;
 output db_ready;
 input regclk;
 input rst_n;
 inout VDD;
 inout VSS;
 input [2:0] db_chid;
 input [1:0] ft_in;
 output [1:0] ft_out;
 output [7:5] hub_req_addr;

 wire _01_;

 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk),
    .D(_01_),
    .QN(db_ready),
    .VDD(VDD),
    .VSS(VSS));
endmodule
