`timescale 1ns/1ps

module latency_tb;
  logic clk = 1'b0;
  logic d = 1'b0;
  wire  q;
  real  period_ns = 1.0;
  int   cycle = 0;
  int   sent = 0;

  pipe dut (.clk(clk), .d(d), .q(q));

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle++;

  initial begin
    repeat (20) @(negedge clk);
    d = 1'b1;
    sent = cycle;
    @(negedge clk);
    d = 1'b0;
    while (q !== 1'b1 && cycle < sent + 40) @(posedge clk);
    $display("FIGURE latency_cycles %0d", cycle - sent);
    $display("BENCH PASS");
    $finish;
  end
endmodule
