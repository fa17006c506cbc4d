// Short run of tic_top through reset, both modes, registers, stores and capture.
`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int LATENCY = 14;
  localparam int HISTORY = 4096;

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

  // DESIGN
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [95:0]  adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [111:0] cor_data;
  logic         cor_valid;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%0t: %s", $time, what);
  endtask

  // REGISTER PORT
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    do begin
      @(posedge cfg_clk);
    end while (!cfg_ack);
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack);
    if (cfg_rdata != 32'd0) begin
      fail("cfg_rdata not 0 after the acknowledge");
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic wait_state(input logic [31:0] expected);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_reg(16'h0002, value);
      tries++;
    end while (value[3:0] !== expected[3:0] && tries < 200);
    if (value[3:0] !== expected[3:0]) begin
      fail($sformatf("STATE stays %h, expected %h", value, expected));
    end
  endtask

  // STREAM
  bit          mode_b = 1'b0;
  bit          drive_on = 1'b0;
  bit          check_on = 1'b0;
  int          invalid_share = 8;
  int          edge_count = 0;
  int          checked = 0;
  logic [96:0] history [HISTORY];
  logic [111:0] outputs [$];

  logic core_edge;
  assign core_edge = mode_b ? clk_b : clk_a;

  function automatic logic [111:0] expected_output(input logic [95:0] word);
    logic [111:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[14*lane +: 14] = 14'({{2{word[12*lane + 11]}}, word[12*lane +: 12]} * 4);
    end
    return value;
  endfunction

  always @(negedge core_edge) begin
    if (drive_on) begin
      adc_valid <= ($urandom % invalid_share) != 0;
      adc_data  <= {$urandom, $urandom, $urandom};
    end else begin
      adc_valid <= 1'b0;
      adc_data  <= {$urandom, $urandom, $urandom};
    end
  end

  always @(posedge core_edge) begin
    logic [96:0] source;
    history[edge_count % HISTORY] = {adc_valid, adc_data};
    if (check_on && edge_count >= LATENCY) begin
      source = history[(edge_count - LATENCY) % HISTORY];
      if (cor_valid !== source[96]) begin
        fail($sformatf("cor_valid %b for an input valid %b", cor_valid, source[96]));
      end else if (cor_valid && cor_data !== expected_output(source[95:0])) begin
        fail($sformatf("cor_data %h, expected %h", cor_data, expected_output(source[95:0])));
      end else if (!cor_valid && cor_data !== 112'd0) begin
        fail("cor_data not 0 while cor_valid is low");
      end else begin
        checked++;
      end
    end
    if (cor_valid) begin
      outputs.push_back(cor_data);
    end
    edge_count++;
  end

  task automatic run_stream(input int cycles);
    drive_on = 1'b1;
    repeat (LATENCY + 4) @(posedge core_edge);
    check_on = 1'b1;
    repeat (cycles) @(posedge core_edge);
    drive_on = 1'b0;
    repeat (LATENCY + 2) @(posedge core_edge);
    check_on = 1'b0;
  endtask

  // KNOWN OUTPUTS
  bit outputs_known_on = 1'b0;

  always @(posedge clk_a) begin
    if (outputs_known_on && $isunknown({cor_valid, cor_data, cfg_ack, scan_out})) begin
      fail("an output is unknown after reset");
    end
  end

  always @(posedge cfg_clk) begin
    if (outputs_known_on && $isunknown(cfg_rdata)) begin
      fail("cfg_rdata is unknown after reset");
    end
  end

  // CHECKS
  task automatic check_registers();
    logic [31:0] value;
    expect_reg(16'h0000, 32'h71C0_0001);
    expect_reg(16'h0005, 32'd10);
    write_reg(16'h0005, 32'd3);
    expect_reg(16'h0005, 32'd6);
    write_reg(16'h0005, 32'd31);
    expect_reg(16'h0005, 32'd16);
    write_reg(16'h000D, 32'hFFFF_1234);
    expect_reg(16'h000D, 32'h0000_1234);
    write_reg(16'h000D, 32'd4);
    expect_reg(16'h0007, 32'd1);
    expect_reg(16'h0030, 32'd0);
    write_reg(16'hFFFF, 32'd1);
    expect_reg(16'hFFFF, 32'd2);
    expect_reg(16'h0100, 32'd16384);
    expect_reg(16'h0101, 32'd0);
    expect_reg(16'h1000 + 16'd2 * 16'd9, 32'd16384);
    write_reg(16'h1100 + 16'd2 * 16'd9 + 16'd1, 32'hDEAD_BEEF);
    expect_reg(16'h1100 + 16'd2 * 16'd9 + 16'd1, 32'hDEAD_BEEF);
    expect_reg(16'h1100 + 16'd2 * 16'd9, 32'd16384);
    write_reg(16'h1100 + 16'd2 * 16'd9, 32'h1234_5678);
    expect_reg(16'h1100 + 16'd2 * 16'd9 + 16'd1, 32'hDEAD_BEEF);
    expect_reg(16'h1100 + 16'd2 * 16'd9, 32'h1234_5678);
    expect_reg(16'h1000 + 16'd2 * 16'd9 + 16'd1, 32'd0);
    read_reg(16'h0203, value);
    if (value !== 32'd0) begin
      fail($sformatf("EST H3 of lane 0 reads %h before any block", value));
    end
  endtask

  task automatic check_capture();
    logic [31:0] value;
    logic [127:0] line;
    logic [127:0] first;
    int start;
    outputs.delete();
    write_reg(16'h0020, 32'd1);
    do begin
      read_reg(16'h0020, value);
    end while (value[0]);
    if (value[1:0] !== 2'b10) begin
      fail($sformatf("CAP_CTRL reads %h after the capture", value));
    end
    start = -1;
    for (int word = 0; word < 24; word++) begin
      write_reg(16'h0021, 32'(word * 37));
      for (int part = 0; part < 4; part++) begin
        read_reg(16'h0024 + 16'(part), value);
        line[32*part +: 32] = value;
      end
      if (word == 0) begin
        first = line;
        foreach (outputs[index]) begin
          if (start < 0 && outputs[index] == line[111:0]) begin
            start = index;
          end
        end
        if (start < 0) begin
          fail("capture word 0 matches no output word");
        end
      end else if (start >= 0) begin
        if (line[111:0] !== outputs[start + word * 37]) begin
          fail($sformatf("capture word %0d differs from its output word", word * 37));
        end
        if (line[127:112] !== 16'(first[127:112] + word * 37)) begin
          fail($sformatf("capture word %0d has count %h", word * 37, line[127:112]));
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    #120000;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    #10000;
    outputs_known_on = 1'b1;
    wait_state(32'h2);

    check_registers();
    write_reg(16'h0005, 32'd6);
    write_reg(16'h0003, 32'd1);
    wait_state(32'h4);
    run_stream(700);
    read_reg(16'h0011, value);
    if (value < 32'd6) begin
      fail($sformatf("BLOCKS reads %0d after the stream", value));
    end
    expect_reg(16'h0010, 32'd0);

    invalid_share = 1000000;
    drive_on = 1'b1;
    check_capture();
    drive_on = 1'b0;

    write_reg(16'h0001, 32'd1);
    repeat (3) @(posedge clk_a);
    wait_state(32'h3);
    mode_b = 1'b1;
    write_reg(16'h0003, 32'd1);
    wait_state(32'h5);
    invalid_share = 5;
    run_stream(500);

    write_reg(16'h0001, 32'd0);
    wait_state(32'h2);
    mode_b = 1'b0;
    write_reg(16'h0003, 32'd1);
    wait_state(32'h4);
    run_stream(300);

    if (checked < 1400) begin
      fail($sformatf("only %0d output cycles checked", checked));
    end
    if (errors == 0) begin
      $display("PASS top_smoke_tb: %0d output cycles checked", checked);
    end
    $finish;
  end

endmodule
