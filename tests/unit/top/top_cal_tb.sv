// Calibration engine against the calibration rule, with lane estimates and buses modelled.
`timescale 1ps / 1ps

module top_cal_tb;

  parameter int ROUNDS = 300;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // DESIGN
  logic             word_valid = 1'b0;
  logic             run_enter = 1'b0;
  logic             est_dump = 1'b0;
  logic             smp_valid = 1'b0;
  logic             block_last;
  logic [4:0]       ctl_block_k;
  logic [4:0]       block_k = 5'd6;
  logic [2:0]       cal_en = 3'd0;
  logic [15:0]      step_offset = 16'd1;
  logic [15:0]      step_gain = 16'd1;
  logic [15:0]      step_skew = 16'd1;
  logic [31:0]      dz_offset = '0;
  logic [31:0]      dz_gain = '0;
  logic [31:0]      dz_skew = '0;
  logic [15:0]      skew_thr = 16'd4;
  logic [3:0]       band = 4'd0;
  logic             mode = 1'b0;
  logic             load = 1'b0;
  logic             load_allowed = 1'b1;
  logic             seq_load = 1'b0;
  logic             lanes_steady = 1'b1;
  logic             init_done;
  logic             cal_idle;
  logic             load_done;
  logic             round_busy;
  logic [31:0]      rounds;
  logic [31:0]      blocks;
  logic             port_req = 1'b0;
  logic             cmd_store = 1'b0;
  logic [9:0]       cmd_index = '0;
  logic             cmd_we = 1'b0;
  logic [31:0]      cmd_wdata = '0;
  logic             port_ack;
  logic [31:0]      port_rdata;
  logic [7:0][31:0] est_data;
  logic [1:0]       est_sel;
  logic [7:0][15:0] cal_data;
  logic [1:0]       cal_addr;
  logic             cal_we;

  top_cal dut (.*, .scan_en(1'b0));

  // FAILURES
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%0t: %s", $time, what);
  endtask

  // LANE MODEL
  logic signed [31:0] estimate [8][4];
  logic [15:0]        lane_coef [8][3];

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      est_data[lane] <= estimate[lane][est_sel];
      if (cal_we && cal_addr != 2'd3) begin
        lane_coef[lane][cal_addr] <= cal_data[lane];
      end
    end
  end

  // PORT
  task automatic access(input bit store, input logic [9:0] index, input bit write,
                        input logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk);
    port_req  = 1'b1;
    cmd_store = store;
    cmd_index = index;
    cmd_we    = write;
    cmd_wdata = data;
    @(negedge clk);
    port_req = 1'b0;
    while (!port_ack) begin
      @(negedge clk);
    end
    read_data = port_rdata;
    @(negedge clk);
  endtask

  task automatic store_write(input bit store_b, input int entry, input logic [63:0] value);
    logic [31:0] ignored;
    access(1'b1, 10'({store_b, 7'(entry), 1'b0}), 1'b1, value[31:0], ignored);
    access(1'b1, 10'({store_b, 7'(entry), 1'b1}), 1'b1, value[63:32], ignored);
  endtask

  task automatic store_read(input bit store_b, input int entry, output logic [63:0] value);
    access(1'b1, 10'({store_b, 7'(entry), 1'b0}), 1'b0, 32'd0, value[31:0]);
    access(1'b1, 10'({store_b, 7'(entry), 1'b1}), 1'b0, 32'd0, value[63:32]);
  endtask

  // REFERENCE
  longint ref_coef [8][4];   // gain, offset, skew, integrator

  function automatic longint clip(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic longint low_of(int field);
    return field == 0 ? 0 : -32768;
  endfunction

  function automatic longint high_of(int field);
    return field == 0 ? 65535 : 32767;
  endfunction

  function automatic longint field_value(logic [15:0] raw, int field);
    return field == 0 ? longint'(raw) : longint'($signed(raw));
  endfunction

  task automatic reference_round(input logic [2:0] enable);
    longint sum;
    longint mean;
    longint difference;
    longint dead_zone;
    longint threshold;
    longint centre;
    int     sign [8][3];
    int     coef_of_kind [3];
    coef_of_kind = '{1, 0, 2};
    for (int kind = 0; kind < 3; kind++) begin
      sum = 0;
      for (int lane = 0; lane < 8; lane++) begin
        sum += longint'(estimate[lane][kind]);
      end
      mean = sum >>> 3;
      dead_zone = kind == 0 ? longint'(dz_offset) : kind == 1 ? longint'(dz_gain) : longint'(dz_skew);
      for (int lane = 0; lane < 8; lane++) begin
        difference = longint'(estimate[lane][kind]) - mean;
        sign[lane][kind] = difference > dead_zone ? 1 : (difference < -dead_zone ? -1 : 0);
      end
    end
    threshold = skew_thr == 16'd0 ? 1 : longint'(skew_thr);
    for (int lane = 0; lane < 8; lane++) begin
      if (enable[0]) begin
        ref_coef[lane][1] = clip(ref_coef[lane][1] + sign[lane][0] * longint'(step_offset), -32768, 32767);
      end
      if (enable[1]) begin
        ref_coef[lane][0] = clip(ref_coef[lane][0] - sign[lane][1] * longint'(step_gain), 0, 65535);
      end
      if (enable[2]) begin
        ref_coef[lane][3] = clip(ref_coef[lane][3] + sign[lane][2], -32768, 32767);
        if (ref_coef[lane][3] >= threshold) begin
          ref_coef[lane][2] = clip(ref_coef[lane][2] + longint'(step_skew), -32768, 32767);
          ref_coef[lane][3] = 0;
        end else if (ref_coef[lane][3] <= -threshold) begin
          ref_coef[lane][2] = clip(ref_coef[lane][2] - longint'(step_skew), -32768, 32767);
          ref_coef[lane][3] = 0;
        end
      end
    end
    for (int field = 0; field < 3; field++) begin
      if (enable[coef_of_kind[field]]) begin
        sum = 0;
        for (int lane = 0; lane < 8; lane++) begin
          sum += ref_coef[lane][field];
        end
        centre = (sum >>> 3) - (field == 0 ? 16384 : 0);
        for (int lane = 0; lane < 8; lane++) begin
          ref_coef[lane][field] = clip(ref_coef[lane][field] - centre, low_of(field), high_of(field));
        end
      end
    end
  endtask

  // COMPARISON
  task automatic compare_all(input string what, input bit lanes_too);
    logic [31:0] value;
    logic [63:0] entry;
    longint      expected;
    for (int lane = 0; lane < 8; lane++) begin
      for (int field = 0; field < 4; field++) begin
        access(1'b0, 10'(32'h100 + 4 * lane + field), 1'b0, 32'd0, value);
        expected = ref_coef[lane][field];
        if (longint'($signed(value)) != expected) begin
          fail($sformatf("%s: COEF lane %0d field %0d reads %0d, expected %0d",
                         what, lane, field, $signed(value), expected));
        end
      end
      for (int field = 0; field < 3 && lanes_too; field++) begin
        if (field_value(lane_coef[lane][field], field) != ref_coef[lane][field]) begin
          fail($sformatf("%s: lane %0d coefficient %0d is %0d, expected %0d",
                         what, lane, field, field_value(lane_coef[lane][field], field),
                         ref_coef[lane][field]));
        end
      end
    end
  endtask

  task automatic compare_store(input string what);
    logic [63:0] entry;
    for (int lane = 0; lane < 8; lane++) begin
      store_read(mode, int'(band) * 8 + lane, entry);
      for (int field = 0; field < 4; field++) begin
        if (field_value(entry[16*field +: 16], field) != ref_coef[lane][field]) begin
          fail($sformatf("%s: store entry of lane %0d field %0d is %h", what, lane, field,
                         entry[16*field +: 16]));
        end
      end
    end
  endtask

  // STIMULUS
  function automatic logic signed [31:0] random_estimate(int style, int lane, int kind);
    case (style)
      0: return $signed(32'($urandom));
      1: return 32'(kind * 1000 + ($urandom % 7) - 3);
      2: return 32'(lane == 3 ? 500 : 0);
      default: return 32'(($urandom % 64) - 32);
    endcase
  endfunction

  function automatic logic [31:0] random_dead_zone();
    case ($urandom % 4)
      0: return 32'd0;
      1: return 32'($urandom % 4);
      2: return $urandom;
      default: return 32'($urandom % 40);
    endcase
  endfunction

  function automatic logic [15:0] random_step();
    case ($urandom % 4)
      0: return 16'd1;
      1: return 16'($urandom);
      2: return 16'hFFFF;
      default: return 16'($urandom % 50);
    endcase
  endfunction

  function automatic logic [63:0] random_entry();
    logic [15:0] value [4];
    for (int field = 0; field < 4; field++) begin
      case ($urandom % 5)
        0: value[field] = 16'($urandom);
        1: value[field] = field == 0 ? 16'hFFFF - 16'($urandom % 4) : 16'h7FFF - 16'($urandom % 4);
        2: value[field] = field == 0 ? 16'($urandom % 4) : 16'h8000 + 16'($urandom % 4);
        default: value[field] = field == 0 ? 16'd16384 + 16'($urandom % 9) - 16'd4 : 16'($urandom % 9) - 16'd4;
      endcase
    end
    return {value[3], value[2], value[1], value[0]};
  endfunction

  task automatic load_band(input int plan);
    logic [63:0] entry;
    band = 4'(plan);
    for (int lane = 0; lane < 8; lane++) begin
      entry = random_entry();
      store_write(mode, plan * 8 + lane, entry);
      for (int field = 0; field < 4; field++) begin
        ref_coef[lane][field] = field_value(entry[16*field +: 16], field);
      end
    end
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    while (!load_done) begin
      @(negedge clk);
    end
    @(negedge clk);
    compare_all("after LOAD", 1'b1);
  endtask

  task automatic block_end_round();
    int wait_cycles;
    int start_cycle;
    @(negedge clk);
    est_dump  = 1'b1;
    smp_valid = 1'b1;
    @(negedge clk);
    est_dump  = 1'b0;
    smp_valid = 1'b0;
    wait_cycles = 1;
    while (!round_busy && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
    start_cycle = wait_cycles;
    if (start_cycle != 24) begin
      fail($sformatf("round started %0d cycles after the marker", start_cycle));
    end
    while (round_busy && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles - start_cycle > 64) begin
      fail($sformatf("round took %0d cycles", wait_cycles - start_cycle));
    end
  endtask

  // BLOCK COUNT
  int words_since_marker = 0;
  int block_words [$];
  logic dump_next;

  assign dump_next = run_enter || (word_valid && block_last);

  always @(posedge clk) begin
    if (word_valid) begin
      words_since_marker++;
    end
    if (dump_next && !run_enter) begin
      block_words.push_back(words_since_marker);
      words_since_marker = 0;
    end
    if (run_enter) begin
      words_since_marker = 0;
    end
  end

  task automatic check_block_count();
    int k_values [3];
    int marker_cycle;
    k_values = '{6, 7, 6};
    @(negedge clk);
    block_k = 5'd6;
    run_enter = 1'b1;
    @(negedge clk);
    run_enter = 1'b0;
    block_words.delete();
    for (int cycle = 0; cycle < 700; cycle++) begin
      word_valid = ($urandom % 3) != 0;
      if (cycle == 30) begin
        block_k = 5'd7;
      end
      if (cycle == 200) begin
        block_k = 5'd6;
      end
      @(negedge clk);
    end
    word_valid = 1'b0;
    if (block_words.size() < 3) begin
      fail("too few blocks ended");
    end
    for (int index = 0; index < 3 && index < block_words.size(); index++) begin
      if (block_words[index] != (1 << k_values[index])) begin
        fail($sformatf("block %0d held %0d valid words", index, block_words[index]));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [2:0]  enable;
    for (int lane = 0; lane < 8; lane++) begin
      for (int kind = 0; kind < 4; kind++) begin
        estimate[lane][kind] = '0;
      end
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (!init_done) begin
      @(negedge clk);
    end

    for (int lane = 0; lane < 8; lane++) begin
      ref_coef[lane] = '{16384, 0, 0, 0};
    end
    compare_all("after reset", 1'b0);
    compare_store("after INIT");

    check_block_count();

    for (int round = 0; round < ROUNDS; round++) begin
      if (round % 25 == 0) begin
        mode = round % 50 == 0 ? 1'b0 : 1'b1;
        load_band(int'($urandom % 16));
      end
      step_offset = random_step();
      step_gain   = random_step();
      step_skew   = random_step();
      dz_offset   = random_dead_zone();
      dz_gain     = random_dead_zone();
      dz_skew     = random_dead_zone();
      skew_thr    = 16'($urandom % 4 == 0 ? $urandom % 3 : $urandom % 8);
      enable      = 3'($urandom % 7 + 1);
      cal_en      = enable;
      for (int lane = 0; lane < 8; lane++) begin
        for (int kind = 0; kind < 4; kind++) begin
          estimate[lane][kind] = random_estimate(round % 4, lane, kind);
        end
      end
      block_end_round();
      reference_round(enable);
      compare_all($sformatf("round %0d", round), 1'b1);
      if (round % 10 == 0) begin
        compare_store($sformatf("round %0d", round));
      end
    end

    access(1'b0, 10'h203, 1'b0, 32'd0, value);
    if (value !== estimate[0][3]) begin
      fail("EST read of lane 0 H3 differs");
    end
    access(1'b0, 10'h216, 1'b0, 32'd0, value);
    if (value !== estimate[5][2]) begin
      fail("EST read of lane 5 H2 differs");
    end
    if (rounds != 32'(ROUNDS)) begin
      fail($sformatf("ROUNDS is %0d", rounds));
    end

    if (errors == 0) begin
      $display("PASS top_cal_tb: %0d rounds", ROUNDS);
    end
    $finish;
  end

endmodule
