// Lane testbench that checks corrected samples and estimates against the interface arithmetic.
`timescale 1ps / 1ps

module lane_tb;

  parameter int TAPS = 31;
  parameter int SEED = 1;

  localparam int HALF = (TAPS - 1) / 2;
  localparam int EDGES = 900;
  localparam int RESET_EDGES = 110;       // 110 ns of rst_n in mode A
  localparam int FIRST_DRIVE = RESET_EDGES + 6;
  localparam int SWITCH_EDGE = 640;
  localparam int LAST_DRIVE = EDGES - 30;
  localparam int CHECK_FROM = 40;
  localparam real MIN_PULSE = 450.0;

  // CLOCKS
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
  logic        rst_n = 1'b0;
  logic        clk_sel = 1'b0;
  logic [95:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        est_dump = 1'b0;
  logic [13:0] nbr_data = '0;
  logic [15:0] cal_data = '0;
  logic [1:0]  cal_addr = '0;
  logic        cal_we = 1'b0;
  logic [1:0]  est_sel = '0;
  logic        ctl_bypass = 1'b0;
  logic        ctl_cap_raw = 1'b0;
  logic [4:0]  ctl_block_k = 5'd2;
  logic [1:0]  scan_out;
  logic [13:0] cor_data;
  logic        cor_valid;
  logic [13:0] cap_data;
  logic [31:0] est_data;

  tic_lane #(
    .TAPS (TAPS)
  ) dut (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .clk_sel     (clk_sel),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .est_dump    (est_dump),
    .nbr_data    (nbr_data),
    .cal_data    (cal_data),
    .cal_addr    (cal_addr),
    .cal_we      (cal_we),
    .est_sel     (est_sel),
    .ctl_bypass  (ctl_bypass),
    .ctl_cap_raw (ctl_cap_raw),
    .ctl_block_k (ctl_block_k),
    .cor_data    (cor_data),
    .cor_valid   (cor_valid),
    .cap_data    (cap_data),
    .est_data    (est_data)
  );

  // STIMULUS, INDEXED BY THE CORE EDGE THAT SAMPLES IT
  int          sample_of [EDGES+1][8];
  bit          valid_of [EDGES+1];
  bit          dump_of [EDGES+1];
  int          nbr_of [EDGES+1];
  bit          write_of [EDGES+1];
  int          write_addr_of [EDGES+1];
  int          write_data_of [EDGES+1];
  int          est_sel_of [EDGES+1];
  bit          bypass_of [EDGES+1];
  bit          cap_raw_of [EDGES+1];
  int          block_k_of [EDGES+1];

  // REFERENCE
  int          coefficient [1:HALF];
  int          lag;
  longint      gain_after [EDGES+1];
  longint      offset_after [EDGES+1];
  longint      skew_after [EDGES+1];
  longint      z_of [EDGES+1];
  longint      cap_of [EDGES+1];
  longint      hold_after [EDGES+1][4];

  function automatic int signed12(int value);
    return (value & 12'h800) != 0 ? value - 4096 : value;
  endfunction

  function automatic longint sample(longint index);
    longint word;
    longint slot;
    word = (index + 7) >>> 3;
    slot = index + 7 - 8 * word;
    if (word < 0 || word > EDGES) begin
      return 0;
    end
    return sample_of[word][slot];
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic longint corrected(int word);
    longint x;
    longint sum;
    longint d;
    longint e;
    longint v;
    longint w;
    x = sample(8 * word);
    sum = 0;
    for (int index = 1; index <= HALF; index++) begin
      sum += coefficient[index] * (sample(8 * word + index) - sample(8 * word - index));
    end
    d = sum >>> 8;
    e = (skew_after[word+5+lag] * d) >>> 16;
    v = 16 * x - e - offset_after[word+6+lag];
    w = v * gain_after[word+7+lag];
    if (bypass_of[word+9+lag]) begin
      return 4 * x;
    end
    return clamp((w + 32768) >>> 16, -8192, 8191);
  endfunction

  task automatic build_stimulus();
    int seed;
    int next_k_change;
    seed = SEED;
    void'($urandom(seed));
    for (int index = 1; index <= HALF; index++) begin
      coefficient[index] = $rtoi(1024.0 * ($cos(3.14159265358979 * index / (TAPS + 1)) ** 2) / index + 0.5);
      if (index % 2 == 0) begin
        coefficient[index] = -coefficient[index];
      end
    end
    lag = (HALF > 16) ? 1 : 0;
    next_k_change = 0;
    for (int edge_index = 0; edge_index <= EDGES; edge_index++) begin
      bit active;
      active = edge_index >= FIRST_DRIVE && edge_index <= LAST_DRIVE;
      valid_of[edge_index] = active && ($urandom_range(99) < 85);
      for (int slot = 0; slot < 8; slot++) begin
        int raw;
        case ($urandom_range(9))
          0: raw = -2048;
          1: raw = 2047;
          default: raw = signed12($urandom_range(4095));
        endcase
        sample_of[edge_index][slot] = valid_of[edge_index] ? raw : 0;
      end
      dump_of[edge_index] = active && ($urandom_range(29) == 0);
      nbr_of[edge_index] = $urandom_range(16383);
      write_of[edge_index] = active && ($urandom_range(9) == 0);
      write_addr_of[edge_index] = $urandom_range(3);
      case (write_addr_of[edge_index])
        0: write_data_of[edge_index] = ($urandom_range(7) == 0) ? 65535 : $urandom_range(20000, 12000);
        1: write_data_of[edge_index] = ($urandom_range(7) == 0) ? 32767 : $urandom_range(4000) - 2000;
        default: write_data_of[edge_index] = $urandom_range(65535) - 32768;
      endcase
      est_sel_of[edge_index] = $urandom_range(3);
      bypass_of[edge_index] = active && (edge_index % 200 >= 150);
      cap_raw_of[edge_index] = active && (edge_index % 160 >= 100);
      block_k_of[edge_index] = (edge_index == 0) ? 2 : block_k_of[edge_index-1];
      // K changes only far from any block end, as the top guarantees.
      if (edge_index >= next_k_change && edge_index > 20) begin
        bit quiet;
        quiet = 1'b1;
        for (int back = 0; back < 24 && back <= edge_index; back++) begin
          if (dump_of[edge_index-back]) begin
            quiet = 1'b0;
          end
        end
        if (quiet) begin
          block_k_of[edge_index] = ($urandom_range(3) == 0) ? $urandom_range(31) : $urandom_range(3);
          next_k_change = edge_index + 60;
        end
      end
    end
    for (int edge_index = 0; edge_index <= EDGES; edge_index++) begin
      if (edge_index >= EDGES - 30) begin
        dump_of[edge_index] = 1'b0;
      end
    end
  endtask

  task automatic build_reference();
    longint sum0;
    longint sum1;
    longint sum2;
    longint count;
    longint r_previous;
    for (int edge_index = 0; edge_index <= EDGES; edge_index++) begin
      longint gain;
      longint offset;
      longint skew;
      gain = (edge_index == 0) ? 16384 : gain_after[edge_index-1];
      offset = (edge_index == 0) ? 0 : offset_after[edge_index-1];
      skew = (edge_index == 0) ? 0 : skew_after[edge_index-1];
      if (write_of[edge_index]) begin
        case (write_addr_of[edge_index])
          0: gain = write_data_of[edge_index];
          1: offset = write_data_of[edge_index] >= 32768 ? write_data_of[edge_index] - 65536 : write_data_of[edge_index];
          2: skew = write_data_of[edge_index] >= 32768 ? write_data_of[edge_index] - 65536 : write_data_of[edge_index];
          default: ;
        endcase
      end
      gain_after[edge_index] = gain;
      offset_after[edge_index] = offset;
      skew_after[edge_index] = skew;
    end
    for (int word = 0; word + 10 + lag <= EDGES; word++) begin
      z_of[word] = corrected(word);
      cap_of[word] = cap_raw_of[word+9+lag] ? sample(8 * word) : z_of[word];
    end
    sum0 = 0;
    sum1 = 0;
    sum2 = 0;
    count = 0;
    r_previous = 0;
    for (int edge_index = 0; edge_index <= EDGES; edge_index++) begin
      for (int select = 0; select < 4; select++) begin
        hold_after[edge_index][select] = (edge_index == 0) ? 0 : hold_after[edge_index-1][select];
      end
    end
    for (int word = 0; word + 18 + lag <= EDGES; word++) begin
      longint nbr;
      longint r;
      longint q;
      longint k;
      nbr = nbr_of[word+11+lag] >= 8192 ? nbr_of[word+11+lag] - 16384 : nbr_of[word+11+lag];
      r = z_of[word] - nbr;
      q = r - r_previous;
      r_previous = r;
      if (valid_of[word]) begin
        sum0 += z_of[word];
        sum1 += z_of[word] * z_of[word];
        sum2 += q * q;
        count += 1;
      end
      if (dump_of[word]) begin
        k = block_k_of[word+16+lag];
        for (int edge_index = word + 17 + lag; edge_index <= EDGES; edge_index++) begin
          hold_after[edge_index][0] = (sum0 >>> k) & 32'hFFFF_FFFF;
          hold_after[edge_index][1] = (sum1 >>> k) & 32'hFFFF_FFFF;
          hold_after[edge_index][2] = (sum2 >>> k) & 32'hFFFF_FFFF;
          hold_after[edge_index][3] = count;
        end
        sum0 = 0;
        sum1 = 0;
        sum2 = 0;
        count = 0;
      end
    end
  endtask

  // CORE EDGES
  // Inputs change on the falling edge of the lane's core clock, and outputs are
  // checked there, after the rising edge that they follow.
  int edge_count = 0;
  int errors = 0;
  int checked = 0;
  int checked_valid = 0;
  int checked_est = 0;

  always @(posedge dut.clk) begin
    if (dut.clk === 1'b1) begin
      edge_count <= edge_count + 1;
    end
  end

  task automatic drive(int edge_index);
    for (int slot = 0; slot < 8; slot++) begin
      smp_data[12*slot +: 12] = 12'(sample_of[edge_index][slot]);
    end
    smp_valid = valid_of[edge_index];
    est_dump = dump_of[edge_index];
    nbr_data = 14'(nbr_of[edge_index]);
    cal_we = write_of[edge_index];
    cal_addr = 2'(write_addr_of[edge_index]);
    cal_data = 16'(write_data_of[edge_index]);
    est_sel = 2'(est_sel_of[edge_index]);
    ctl_bypass = bypass_of[edge_index];
    ctl_cap_raw = cap_raw_of[edge_index];
    ctl_block_k = 5'(block_k_of[edge_index]);
    rst_n = edge_index > RESET_EDGES;
    clk_sel = edge_index >= SWITCH_EDGE;
  endtask

  int saturated = 0;
  int bypassed = 0;
  int raw_captures = 0;
  int blocks = 0;

  task automatic check(int edge_index);
    int word;
    longint expected_est;
    word = edge_index - 10 - lag;
    if (word >= CHECK_FROM) begin
      checked++;
      if (valid_of[word]) begin
        checked_valid++;
        saturated += (z_of[word] == 8191 || z_of[word] == -8192) ? 1 : 0;
        bypassed += bypass_of[word+9+lag] ? 1 : 0;
        raw_captures += cap_raw_of[word+9+lag] ? 1 : 0;
      end
      blocks += dump_of[word] ? 1 : 0;
      if (cor_valid !== valid_of[word] || $signed(cor_data) !== 14'(z_of[word]) || $signed(cap_data) !== 14'(cap_of[word])) begin
        errors++;
        if (errors < 10) begin
          $error("edge %0d word %0d: cor_data %0d valid %b cap %0d, expected %0d valid %b cap %0d",
                 edge_index, word, $signed(cor_data), cor_valid, $signed(cap_data), z_of[word], valid_of[word], cap_of[word]);
        end
      end
    end
    if (edge_index > RESET_EDGES + 3) begin
      expected_est = hold_after[edge_index-1][est_sel_of[edge_index]];
      checked_est++;
      if (est_data !== 32'(expected_est)) begin
        errors++;
        if (errors < 10) begin
          $error("edge %0d: est_data %h for select %0d, expected %h", edge_index, est_data, est_sel_of[edge_index], 32'(expected_est));
        end
      end
    end
  endtask

  always @(negedge dut.clk) begin
    if (edge_count > 0 && edge_count < EDGES) begin
      check(edge_count);
      drive(edge_count + 1);
    end
  end

  // CORE CLOCK PULSE WIDTHS
  realtime last_change = 0;
  bit clock_known = 1'b0;
  int short_pulses = 0;

  always @(dut.clk) begin
    if (clock_known && $realtime - last_change < MIN_PULSE) begin
      short_pulses++;
      $error("core clock phase of %0t ps at %0t", $realtime - last_change, $realtime);
    end
    clock_known = (dut.clk === 1'b0 || dut.clk === 1'b1) && rst_n;
    last_change = $realtime;
  end

  // RUN
  initial begin
    build_stimulus();
    build_reference();
    drive(0);
    wait (edge_count >= EDGES);
    if (checked < 700 || checked_valid < 400 || checked_est < 700 || saturated < 10 || bypassed < 50
        || raw_captures < 50 || blocks < 15 || dut.u_clk_mux.on_b !== 1'b1) begin
      $error("too little checked: %0d outputs (%0d valid, %0d saturated, %0d bypassed, %0d raw captures), %0d blocks, %0d estimates, on_b %b",
             checked, checked_valid, saturated, bypassed, raw_captures, blocks, checked_est, dut.u_clk_mux.on_b);
      errors++;
    end
    if (errors != 0 || short_pulses != 0) begin
      $error("lane_tb TAPS %0d: %0d mismatches, %0d short clock phases", TAPS, errors, short_pulses);
      $fatal(1, "FAIL");
    end
    $display("lane_tb TAPS %0d: PASS, %0d outputs (%0d valid, %0d saturated, %0d bypassed, %0d raw captures), %0d blocks, %0d estimates",
             TAPS, checked, checked_valid, saturated, bypassed, raw_captures, blocks, checked_est);
    $finish;
  end

endmodule
