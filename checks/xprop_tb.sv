`timescale 1ns/1ps

// Four-state start of tic_top: every register unknown until the resets act.
module xprop_tb #(
  parameter real PHASE_CFG = 3.0    // first rising edge of cfg_clk, ns
);

  localparam real RESET_NS = 100.0;
  localparam int  AFTER_CYCLES = 300;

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

  // CLOCKS
  initial forever #0.5 clk_a = ~clk_a;
  initial begin
    #0.3;
    forever #0.625 clk_b = ~clk_b;
  end
  initial begin
    #(PHASE_CFG);
    cfg_clk = 1'b1;
    forever #10.0 cfg_clk = ~cfg_clk;
  end
  initial forever #5.0 scan_clk = ~scan_clk;

  int cycle = 0;
  always @(posedge clk_a) cycle++;

  // WATCHED OUTPUTS
  // Each output's last unknown cycle of clk_a, -1 while it has been known.
  localparam int OUTPUTS = 5;
  string   names [OUTPUTS] = '{"cor_valid", "cfg_ack", "scan_out", "cor_data", "cfg_rdata"};
  int      last_unknown [OUTPUTS];
  realtime release_time = 0;
  int      release_cycle = 0;

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(cor_valid);
      1: return $isunknown(cfg_ack);
      2: return $isunknown(scan_out);
      3: return $isunknown(cor_data);
      default: return $isunknown(cfg_rdata);
    endcase
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) last_unknown[i] = 0;
  end

  always @(negedge clk_a) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown(i)) last_unknown[i] = cycle;
    end
  end

  // REGISTER PORT
  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 100) begin
      @(negedge cfg_clk);
      waited++;
    end
    $display("XPROP access %04h %s after %0d port cycles", addr, cfg_ack === 1'b1 ? "acknowledged" : "not acknowledged",
             waited);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 20) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // SEQUENCE
  // Both resets for their minimum time, then a read and a write through the port.
  initial begin
    #(RESET_NS);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    release_time = $realtime;
    release_cycle = cycle;
    cfg_access(1'b0, 16'hFFFF, 32'h0);
    cfg_access(1'b0, 16'h0000, 32'h0);
    cfg_access(1'b1, 16'h0004, 32'h0);
    repeat (AFTER_CYCLES) @(posedge clk_a);
    $display("XPROP release cycle %0d of clk_a at %0.3f ns, end cycle %0d", release_cycle, release_time, cycle);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XPROP output %s last unknown at cycle %0d", names[i], last_unknown[i]);
    end
    $display("XPROP done");
    $finish;
  end

endmodule
