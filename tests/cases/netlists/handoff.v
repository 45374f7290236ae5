module violet_host (clk,
    db_ready,
    db_chid,
    ft_in,
    ft_out);
 input clk;
 output db_ready;
 input [1:0] db_chid;
 input [0:0] ft_in;
 output [0:0] ft_out;

 wire _01_;
 wire \u_ft.stage1[0] ;
 wire \u_db.chid[1] ;

 DFFHQNx1_ASAP7_75t_L \u_db.ready$_DFF_P_  (.CLK(clk),
    .D(_01_),
    .QN(db_ready));
 AND2x2_ASAP7_75t_R _1_ (.A(db_chid[0]),
    .B(\u_db.chid[1] ),
    .Y(_01_));
 BUFx2_ASAP7_75t_R port_buffer1 (.A(db_chid[1]),
    .Y(\u_db.chid[1] ));
 DFFHQNx1_ASAP7_75t_L \u_ft.stage1[0]$_DFF_P_  (.CLK(clk),
    .D(ft_in[0]),
    .QN(\u_ft.stage1[0] ));
 INVx1_ASAP7_75t_R _2_ (.A(\u_ft.stage1[0] ),
    .Y(ft_out[0]));
endmodule
