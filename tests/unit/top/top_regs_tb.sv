// Register port crossing and register file, with both resets cut into accesses.
`timescale 1ps / 1ps

module top_regs_tb;

  parameter int ACCESSES = 400;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n;
  logic port_rst_n;
  int   cfg_half = 10000;

  always #500 clk = ~clk;

  initial begin
    #3300;
    forever begin
      #(cfg_half) cfg_clk = ~cfg_clk;
    end
  end

  tic_rst_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  tic_port_rst_sync u_port_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_n_sync (port_rst_n)
  );

  // DESIGN
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        mode_req;
  logic        ctl_bypass;
  logic        ctl_cap_raw;
  logic [4:0]  block_k;
  logic [2:0]  cal_en;
  logic [15:0] step_offset;
  logic [15:0] step_gain;
  logic [15:0] step_skew;
  logic [31:0] dz_offset;
  logic [31:0] dz_gain;
  logic [31:0] dz_skew;
  logic [15:0] skew_thr;
  logic [3:0]  band;
  logic [9:0]  cap_addr;
  logic        confirm;
  logic        load;
  logic        cap_start;
  logic [9:0]  cmd_index;
  logic        cmd_store;
  logic        cmd_we;
  logic [31:0] cmd_wdata;
  logic        cal_req;
  logic        cap_req;
  logic [5:0]  state = 6'h15;
  logic [31:0] rounds = 32'h0000_0123;
  logic [31:0] blocks = 32'h0004_5678;
  logic [2:0]  cap_status = 3'b101;
  logic        cal_ack;
  logic [31:0] cal_rdata;
  logic        cap_ack;
  logic [31:0] cap_rdata;

  top_regs dut (
    .port_clk   (cfg_clk),
    .port_rst_n (port_rst_n),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (1'b0),
    .*
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%0t: %s", $time, what);
  endtask

  // DELEGATED UNITS
  // Each answers after a random delay with data made from the command.
  int cal_wait = -1;
  int cal_long = 0;
  int cap_wait = -1;
  int pulses_confirm = 0;
  int pulses_load = 0;
  int pulses_start = 0;

  assign cal_ack   = cal_wait == 0;
  assign cap_ack   = cap_wait == 0;
  assign cal_rdata = cal_ack ? {cmd_store, 11'h5A5, cmd_index, 10'h0} : 32'hX;
  assign cap_rdata = cap_ack ? {22'h3C3C3C, cmd_index} : 32'hX;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      cal_wait <= -1;
      cap_wait <= -1;
    end else begin
      if (cal_req) begin
        cal_wait <= cal_long > 0 ? cal_long : $urandom % 40;
      end else if (cal_wait >= 0) begin
        cal_wait <= cal_wait - 1;
      end
      if (cap_req) begin
        cap_wait <= $urandom % 3;
      end else if (cap_wait >= 0) begin
        cap_wait <= cap_wait - 1;
      end
    end
    pulses_confirm += int'(confirm);
    pulses_load    += int'(load);
    pulses_start   += int'(cap_start);
  end

  // REGISTER MODEL
  logic [31:0] model [logic [15:0]];

  function automatic logic [31:0] rw_mask(input logic [15:0] addr);
    case (addr)
      16'h0001: return 32'h1;
      16'h0004: return 32'h3;
      16'h0005: return 32'h1F;
      16'h0006: return 32'h7;
      16'h0007, 16'h0008, 16'h0009, 16'h000D: return 32'hFFFF;
      16'h000A, 16'h000B, 16'h000C: return 32'hFFFF_FFFF;
      16'h000E: return 32'hF;
      16'h0021: return 32'h3FF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_reset();
    model.delete();
    model[16'h0001] = 0;
    model[16'h0004] = 0;
    model[16'h0005] = 10;
    model[16'h0006] = 0;
    model[16'h0007] = 1;
    model[16'h0008] = 1;
    model[16'h0009] = 1;
    model[16'h000A] = 0;
    model[16'h000B] = 0;
    model[16'h000C] = 0;
    model[16'h000D] = 4;
    model[16'h000E] = 0;
    model[16'h0021] = 0;
  endtask

  function automatic logic [31:0] written(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    value = data & rw_mask(addr);
    if (addr == 16'h0005) begin
      value = value < 6 ? 6 : (value > 16 ? 16 : value);
    end
    return value;
  endfunction

  function automatic logic [31:0] expected_read(input logic [15:0] addr);
    if (model.exists(addr)) begin
      return model[addr];
    end
    if (addr == 16'h0000) begin
      return 32'h71C0_0001;
    end
    if (addr == 16'h0002) begin
      return {26'd0, state};
    end
    if (addr == 16'h0010) begin
      return rounds;
    end
    if (addr == 16'h0011) begin
      return blocks;
    end
    if (addr == 16'h0020) begin
      return {29'd0, cap_status};
    end
    if (addr[15:2] == 14'h0009) begin
      return {22'h3C3C3C, addr[9:0]};
    end
    if (addr[15:5] == 11'h008 || addr[15:5] == 11'h010 || addr[15:9] == 7'h08) begin
      return {addr[15:9] == 7'h08, 11'h5A5, addr[9:0], 10'h0};
    end
    return 32'd0;
  endfunction

  // PORT
  // Gives up after a limit, which a hung handshake meets.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acked);
    int cycles;
    @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    cycles    = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!cfg_ack && cycles < 200 && cfg_rst_n);
    acked     = cfg_ack;
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cycles  = 0;
    while (cfg_ack && cycles < 10) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (cfg_ack) begin
      fail("cfg_ack stays high after the request fell");
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    bit acked;
    access(1'b0, 16'hFFFF, 32'd0, value, acked);
    if (!acked) begin
      fail("PORT_STATUS read not acknowledged");
    end
  endtask

  task automatic clear_refused();
    logic [31:0] ignored;
    bit acked;
    access(1'b1, 16'hFFFF, 32'd1, ignored, acked);
  endtask

  function automatic logic [15:0] random_address();
    case ($urandom % 8)
      0: return 16'(1 + $urandom % 14);
      1: return 16'h0010 + 16'($urandom % 2);
      2: return 16'h0020 + 16'($urandom % 8);
      3: return 16'h0100 + 16'($urandom % 40);
      4: return 16'h0200 + 16'($urandom % 40);
      5: return 16'h1000 + 16'($urandom % 600);
      6: return 16'($urandom);
      default: return 16'(1 + $urandom % 14);
    endcase
  endfunction

  task automatic checked_access();
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    bit write;
    bit acked;
    addr  = random_address();
    write = $urandom % 2;
    data  = $urandom;
    if (addr == 16'hFFFF) begin
      addr = 16'h0001;
    end
    access(write, addr, data, value, acked);
    if (!acked) begin
      fail($sformatf("access to %h not acknowledged", addr));
    end
    if (write && model.exists(addr)) begin
      model[addr] = written(addr, data);
    end
    if (write && value !== 32'd0) begin
      fail($sformatf("write to %h returned %h", addr, value));
    end
    if (!write && value !== expected_read(addr)) begin
      fail($sformatf("read of %h returned %h, expected %h", addr, value, expected_read(addr)));
    end
  endtask

  // RESET CASES
  // A core reset cut into an access: the access ends, refused or done, and
  // the port refuses until the core is ready again.
  task automatic core_reset_case(input int delay_ps, input int length_ps);
    logic [31:0] value;
    logic [31:0] status;
    bit acked;
    fork
      begin
        #(delay_ps);
        rst_n = 1'b0;
        #(length_ps);
        rst_n = 1'b1;
      end
      begin
        access(1'b1, 16'h0007, 32'h0000_ABCD, value, acked);
        if (!acked) begin
          fail("access cut by the core reset not acknowledged");
        end
      end
    join
    model_reset();
    clear_refused();
    access(1'b0, 16'h0007, 32'd0, value, acked);
    read_status(status);
    if (status[0] && value !== 32'd0) begin
      fail("refused read returned data");
    end
    while (!status[1]) begin
      read_status(status);
    end
    clear_refused();
    access(1'b0, 16'h0007, 32'd0, value, acked);
    if (value !== 32'd1) begin
      fail($sformatf("STEP_OFFSET reads %h after the core reset (delay %0d, length %0d)", value, delay_ps, length_ps));
    end
  endtask

  // A port reset cut into an access: nothing is acknowledged while it is low,
  // and the write is done wholly or not at all.
  task automatic port_reset_case(input int delay_ps);
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] data;
    bit acked;
    data = $urandom;
    access(1'b0, 16'h000B, 32'd0, earlier, acked);
    fork
      begin
        #(delay_ps);
        cfg_rst_n = 1'b0;
        #100000;
        cfg_rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_req   = 1'b1;
        cfg_we    = 1'b1;
        cfg_addr  = 16'h000B;
        cfg_wdata = data;
        while (cfg_rst_n) begin
          @(posedge cfg_clk);
          if (cfg_ack) begin
            break;
          end
        end
        @(negedge cfg_clk);
        cfg_req = 1'b0;
      end
    join
    repeat (2) @(posedge cfg_clk);
    access(1'b0, 16'h000B, 32'd0, value, acked);
    if (value !== earlier && value !== data) begin
      fail($sformatf("DZ_GAIN reads %h after a cut write of %h over %h", value, data, earlier));
    end
    model[16'h000B] = value;
  endtask

  // A port reset cut into an access that waits longer than the reset in the
  // core: the access that follows gets its own answer.
  task automatic abandoned_case();
    logic [31:0] value;
    bit acked;
    cal_long = 300;
    fork
      begin
        #60000;
        cfg_rst_n = 1'b0;
        #100000;
        cfg_rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_req   = 1'b1;
        cfg_we    = 1'b0;
        cfg_addr  = 16'h0105;
        while (cfg_rst_n) begin
          @(posedge cfg_clk);
        end
        cfg_req = 1'b0;
        while (!cfg_rst_n) begin
          @(posedge cfg_clk);
        end
      end
    join
    cal_long = 0;
    access(1'b0, 16'h0203, 32'd0, value, acked);
    if (value !== expected_read(16'h0203)) begin
      fail($sformatf("read after an abandoned access returned %h", value));
    end
  endtask

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && !$past(cfg_rst_n) && cfg_ack && !$past(cfg_ack)) begin
      fail("cfg_ack rose while cfg_rst_n was low");
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] status;
    logic [31:0] value;
    bit acked;
    model_reset();
    #150000;
    cfg_rst_n = 1'b1;
    read_status(status);
    if (status !== 32'd0) begin
      fail($sformatf("PORT_STATUS reads %h while the core is in reset", status));
    end
    access(1'b0, 16'h0000, 32'd0, value, acked);
    read_status(status);
    if (status !== 32'd1 || value !== 32'd0) begin
      fail("access during the core reset not refused");
    end
    rst_n = 1'b1;
    do begin
      read_status(status);
    end while (!status[1]);
    clear_refused();
    read_status(status);
    if (status !== 32'd2) begin
      fail($sformatf("PORT_STATUS reads %h after the clear", status));
    end

    for (int index = 0; index < ACCESSES; index++) begin
      if (index % 50 == 25) begin
        cfg_half = 9000 + $urandom % 4000;
      end
      checked_access();
    end
    if (pulses_confirm + pulses_load + pulses_start == 0) begin
      fail("no action pulse seen");
    end

    for (int index = 0; index < 20; index++) begin
      core_reset_case(int'($urandom % 400000), 100000 + int'($urandom % 50000));
      repeat (5) checked_access();
    end
    for (int index = 0; index < 20; index++) begin
      port_reset_case(int'($urandom % 300000));
      repeat (5) checked_access();
    end
    abandoned_case();
    repeat (5) checked_access();

    if (errors == 0) begin
      $display("PASS top_regs_tb: %0d accesses and 40 cut by a reset", ACCESSES);
    end
    $finish;
  end

endmodule
