module scan_mini (scan_clk, scan_en, test_mode, scan_in, scan_out, d);
  input scan_clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire clk;
  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b1;
  wire b2;
  wire [63:0] store_data;
  BUFx4_ASAP7_75t_R u_clk_buf (.A(scan_clk), .Y(clk));
  SDFHx1_ASAP7_75t_R \u_a.r_reg[0] (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L \u_a.r_reg[1] (.CLK(clk), .D(d), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx2_ASAP7_75t_SL u_a_last (.CLK(clk), .D(d), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx1_ASAP7_75t_R u_b0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(d), .SE(scan_en), .SI(b0), .QN(b1));
  SDFLx1_ASAP7_75t_R u_b_fall (.CLK(clk), .D(d), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_R u_out0 (.A(a2), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R u_out1 (.A(b2), .Y(scan_out[1]));
  fakeram7_128x64 u_store (.rd_out(store_data), .addr_in(7'd0), .we_in(1'b0), .wd_in(64'd0),
    .clk(clk), .ce_in(test_mode));
endmodule
