`timescale 1ns/1fs

// Clock mode switches of tic_top under traffic, with every mux output watched.
module mode_switch_tb #(
  parameter real PERIOD_A  = 1.0,    // clk_a period of the speed grade, ns
  parameter real PERIOD_B  = 1.25,   // clk_b period of the speed grade, ns
  parameter real PHASE_B   = 0.3,    // clk_b start after clk_a, ns
  parameter real PHASE_CFG = 3.0,    // cfg_clk start, ns
  parameter int  SCENARIO  = 0,      // 0 switches A to B and back, 1 resets mid A to B, 2 resets mid B to A
  parameter real RESET_AT  = 0.5,    // reset after the first mux stops, ns
  parameter int  SEED      = 1
);

  localparam int  MUXES     = 9;
  localparam real MIN_PULSE = 0.450;
  localparam real MIN_GAP   = 0.64 * PERIOD_B;    // a low longer than either clock's low phase

  // DUT PORTS
  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [95:0]  adc_data = '0;
  logic         adc_valid = 1'b0;
  wire  [111:0] cor_data;
  wire          cor_valid;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  tic_top dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .cor_data  (cor_data),
    .cor_valid (cor_valid),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always @(scan_en) tic_tb_scan_pkg::scan_en = scan_en;

  // MUX OUTPUTS
  // Index 0 is the top's mux, 1 to 8 those of u_lane0 to u_lane7.
  wire [MUXES-1:0] mux_out;
  // PROBES

  // CLOCKS
  initial begin
    forever #(PERIOD_A / 2.0) clk_a = ~clk_a;
  end

  initial begin
    #(PHASE_B);
    forever #(PERIOD_B / 2.0) clk_b = ~clk_b;
  end

  initial begin
    #(PHASE_CFG);
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  // RANDOM NUMBERS
  bit [31:0] rng = 32'h2545_F491 ^ SEED;

  function automatic bit [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("SWITCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // PULSE MONITOR
  bit      judge = 1'b0;
  realtime last_edge [MUXES];
  realtime min_high [MUXES];
  realtime min_low [MUXES];
  realtime min_gap [MUXES];
  realtime last_period [MUXES];
  realtime last_rise [MUXES];
  int      edges [MUXES];
  int      short_pulses [MUXES];

  initial begin
    for (int m = 0; m < MUXES; m++) begin
      last_edge[m] = -1.0;
      last_rise[m] = -1.0;
      min_high[m] = 1.0e9;
      min_low[m] = 1.0e9;
      min_gap[m] = 1.0e9;
      last_period[m] = 0.0;
      edges[m] = 0;
      short_pulses[m] = 0;
    end
  end

  for (genvar m = 0; m < MUXES; m++) begin : g_watch
    always @(mux_out[m]) begin
      realtime width;
      if (judge) begin
        if (mux_out[m] !== 1'b0 && mux_out[m] !== 1'b1) begin
          fail($sformatf("mux %0d output is unknown", m));
        end else if (last_edge[m] >= 0.0) begin
          width = $realtime - last_edge[m];
          // The level that just ended is the opposite of the new one.
          if (mux_out[m] === 1'b0 && width < min_high[m]) min_high[m] = width;
          if (mux_out[m] === 1'b1 && width < min_low[m]) min_low[m] = width;
          if (mux_out[m] === 1'b1 && width > MIN_GAP && width < min_gap[m]) min_gap[m] = width;
          if (width < MIN_PULSE) begin
            short_pulses[m]++;
            fail($sformatf("mux %0d output %s for %0.4f ns", m, mux_out[m] ? "low" : "high", width));
          end
        end
        if (mux_out[m] === 1'b1) begin
          if (last_rise[m] >= 0.0) last_period[m] = $realtime - last_rise[m];
          last_rise[m] = $realtime;
        end
        edges[m]++;
      end
      last_edge[m] = $realtime;
    end
  end

  // Each mux must end on the mode's clock, or a mux that never switched would pass.
  task automatic expect_clock(input bit on_b, input string what);
    real period;
    period = on_b ? PERIOD_B : PERIOD_A;
    #(20.0 * PERIOD_B);
    $display("SWITCH note at %0.3f ns: %s, mux 0 runs at %0.3f ns", $realtime, what, last_period[0]);
    for (int m = 0; m < MUXES; m++) begin
      $display("CLOCK %s mux %0d period %0.5f", on_b ? "clk_b" : "clk_a", m, last_period[m]);
      if ($realtime - last_rise[m] > 2.0 * period || last_period[m] < period - 0.01 ||
          last_period[m] > period + 0.01) begin
        fail($sformatf("%s: mux %0d runs at %0.3f ns, last rise %0.3f ns ago, expected %0.3f ns",
                       what, m, last_period[m], $realtime - last_rise[m], period));
      end
    end
  endtask

  // TRAFFIC
  // The converter word follows the core clock of the current mode.
  bit conv_b = 1'b0;

  always @(negedge clk_a) begin
    if (!conv_b) begin
      adc_data <= {rand32(), rand32(), rand32()};
      adc_valid <= rand32() % 8 != 0;
    end
  end

  always @(negedge clk_b) begin
    if (conv_b) begin
      adc_data <= {rand32(), rand32(), rand32()};
      adc_valid <= rand32() % 8 != 0;
    end
  end

  // REGISTER PORT
  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    rdata = '0;
    while (cfg_ack !== 1'b1 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited == 200) fail($sformatf("no acknowledge at %04h", addr));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 20) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b1, addr, data, rdata);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'h0, data);
  endtask

  // STATE reads [0] mode and [3:1] sequencer state: 1 HOLD, 2 RUN.
  task automatic wait_state(input logic [3:0] expected, input int limit, input string what);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < limit; i++) begin
      reg_read(16'h0002, value);
      if (value[3:0] === expected) return;
    end
    fail($sformatf("%s: STATE reads %08h", what, value));
  endtask

  task automatic bring_up();
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 40 && value[1] !== 1'b1; i++) reg_read(16'hFFFF, value);
    if (value[1] !== 1'b1) fail("the core never reports ready");
    wait_state(4'h2, 40, "after reset");
    conv_b = 1'b0;
    reg_write(16'h0003, 32'h1);
    wait_state(4'h4, 4, "after CONFIRM in mode A");
  endtask

  function automatic bit any_mux_stopped();
    for (int m = 0; m < MUXES; m++) begin
      if ($realtime - last_edge[m] > 0.9 * PERIOD_B) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A reset lands while the muxes switch: after the first of them stops.
  // The port acknowledges an access that the reset cuts, so the write is
  // left to finish.
  task automatic reset_mid_switch(input bit to_b);
    realtime start;
    start = $realtime;
    fork
      reg_write(16'h0001, {31'd0, to_b});
    join_none
    while (!any_mux_stopped() && $realtime - start < 5000.0) #0.05;
    if (!any_mux_stopped()) fail("the muxes never began to switch");
    #(RESET_AT);
    $display("SWITCH reset at %0.3f ns, %0.3f ns after the first mux stopped", $realtime, RESET_AT);
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    wait fork;
    bring_up();
    expect_clock(1'b0, "after the reset");
  endtask

  task automatic switch_to(input bit to_b);
    reg_write(16'h0001, {31'd0, to_b});
    wait_state({3'd1, to_b}, 60, to_b ? "switch to B" : "switch to A");
    conv_b = to_b;
    reg_write(16'h0003, 32'h1);
    wait_state({3'd2, to_b}, 4, "after CONFIRM");
    expect_clock(to_b, to_b ? "mode B" : "mode A");
  endtask

  // SEQUENCE
  initial begin
    #200.0;
    cfg_rst_n = 1'b1;
    #37.0;
    rst_n = 1'b1;
    #20.0;
    judge = 1'b1;
    bring_up();
    expect_clock(1'b0, "mode A after reset");
    case (SCENARIO)
      0: begin
        switch_to(1'b1);
        switch_to(1'b0);
      end
      1: begin
        reset_mid_switch(1'b1);
      end
      default: begin
        switch_to(1'b1);
        reset_mid_switch(1'b0);
        switch_to(1'b1);
      end
    endcase
    for (int m = 0; m < MUXES; m++) begin
      $display("PULSE mux %0d edges %0d min_high %0.4f min_low %0.4f short %0d period %0.3f min_gap %0.4f",
               m, edges[m], min_high[m], min_low[m], short_pulses[m], last_period[m], min_gap[m]);
    end
    $display("SWITCH done, %0d failures", failures);
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog: the sequence did not finish");
    $display("SWITCH done, %0d failures", failures);
    $finish;
  end

endmodule
