// Core reset synchronizer against the rule that every register taking the
// core reset takes it at the same clock edge.
//
// +level=sync: tic_rst_sync alone, driving a bank of counters whose reset
// arrives through delays spread over most of a clock period, as the reset
// net spreads it in the layout. The raw reset falls and rises at random
// phases, also in a pulse shorter than a cycle. The synchronized reset must
// change only at a rising clock edge, assert at the first edge after the
// fall and release at the third edge with the raw reset high, and the
// counters must stay equal.
//
// +level=top: tic_top, whose core reset and each lane's must change only at
// a rising edge of the core clock that takes it, and whose register port
// reset asserts at once.
`timescale 1ps / 1ps

module reset_edge_monitor #(parameter string NAME = "reset") (
  input logic clk,
  input logic raw_n,
  input logic sync_n,
  input logic judge
);
  realtime last_edge = -1.0;
  int      edges_since_fall = 0;
  int      edges_high = 0;
  int      errors = 0;
  int      assertions = 0;
  int      releases = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
    edges_since_fall++;
    if (raw_n === 1'b1) edges_high++;
  end

  always @(negedge raw_n) edges_since_fall = 0;
  always @(posedge raw_n) edges_high = 0;

  always @(sync_n) begin
    if (judge) begin
      if ($realtime != last_edge) begin
        $display("FAIL %s changed to %b at %0t ps, away from a rising clock edge (last at %0t ps)",
                 NAME, sync_n, $realtime, last_edge);
        errors++;
      end
      if (sync_n === 1'b0) begin
        assertions++;
        if (edges_since_fall != 1) begin
          $display("FAIL %s asserted at edge %0d after the raw reset fell, not the first", NAME,
                   edges_since_fall);
          errors++;
        end
      end else if (sync_n === 1'b1) begin
        releases++;
        if (edges_high != 3) begin
          $display("FAIL %s released at edge %0d with the raw reset high, not the third (at %0t ps)", NAME, edges_high, $realtime);
          errors++;
        end
      end else begin
        $display("FAIL %s is unknown at %0t ps", NAME, $realtime);
        errors++;
      end
    end
  end
endmodule

module core_reset_tb;

  localparam int NREG = 16;
  localparam int SPREAD_PS = 60;   // NREG x 60 ps = 960 ps, under the 1,000 ps period

  string level;
  int    seed = 1;
  int    errors = 0;

  task automatic fail(input string what);
    $display("FAIL %s (at %0t ps)", what, $time);
    errors++;
  endtask

  // CLOCKS
  logic clk_a = 1'b1;
  logic clk_b = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  always #500 clk_a = ~clk_a;
  always #10000 cfg_clk = ~cfg_clk;
  always #5000 scan_clk = ~scan_clk;
  initial begin
    #300;
    forever begin
      clk_b = 1'b1;
      #625;
      clk_b = 1'b0;
      #625;
    end
  end

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic judge = 1'b0;

  // SYNCHRONIZER AND A BANK OF REGISTERS WITH SPREAD RESET ARRIVAL
  logic            sync_n;
  logic [NREG-1:0] arrival_n;
  logic [7:0]      count [NREG];

  tic_rst_sync u_sync (
    .clk        (clk_a),
    .rst_n      (rst_n),
    .rst_n_sync (sync_n)
  );

  for (genvar i = 0; i < NREG; i++) begin : g_bank
    assign #(i * SPREAD_PS) arrival_n[i] = sync_n;
    always_ff @(posedge clk_a) begin
      if (!arrival_n[i]) count[i] <= 8'd0;
      else count[i] <= count[i] + 8'd1;
    end
  end

  reset_edge_monitor #(.NAME("tic_rst_sync output")) m_sync (
    .clk (clk_a), .raw_n (rst_n), .sync_n (sync_n), .judge (judge && level == "sync"));

  always @(negedge clk_a) begin
    if (judge && level == "sync") begin
      for (int i = 1; i < NREG; i++) begin
        if (count[i] !== count[0]) begin
          fail($sformatf("register %0d (reset %0d ps late) holds %0d where register 0 holds %0d: the reset acted at different edges",
                         i, i * SPREAD_PS, count[i], count[0]));
          break;
        end
      end
    end
  end

  // WHOLE TOP
  logic [111:0] cor_data;
  logic         cor_valid;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  tic_top dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .adc_data  (96'd0),
    .adc_valid (1'b0),
    .cor_data  (cor_data),
    .cor_valid (cor_valid),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (16'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  logic judge_top;
  assign judge_top = judge && level == "top";

  reset_edge_monitor #(.NAME("top core reset")) m_top (
    .clk (dut.core_clk), .raw_n (rst_n), .sync_n (dut.core_rst_n), .judge (judge_top));
  reset_edge_monitor #(.NAME("lane 0 core reset")) m_lane0 (
    .clk (dut.u_lane0.clk), .raw_n (rst_n), .sync_n (dut.u_lane0.rst_n_sync), .judge (judge_top));
  reset_edge_monitor #(.NAME("lane 1 core reset")) m_lane1 (
    .clk (dut.u_lane1.clk), .raw_n (rst_n), .sync_n (dut.u_lane1.rst_n_sync), .judge (judge_top));
  reset_edge_monitor #(.NAME("lane 2 core reset")) m_lane2 (
    .clk (dut.u_lane2.clk), .raw_n (rst_n), .sync_n (dut.u_lane2.rst_n_sync), .judge (judge_top));
  reset_edge_monitor #(.NAME("lane 3 core reset")) m_lane3 (
    .clk (dut.u_lane3.clk), .raw_n (rst_n), .sync_n (dut.u_lane3.rst_n_sync), .judge (judge_top));
  reset_edge_monitor #(.NAME("lane 4 core reset")) m_lane4 (
    .clk (dut.u_lane4.clk), .raw_n (rst_n), .sync_n (dut.u_lane4.rst_n_sync), .judge (judge_top));
  reset_edge_monitor #(.NAME("lane 5 core reset")) m_lane5 (
    .clk (dut.u_lane5.clk), .raw_n (rst_n), .sync_n (dut.u_lane5.rst_n_sync), .judge (judge_top));
  reset_edge_monitor #(.NAME("lane 6 core reset")) m_lane6 (
    .clk (dut.u_lane6.clk), .raw_n (rst_n), .sync_n (dut.u_lane6.rst_n_sync), .judge (judge_top));
  reset_edge_monitor #(.NAME("lane 7 core reset")) m_lane7 (
    .clk (dut.u_lane7.clk), .raw_n (rst_n), .sync_n (dut.u_lane7.rst_n_sync), .judge (judge_top));

  // The register port's reset asserts at once.
  always @(negedge cfg_rst_n) begin
    #1;
    if (judge_top && dut.port_rst_n !== 1'b0) fail("the register port's reset did not assert at once");
  end

  // STIMULUS
  // Falls and rises land a whole number of ps off every clock edge, and a
  // pulse of 1 ps ends before the next edge, so that no change meets an edge
  // in the same time step.
  function automatic int phase();
    int value;
    value = $urandom_range(1, 998);
    if (value == 500) value = 499;
    return value;
  endfunction

  task automatic wait_phase();
    @(posedge clk_a);
    #(phase());
  endtask

  int iterations;
  int pulses;

  initial begin
    if (!$value$plusargs("level=%s", level)) level = "";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (level != "sync" && level != "top") begin
      $display("FAIL core_reset_tb: give +level=sync or +level=top");
      $finish;
    end
    // power-on reset, both clocks running
    repeat (20) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_phase();
    rst_n = 1'b1;
    repeat (10) @(posedge clk_a);
    judge = 1'b1;
    iterations = (level == "sync") ? 200 : 24;
    pulses = 0;
    for (int i = 0; i < iterations; i++) begin
      repeat ($urandom_range(4, 20)) @(posedge clk_a);
      #(phase());
      if (level == "sync" && i % 4 == 3) begin
        // a pulse shorter than a cycle, between two edges
        rst_n = 1'b0;
        #(1);
        rst_n = 1'b1;
        pulses++;
        @(posedge clk_a);
        #1;
        if (sync_n !== 1'b0) fail("a reset pulse shorter than a cycle did not assert the synchronized reset");
      end else begin
        rst_n = 1'b0;
        if (level == "top" && i % 3 == 0) cfg_rst_n = 1'b0;
        repeat ($urandom_range(3, 12)) @(posedge clk_a);
        #(phase());
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
    end
    repeat (12) @(posedge clk_a);
    judge = 1'b0;
    errors += m_sync.errors + m_top.errors + m_lane0.errors + m_lane1.errors + m_lane2.errors + m_lane3.errors
              + m_lane4.errors + m_lane5.errors + m_lane6.errors + m_lane7.errors;
    if (level == "sync" && m_sync.assertions != iterations) begin
      fail($sformatf("%0d assertions seen for %0d resets", m_sync.assertions, iterations));
    end
    if (level == "top" && (m_top.assertions != iterations || m_lane7.assertions != iterations)) begin
      fail($sformatf("%0d and %0d assertions seen at the top and lane 7 for %0d resets", m_top.assertions,
                     m_lane7.assertions, iterations));
    end
    if (errors == 0) begin
      $display("PASS core_reset_tb: level %s, %0d resets (%0d shorter than a cycle), seed %0d", level, iterations,
               pulses, seed);
    end else begin
      $display("FAIL core_reset_tb: level %s, %0d errors", level, errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL core_reset_tb: watchdog");
    $finish;
  end

endmodule
