module violet_host (clk, db_ready, db_chid, ft_in, ft_out);
 input clk;
 output db_ready;
 input [1:0] db_chid;
 input [0:0] ft_in;
 output [0:0] ft_out;
 wire u_db\.chid\[1\];
 wire u_ft\.stage1\[0\];
 wire n1;
 wire _01_;
 assign n1 = _01_;
 INVx1_ASAP7_75t_R _2_ (.Y(ft_out[0]), .A(u_ft\.stage1\[0\]));
 DFFHQNx1_ASAP7_75t_L u_ft\.stage1\[0\]\$_DFF_P_ (.CLK(clk), .D(ft_in[0]), .QN(u_ft\.stage1\[0\]));
 BUFx2_ASAP7_75t_R port_buffer1 (.A(db_chid[1]), .Y(u_db\.chid\[1\]));
 AND2x2_ASAP7_75t_R _1_ (.A(u_db\.chid\[1\]), .B(db_chid[0]), .Y(n1));
 DFFHQNx1_ASAP7_75t_L u_db\.ready\$_DFF_P_ (.CLK(clk), .D(_01_), .QN(db_ready));
endmodule
