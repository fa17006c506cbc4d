--- a/macros/fakeram_256x128.sv
+++ b/macros/fakeram_256x128.sv
@@ -19,4 +19,12 @@
     end
   end
 
+  // NO ACCESS DURING SHIFT
+  // The macro has no scan_en pin, so the testbench publishes the level it drives.
+  always @(posedge clk) begin
+    if (tic_tb_scan_pkg::scan_en === 1'b1 && ce_in !== 1'b0) begin
+      $error("ce_in of %m is %b at a clock edge while scan_en is high", ce_in);
+    end
+  end
+
 endmodule
--- a/macros/fakeram7_128x64.sv
+++ b/macros/fakeram7_128x64.sv
@@ -19,4 +19,12 @@
     end
   end
 
+  // NO ACCESS DURING SHIFT
+  // The macro has no scan_en pin, so the testbench publishes the level it drives.
+  always @(posedge clk) begin
+    if (tic_tb_scan_pkg::scan_en === 1'b1 && ce_in !== 1'b0) begin
+      $error("ce_in of %m is %b at a clock edge while scan_en is high", ce_in);
+    end
+  end
+
 endmodule
