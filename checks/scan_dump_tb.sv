`timescale 1ns/1ps

// Scan dump of tic_top in test mode, with or without the dump (+dump).
module scan_dump_tb;

  localparam real HALF         = 5.0;     // scan_clk at 100 MHz
  localparam real SCAN_START   = 0.05;    // keeps scan_clk edges off the converter clocks' edges
  localparam int  RESET_CYCLES = 12;
  localparam int  ACK_LIMIT    = 200;
  localparam int  CAP_WORDS    = 1024;
  localparam int  LANES        = 8;

  localparam logic [15:0] ADDR_STATE       = 16'h0002;
  localparam logic [15:0] ADDR_CONFIRM     = 16'h0003;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_BLOCK       = 16'h0005;
  localparam logic [15:0] ADDR_CAL_EN      = 16'h0006;
  localparam logic [15:0] ADDR_STEP_OFFSET = 16'h0007;
  localparam logic [15:0] ADDR_STEP_GAIN   = 16'h0008;
  localparam logic [15:0] ADDR_STEP_SKEW   = 16'h0009;
  localparam logic [15:0] ADDR_SKEW_THR    = 16'h000D;
  localparam logic [15:0] ADDR_BAND        = 16'h000E;
  localparam logic [15:0] ADDR_ROUNDS      = 16'h0010;
  localparam logic [15:0] ADDR_BLOCKS      = 16'h0011;
  localparam logic [15:0] ADDR_CAP_CTRL    = 16'h0020;
  localparam logic [15:0] ADDR_CAP_ADDR    = 16'h0021;
  localparam logic [15:0] ADDR_CAP_DATA    = 16'h0024;
  localparam logic [15:0] ADDR_COEF        = 16'h0100;
  localparam logic [15:0] ADDR_EST         = 16'h0200;
  localparam logic [15:0] ADDR_STORE_A     = 16'h1000;
  localparam logic [15:0] ADDR_STORE_B     = 16'h1100;

  localparam logic [31:0] STATE_HOLD_A = 32'h2;
  localparam logic [31:0] CTRL_CAL_HOLD = 32'h4;   // bypass and cap_raw stay 0

  // Traffic before the capture, and the earliest dump after its start, in
  // functional cycles. About 300 words are then in the buffer, and a round
  // ends every 66 cycles or so.
  localparam int RUN_BEFORE_CAPTURE = 400;
  localparam int DUMP_AFTER_START   = 300;
  localparam int DUMP_SEARCH        = 600;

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
  logic         test_mode = 1'b1;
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

  // BENCH STATE
  bit        dump_run = 1'b0;
  bit        hold_run = 1'b0;
  bit        dump_armed = 1'b0;
  bit        dump_done = 1'b0;
  int        dump_cycle = -1;
  int        cycle_count = 0;
  bit [31:0] sample_state = 32'h1F35_C2A7;

  // PLAN
  // The check writes CHAINS, START_FALLING, SHIFT_EDGES, INVERT, PLAN_FILE,
  // RAMS, RAM_NAME, RAM_STORE, the SRAM pin probes ram_ce and ram_we, and
  // HALF_PAIR with its probes pair_pointer and held_half here.

  // CONVERTER CLOCKS
  // Both run, as the interface note asks whenever rst_n is high, and the
  // clock muxes' own flops keep following the select on them. Ten
  // nanoseconds hold a whole number of periods of each, so a dump leaves
  // their phase against scan_clk as it was. cfg_clk is gated off in test
  // mode and stays stopped.
  initial begin
    forever #0.5 clk_a = ~clk_a;
  end

  initial begin
    #0.3;
    forever #0.625 clk_b = ~clk_b;
  end

  // FAILURES
  task automatic stop(input string message);
    $display("DUMP_TB ERROR at cycle %0d: %s", cycle_count, message);
    $finish;
  endtask

  // FUNCTIONAL CYCLES
  // scan_clk is driven here, one rising and one falling edge a cycle. The
  // bench samples the outputs and drives the inputs at the falling edge. A
  // dump goes between two functional edges, before the rising edge or, when
  // its shift must start with a falling edge, after it. Either way the dump
  // run sees exactly the inputs of the reference run at every functional
  // edge.
  task automatic cycle();
    if (!START_FALLING) dump_check();
    #(HALF) scan_clk = 1'b1;
    if (START_FALLING) dump_check();
    #(HALF) scan_clk = 1'b0;
    cycle_count++;
    $display("COR %0d %b %h", cycle_count, cor_valid, cor_data);
    drive_converter();
  endtask

  task automatic dump_check();
    if (dump_armed && dump_due()) begin
      dump_armed = 1'b0;
      dump_cycle = cycle_count;
      $display("DUMP point cycle %0d", cycle_count);
      if (HALF_PAIR) begin
        fork
          #0.4 report_pair("held");
        join_none
      end
      if (dump_run) shift_dump();
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) cycle();
  endtask

  // CONVERTER
  // Random samples with a fixed offset and gain error by lane, so that every
  // round moves some coefficient. One word in 29 is invalid.
  localparam int OFFSET_ERROR [LANES] = '{-24, 11, 0, 35, -7, 18, -30, 5};
  localparam int GAIN_ERROR [LANES]   = '{3, -2, 0, 4, -4, 1, -1, 2};    // in 64ths

  function automatic bit [31:0] next_random();
    sample_state = sample_state ^ (sample_state << 13);
    sample_state = sample_state ^ (sample_state >> 17);
    sample_state = sample_state ^ (sample_state << 5);
    return sample_state;
  endfunction

  function automatic void drive_converter();
    int base;
    int sample;
    for (int lane = 0; lane < LANES; lane++) begin
      base = int'(next_random() % 1201) - 600;
      sample = base + OFFSET_ERROR[lane] + (base * GAIN_ERROR[lane]) / 64;
      adc_data[12 * lane +: 12] = 12'(sample);
    end
    adc_valid = (cycle_count % 29) != 0;
  endfunction

  // REGISTER PORT
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      cycle();
      waited++;
      if (waited > ACK_LIMIT) stop($sformatf("no acknowledge for %04h", addr));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      cycle();
      waited++;
      if (waited > ACK_LIMIT) stop($sformatf("cfg_ack of %04h stays high", addr));
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
  endtask

  task automatic report_read(input string kind, input logic [15:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
    $display("%s %04h %h", kind, addr, value);
  endtask

  task automatic hold_read(input string name, input logic [15:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
    $display("HOLD %s %h", name, value);
  endtask

  // DUMP POINT
  // The dump starts where a capture write and a store write-back are both
  // due at the next rising edge, so that the shift would make both. With
  // cal_hold set no round ends inside the capture, so a capture write alone
  // places the dump, with CAP_CTRL.busy at 1. A capture unit that writes its
  // buffer a pair of words at a time (HALF_PAIR) holds each even word until
  // its odd partner comes, and the dump then also waits for an odd pointer.
  function automatic bit dump_due();
    bit capture_write = 1'b0;
    bit store_write = 1'b0;
    for (int ram = 0; ram < RAMS; ram++) begin
      if (ram_ce[ram] === 1'b1 && ram_we[ram] === 1'b1) begin
        if (RAM_STORE[ram]) store_write = 1'b1;
        else capture_write = 1'b1;
      end
    end
    return capture_write && (store_write || hold_run) && (!HALF_PAIR || pair_pointer[0] === 1'b1);
  endfunction

  // The pointer and the held word are reported once the flops have settled
  // after the dump point, which matters where the dump follows a rising edge,
  // and again after the shift.
  task automatic report_pair(input string when);
    $display("PAIR %s %h %h", when, pair_pointer, held_half);
  endtask

  // SHIFT
  // Every chain shifts by SHIFT_EDGES / 2 cycles together. At each edge the
  // bench first records scan_out, then drives scan_in with the bit that the
  // plan names for that edge: an earlier scan_out bit, corrected for the
  // chain's inversion, or padding. Each step starts 0.5 ns after the
  // previous edge, once the flops' outputs have settled, and the dump takes
  // a whole number of scan_clk periods.
  logic [15:0] plan [CHAINS * SHIFT_EDGES];
  int          ram_enables [RAMS];
  int          ram_writes [RAMS];

  task automatic shift_dump();
    logic observed [CHAINS][SHIFT_EDGES];
    logic level;
    int   source;
    $readmemh(PLAN_FILE, plan);
    if ($isunknown(plan[CHAINS * SHIFT_EDGES - 1])) stop("the shift plan was not read in full");
    for (int ram = 0; ram < RAMS; ram++) begin
      ram_enables[ram] = 0;
      ram_writes[ram] = 0;
    end
    level = scan_clk;

    #0.5 scan_en = 1'b1;
    #0.5;
    for (int edge_index = 0; edge_index < SHIFT_EDGES; edge_index++) begin
      if (edge_index > 0) #0.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
        if (plan[chain * SHIFT_EDGES + edge_index] === 16'hFFFF) begin
          scan_in[chain] = 1'b0;
        end else begin
          source = plan[chain * SHIFT_EDGES + edge_index];
          if (source > edge_index) stop("the shift plan feeds a bit before it is read");
          scan_in[chain] = observed[chain][source] ^ INVERT[chain];
        end
      end
      if (scan_clk === 1'b0) begin
        for (int ram = 0; ram < RAMS; ram++) begin
          if (ram_ce[ram] !== 1'b0) ram_enables[ram]++;
          if (ram_ce[ram] !== 1'b0 && ram_we[ram] !== 1'b0) ram_writes[ram]++;
        end
      end
      #(HALF - (edge_index > 0 ? 0.5 : 1.0)) scan_clk = ~scan_clk;
    end
    if (scan_clk !== level) stop("the shift does not end at the level of scan_clk it started from");
    #0.5;
    scan_en = 1'b0;
    scan_in = '0;
    #(2.0 * HALF - 0.5);
    dump_done = 1'b1;
    for (int ram = 0; ram < RAMS; ram++) begin
      $display("SHIFT ram %s enabled %0d written %0d", RAM_NAME[ram], ram_enables[ram], ram_writes[ram]);
    end
    $display("SHIFT edges %0d", SHIFT_EDGES);
    if (HALF_PAIR) report_pair("restored");
  endtask

  // RUN
  initial begin
    logic [31:0] value;
    int polls;
    dump_run = $test$plusargs("dump");
    hold_run = $test$plusargs("cal_hold");
    if (SHIFT_EDGES % 2 != 0) stop("the shift plan has an odd number of edges");
    #(SCAN_START);

    // Test mode from power-up, inside both resets.
    run_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // INIT takes 128 cycles, then HOLD in mode A.
    polls = 0;
    do begin
      run_cycles(16);
      reg_read(ADDR_STATE, value);
      polls++;
      if (polls > 20) stop($sformatf("STATE reads %08h, not HOLD in mode A", value));
    end while (value !== STATE_HOLD_A);

    // Blocks of 64 words, every coefficient enabled, band 5.
    reg_write(ADDR_BLOCK, 32'd6);
    reg_write(ADDR_STEP_OFFSET, 32'd2);
    reg_write(ADDR_STEP_GAIN, 32'd8);
    reg_write(ADDR_STEP_SKEW, 32'd4);
    reg_write(ADDR_SKEW_THR, 32'd2);
    reg_write(ADDR_BAND, 32'd5);
    reg_write(ADDR_CAL_EN, 32'd7);
    reg_write(ADDR_CONFIRM, 32'd1);
    run_cycles(RUN_BEFORE_CAPTURE);
    reg_read(ADDR_ROUNDS, value);
    if (value === 32'd0) stop("no calibration round before the capture");

    // Capture, with the dump during it.
    if (hold_run) reg_write(ADDR_CTRL, CTRL_CAL_HOLD);
    reg_write(ADDR_CAP_CTRL, 32'd1);
    if (hold_run) hold_read("rounds_started", ADDR_ROUNDS);
    run_cycles(DUMP_AFTER_START);
    if (hold_run) hold_read("rounds_armed", ADDR_ROUNDS);
    dump_armed = 1'b1;
    run_cycles(DUMP_SEARCH);
    if (dump_cycle < 0 && HALF_PAIR) stop("no cycle with a capture write due and half a pair held");
    if (dump_cycle < 0 && hold_run) stop("no cycle with a capture write due");
    if (dump_cycle < 0) stop("no cycle with a capture write and a store write-back due");
    if (dump_run && !dump_done) stop("the dump was not made");
    polls = 0;
    do begin
      run_cycles(64);
      reg_read(ADDR_CAP_CTRL, value);
      polls++;
      if (polls > 40) stop($sformatf("CAP_CTRL reads %08h, the capture does not end", value));
    end while (value[1:0] !== 2'b10);
    if (hold_run) hold_read("ctrl", ADDR_CTRL);

    // The last round ends before the read-back.
    reg_write(ADDR_CAL_EN, 32'd0);
    run_cycles(200);

    // READ-BACK
    for (int word = 0; word < CAP_WORDS; word++) begin
      logic [127:0] line;
      reg_write(ADDR_CAP_ADDR, word);
      for (int part = 0; part < 4; part++) begin
        reg_read(ADDR_CAP_DATA + 16'(part), value);
        line[32 * part +: 32] = value;
      end
      $display("CAP %0d %h", word, line);
    end
    for (int index = 0; index < 4 * LANES; index++) report_read("COEF", ADDR_COEF + 16'(index));
    for (int index = 0; index < 256; index++) report_read("STORE", ADDR_STORE_A + 16'(index));
    for (int index = 0; index < 256; index++) report_read("STORE", ADDR_STORE_B + 16'(index));
    for (int index = 0; index < 4 * LANES; index++) report_read("REG", ADDR_EST + 16'(index));
    report_read("REG", ADDR_ROUNDS);
    report_read("REG", ADDR_BLOCKS);
    report_read("REG", ADDR_STATE);
    $display("DUMP_TB done %0d cycles", cycle_count);
    $finish;
  end

endmodule
