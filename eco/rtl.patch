--- a/rtl/tic_top.sv
+++ b/rtl/tic_top.sv
@@ -372,6 +372,7 @@
   top_cap u_cap (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
     .lane_cap_data  (lane_cap_data),
     .word_out_valid (word_out_valid),
     .start          (cap_start),
--- a/rtl/top_cal.sv
+++ b/rtl/top_cal.sv
@@ -775,9 +775,11 @@
     end
   end
 
+  // A shift must neither read nor write a store, so both enables are closed
+  // while scan_en is high.
   tic_sram_coef u_coef_a (
     .clk   (clk),
-    .en    (store_ce[0]),
+    .en    (store_ce[0] & ~scan_en),
     .we    (store_we),
     .addr  (entry),
     .wdata (store_wdata),
@@ -786,7 +788,7 @@
 
   tic_sram_coef u_coef_b (
     .clk   (clk),
-    .en    (store_ce[1]),
+    .en    (store_ce[1] & ~scan_en),
     .we    (store_we),
     .addr  (entry),
     .wdata (store_wdata),
--- a/rtl/top_cap.sv
+++ b/rtl/top_cap.sv
@@ -2,6 +2,7 @@
 module top_cap (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic [7:0][13:0] lane_cap_data,
   input  logic             word_out_valid,
   input  logic             start,
@@ -82,9 +83,11 @@
                           || (read_issue && cap_addr[9:8] == 2'(index));
   end
 
+  // A shift must neither read nor write a buffer macro, so every enable is
+  // closed while scan_en is high.
   tic_sram_cap u_cap0 (
     .clk   (clk),
-    .en    (macro_en[0]),
+    .en    (macro_en[0] & ~scan_en),
     .we    (write),
     .addr  (macro_addr),
     .wdata (word),
@@ -93,7 +96,7 @@
 
   tic_sram_cap u_cap1 (
     .clk   (clk),
-    .en    (macro_en[1]),
+    .en    (macro_en[1] & ~scan_en),
     .we    (write),
     .addr  (macro_addr),
     .wdata (word),
@@ -102,7 +105,7 @@
 
   tic_sram_cap u_cap2 (
     .clk   (clk),
-    .en    (macro_en[2]),
+    .en    (macro_en[2] & ~scan_en),
     .we    (write),
     .addr  (macro_addr),
     .wdata (word),
@@ -111,7 +114,7 @@
 
   tic_sram_cap u_cap3 (
     .clk   (clk),
-    .en    (macro_en[3]),
+    .en    (macro_en[3] & ~scan_en),
     .we    (write),
     .addr  (macro_addr),
     .wdata (word),
