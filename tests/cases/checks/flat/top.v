module tic_top (clk_a, d, q0, q1);
  input clk_a;
  input d;
  output q0;
  output q1;
  wire clk_top;
  wire n0;
  BUFx4_ASAP7_75t_R u_clk_buf (.A(clk_a), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_R u_in_reg (.CLK(clk_top), .D(d), .QN(n0));
  tic_lane u_lane0 (.clk_a(clk_top), .d(n0), .q(q0));
  tic_lane u_lane1 (.clk_a(clk_top), .d(n0), .q(q1));
endmodule
