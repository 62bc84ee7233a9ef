diff -ruN a/tests/unit/corr/favg_corr_tb.sv b/tests/unit/corr/favg_corr_tb.sv
--- a/tests/unit/corr/favg_corr_tb.sv
+++ b/tests/unit/corr/favg_corr_tb.sv
@@ -40,6 +40,10 @@
   logic clk = 1'b0;
   logic rst_n;
 
+  // Release 1.1 minimum valid strips, held at 0: the release 1.0 checks
+  // stand, and the top-level bench covers the field
+  logic [2:0] cfg_min_strips = 3'd0;
+
   // give the asynchronous resets an edge
   initial begin
     rst_n = 1'b1;
diff -ruN a/tests/unit/corr/favg_peak_tb.sv b/tests/unit/corr/favg_peak_tb.sv
--- a/tests/unit/corr/favg_peak_tb.sv
+++ b/tests/unit/corr/favg_peak_tb.sv
@@ -12,6 +12,10 @@
   logic clk = 1'b0;
   logic rst_n;
 
+  // Release 1.1 minimum valid strips, held at 0: the release 1.0 checks
+  // stand, and the top-level bench covers the field
+  logic [2:0] cfg_min_strips = 3'd0;
+
   always #5 clk = ~clk;
 
   initial begin
