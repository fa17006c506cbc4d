module tic_lane (clk_a, clk_b, d, q);
  input clk_a;
  input clk_b;
  input d;
  output q;
  wire clk_core;
  wire clk_buf;
  wire n1;
  wire side_a;
  wire side_b;
  OR2x2_ASAP7_75t_R u_clk_join (.A(clk_a), .B(clk_b), .Y(clk_core));
  BUFx4_ASAP7_75t_R u_clk_buf (.A(clk_core), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_R \u_clk_mux.a1_reg  (.CLK(clk_a), .D(d), .QN(side_a));
  DFFHQNx1_ASAP7_75t_R \u_clk_mux.b1_reg  (.CLK(clk_b), .D(d), .QN(side_b));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_buf), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_buf), .D(n1), .QN(q));
endmodule
