// Clock mux that follows its select at once, so a switch can cut a pulse short.
module tic_clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic sel,
  input  logic rst_n,
  output logic clk_out,
  output logic on_b
);

  logic sel_eff;

  assign sel_eff = sel & rst_n;
  assign clk_out = test_mode ? scan_clk : (sel_eff ? clk_b : clk_a);
  assign on_b = sel_eff;

endmodule
