module tic_lane (clk_a, d, q);
  input clk_a;
  input d;
  output q;
  wire clk_buf;
  wire n1;
  BUFx4_ASAP7_75t_R u_clk_buf (.A(clk_a), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_buf), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_buf), .D(n1), .QN(q));
endmodule
