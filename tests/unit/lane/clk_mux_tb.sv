// Clock mux testbench for pulse widths under switches, reversals and a reset mid-switch.
`timescale 1ps / 1ps

module clk_mux_tb;

  parameter int SEED = 1;
  parameter int TRIALS = 200;

  localparam realtime MIN_PULSE = 450;
  localparam realtime ORIGIN = 100_000;   // a common edge of both clocks

  // CLOCKS
  // clk_a rises on whole ns, clk_b at 0.30 ns and every 1.25 ns after it.
  logic clk_a = 1'b1;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;

  always #500 clk_a = ~clk_a;

  initial begin
    #300;
    forever begin
      clk_b = 1'b1;
      #625;
      clk_b = 1'b0;
      #625;
    end
  end

  always #5000 scan_clk = ~scan_clk;

  // DUT
  logic test_mode = 1'b0;
  logic sel = 1'b0;
  logic rst_n = 1'b0;
  logic clk_out;
  logic on_b;

  tic_clk_mux dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .sel       (sel),
    .rst_n     (rst_n),
    .clk_out   (clk_out),
    .on_b      (on_b)
  );

  // PULSE MONITOR
  realtime last_change = 0;
  bit      watching = 1'b0;
  int      short_pulses = 0;
  int      unknown = 0;
  int      phases = 0;

  always @(clk_out) begin
    if (watching) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        unknown++;
        $error("clk_out unknown at %0t", $realtime);
      end else if ($realtime - last_change < MIN_PULSE) begin
        short_pulses++;
        $error("clk_out %s phase of %0t ps ends at %0t", clk_out ? "low" : "high", $realtime - last_change, $realtime);
      end
      phases++;
    end
    last_change = $realtime;
  end

  // Counts rising edges of clk_out and of each input over a window and
  // requires the output to follow exactly one of them.
  task automatic expect_clock(string name, int expected_b, int expected_scan);
    int out_edges;
    int a_edges;
    int b_edges;
    int scan_edges;
    out_edges = 0;
    a_edges = 0;
    b_edges = 0;
    scan_edges = 0;
    fork
      begin
        #60_000;
      end
      forever @(posedge clk_out) out_edges++;
      forever @(posedge clk_a) a_edges++;
      forever @(posedge clk_b) b_edges++;
      forever @(posedge scan_clk) scan_edges++;
    join_any
    disable fork;
    if (expected_scan != 0) begin
      if (out_edges != scan_edges) begin
        $error("%s: %0d output edges, %0d of scan_clk", name, out_edges, scan_edges);
        short_pulses++;
      end
    end else if (out_edges != (expected_b != 0 ? b_edges : a_edges) || on_b !== (expected_b != 0)) begin
      $error("%s: %0d output edges, clk_a %0d, clk_b %0d, on_b %b", name, out_edges, a_edges, b_edges, on_b);
      short_pulses++;
    end
  endtask

  // RUN
  initial begin
    int seed;
    seed = SEED;
    void'($urandom(seed));

    // SETTLE ON CLK_A IN RESET
    #(ORIGIN - 20_000);
    rst_n = 1'b1;
    watching = 1'b1;
    #(20_000);

    // RESET DURING A SWITCH
    // Select to B at 0.5 ns and reset at 3.5 ns, while the switch is under way.
    #500;
    sel = 1'b1;
    #3000;
    rst_n = 1'b0;
    #15_000;
    expect_clock("reset during a switch to clk_b", 0, 0);
    #25_000;
    rst_n = 1'b1;
    #15_000;
    expect_clock("select held at clk_b after reset", 1, 0);

    // RANDOM SWITCHES
    // The select is reversed at random within a switch, and resets fall at random.
    for (int trial = 0; trial < TRIALS; trial++) begin
      #($urandom_range(20_000, 1));
      sel = ~sel;
      if ($urandom_range(1) == 1) begin
        #($urandom_range(8_000, 1));
        sel = ~sel;
      end
      if ($urandom_range(4) == 0) begin
        #($urandom_range(6_000, 1));
        rst_n = 1'b0;
        #($urandom_range(30_000, 1));
        rst_n = 1'b1;
      end
    end
    #30_000;
    expect_clock("after random switches", sel & rst_n, 0);

    // TEST CLOCK
    // test_mode is static in use and gates the clocks at once, so the phase
    // around each of its own edges is not checked.
    #($urandom_range(3_000, 1));
    watching = 1'b0;
    test_mode = 1'b1;
    #20_000;
    watching = 1'b1;
    #10_000;
    expect_clock("test mode", 0, 1);
    watching = 1'b0;
    test_mode = 1'b0;
    #20_000;
    watching = 1'b1;
    #10_000;
    expect_clock("back from test mode", sel & rst_n, 0);

    if (short_pulses != 0 || unknown != 0 || phases < 1000) begin
      $error("clk_mux_tb: %0d short or wrong, %0d unknown, %0d phases", short_pulses, unknown, phases);
      $fatal(1, "FAIL");
    end
    $display("clk_mux_tb: PASS, %0d output phases of at least %0t ps", phases, MIN_PULSE);
    $finish;
  end

endmodule
