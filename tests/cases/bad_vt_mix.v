module violet_host(clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L \u_sched.state_reg[0]  (.CLK(clk), .D(), .QN());
  DFFHQNx1_ASAP7_75t_L \u_sched.state_reg[1]  (.CLK(clk), .D(), .QN());
  BUFx2_ASAP7_75t_R \u_sched._0_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_R \u_sched._1_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_R \u_sched._2_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_R \u_sched._3_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_R \u_sched._4_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_SL \u_sched._5_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_SL \u_sched._6_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_SL \u_sched._7_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_SL \u_sched._8_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_SL \u_sched._9_  (.A(clk), .Y());
endmodule
