--- a/tb/tic_tb.sv
+++ b/tb/tic_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns/1ps
 
+// Shift enable as the testbench drives it, read by the SRAM models.
+package tic_tb_scan_pkg;
+  logic scan_en = 1'b0;
+endpackage
+
 // Register map and reference arithmetic of the tic_top testbench.
 package tic_tb_pkg;
 
@@ -125,6 +130,8 @@
   logic [15:0]  scan_in = '0;
   logic [15:0]  scan_out;
 
+  always @(scan_en) tic_tb_scan_pkg::scan_en = scan_en;
+
   tic_top dut (
     .clk_a     (clk_a),
     .clk_b     (clk_b),
@@ -2626,6 +2633,82 @@
     stop_stream();
   endtask
 
+  // SRAM ACCESS DURING SHIFT
+  // scan_en rises where an SRAM access is due at the next scan_clk edge, and
+  // the SRAM models fail the run if the access is made. In a netlist every
+  // flop shifts while scan_en is high, so nothing is judged from the rise
+  // until a reset of both domains has acted, and each access gets a reset of
+  // its own.
+  localparam int SHIFT_CYCLES = 3;
+
+  task automatic shift_pulse();
+    sb_on = 1'b0;
+    judge_out = 1'b0;
+    judge_cfg = 1'b0;
+    set_class(NEVER);
+    downgrade_in_flight();
+    scan_en = 1'b1;
+    wait_cycles(SHIFT_CYCLES);
+    scan_en = 1'b0;
+    src_remaining = 0;
+  endtask
+
+  // Both resets for at least 100 ns and five scan_clk cycles. From power-on
+  // test_mode rises inside the reset.
+  task automatic shift_reset();
+    rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    reset_began();
+    #(60.0);
+    judge_out = 1'b1;
+    judge_cfg = 1'b1;
+    sb_on = 1'b1;
+    forbid_valid_after(0.0);
+    if (!test_mode) begin
+      #(rand_real(40.0, 100.0));
+      test_mode = 1'b1;
+    end
+    #(rand_real(100.0, 140.0));
+    cfg_rst_n = 1'b1;
+    #(rand_real(0.0, 60.0));
+    rst_n = 1'b1;
+  endtask
+
+  task automatic test_shift_access();
+    int target;
+
+    // INIT writes both coefficient stores
+    shift_reset();
+    wait_cycles(rand_range(8, 100));
+    note("scan_en rises during INIT");
+    shift_pulse();
+
+    // a capture writes each buffer macro in turn, one word a cycle
+    for (int index = 0; index < 4; index++) begin
+      shift_reset();
+      bring_up();
+      confirm();
+      reg_write(ADDR_CAP_CTRL, 32'h1);
+      reg_expect(ADDR_CAP_CTRL, 32'h1, "CAP_CTRL before the stream");
+      reset_counts();
+      start_random(1000, -1);
+      target = 256 * index + rand_range(1, 250);
+      while (out_count < target) @(conv_tick);
+      note($sformatf("scan_en rises before capture word %0d", target));
+      shift_pulse();
+    end
+
+    // the block works again after a reset
+    shift_reset();
+    bring_up();
+    store_expect(1'b0, rand_range(0, 127), ENTRY_NOMINAL, "store A after a shift and a reset");
+    store_expect(1'b1, rand_range(0, 127), ENTRY_NOMINAL, "store B after a shift and a reset");
+    confirm();
+    start_random(950, 200);
+    wait_stream_done(latency + 4);
+    reg_expect(ADDR_STATE, STATE_RUN_A, "STATE after a shift and a reset");
+  endtask
+
   // MAIN
   task automatic run_case_list();
     int fd;
@@ -2801,8 +2884,17 @@
 
   initial begin
     wait (started);
+    if (test_name == "shift_access") begin
+      test_shift_access();
+      finish_test();
+    end
+  end
+
+  initial begin
+    wait (started);
     case (test_name)
-      "workload_a", "workload_b", "nyquist", "cases", "switch", "resets", "regs", "capture", "cal": ;
+      "workload_a", "workload_b", "nyquist", "cases", "switch", "resets", "regs", "capture", "cal",
+      "shift_access": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
