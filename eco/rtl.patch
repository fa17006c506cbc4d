--- a/rtl/tic_top.sv
+++ b/rtl/tic_top.sv
@@ -59,6 +59,7 @@
   logic             mode_req;
   logic             ctl_bypass;
   logic             ctl_cap_raw;
+  logic             ctl_cal_hold;
   logic [4:0]       block_k;
   logic [2:0]       cal_en;
   logic [15:0]      step_offset;
@@ -407,6 +408,8 @@
     .skew_thr     (skew_thr),
     .band         (band),
     .mode         (clk_sel),
+    .cal_hold     (ctl_cal_hold),
+    .cap_busy     (cap_busy),
     .load         (load),
     .load_allowed (load_allowed),
     .seq_load     (seq_load),
@@ -466,6 +469,7 @@
     .mode_req    (mode_req),
     .ctl_bypass  (ctl_bypass),
     .ctl_cap_raw (ctl_cap_raw),
+    .ctl_cal_hold (ctl_cal_hold),
     .block_k     (block_k),
     .cal_en      (cal_en),
     .step_offset (step_offset),
--- a/rtl/top_cal.sv
+++ b/rtl/top_cal.sv
@@ -22,6 +22,8 @@
   input  logic [15:0]      skew_thr,
   input  logic [3:0]       band,
   input  logic             mode,
+  input  logic             cal_hold,
+  input  logic             cap_busy,
 
   input  logic             load,
   input  logic             load_allowed,
@@ -218,9 +220,10 @@
 
   // MARKER TIMER
   // The lanes have divided the ended block 24 cycles after its marker, so K
-  // and the round start then.
+  // and the round start then. With cal_hold set, a block that ends while a
+  // capture is under way gives no round.
   assign timer_fire = timer == 5'd1;
-  assign round_fire = timer_fire && marker_ended_block && round_en != 3'd0;
+  assign round_fire = timer_fire && marker_ended_block && round_en != 3'd0 && !(cal_hold && cap_busy);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -15,6 +15,7 @@
   output logic        mode_req,
   output logic        ctl_bypass,
   output logic        ctl_cap_raw,
+  output logic        ctl_cal_hold,
   output logic [4:0]  block_k,
   output logic [2:0]  cal_en,
   output logic [15:0] step_offset,
@@ -45,7 +46,7 @@
   input  logic [31:0] cap_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h71C0_0001;
+  localparam logic [31:0] ID_VALUE = 32'h71C0_0002;
 
   // SIGNALS
   logic        request;
@@ -249,6 +250,7 @@
       mode_req    <= 1'b0;
       ctl_bypass  <= 1'b0;
       ctl_cap_raw <= 1'b0;
+      ctl_cal_hold <= 1'b0;
       block_k     <= 5'd10;
       cal_en      <= 3'd0;
       step_offset <= 16'd1;
@@ -263,7 +265,7 @@
     end else if (write) begin
       case (cmd_addr)
         16'h0001: mode_req    <= cmd_wdata[0];
-        16'h0004: {ctl_cap_raw, ctl_bypass} <= cmd_wdata[1:0];
+        16'h0004: {ctl_cal_hold, ctl_cap_raw, ctl_bypass} <= cmd_wdata[2:0];
         16'h0005: block_k     <= clip_block(cmd_wdata[4:0]);
         16'h0006: cal_en      <= cmd_wdata[2:0];
         16'h0007: step_offset <= cmd_wdata[15:0];
@@ -286,7 +288,7 @@
       16'h0000: local_value = ID_VALUE;
       16'h0001: local_value = {31'd0, mode_req};
       16'h0002: local_value = {26'd0, state};
-      16'h0004: local_value = {30'd0, ctl_cap_raw, ctl_bypass};
+      16'h0004: local_value = {29'd0, ctl_cal_hold, ctl_cap_raw, ctl_bypass};
       16'h0005: local_value = {27'd0, block_k};
       16'h0006: local_value = {29'd0, cal_en};
       16'h0007: local_value = {16'd0, step_offset};
