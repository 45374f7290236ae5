module violet_host(clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L \u_sched.state_reg  (.CLK(clk), .D(), .QN());
  BUFx2_ASAP7_75t_R \u_sched._0_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_R \u_sched._1_  (.A(clk), .Y());
  BUFx2_ASAP7_75t_SL \u_sched._2_  (.A(clk), .Y());
endmodule
