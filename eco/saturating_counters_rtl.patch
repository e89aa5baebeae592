--- a/rtl/tpp_config.v
+++ b/rtl/tpp_config.v
@@ -403,24 +403,31 @@
 
     // counters
     wire [2:0] count_clk;
+    wire       overruns_full = &overruns;
+    wire       pretrig_ignored_full = &pretrig_ignored_count;
+    wire       decision_ignored_near = &decision_ignored_count[15:1];
+    wire       decision_ignored_full = decision_ignored_near & decision_ignored_count[0];
+
+    // a step of two from 0xFFFE ends at 0xFFFF
+    wire [1:0] decision_step = decision_ignored_near ? {1'b0, |decision_ignored} : decision_ignored;
 
     tpp_clock_gate u_overrun_gate (
         .clk     (clk),
-        .enable  (overrun | ~rst_n),
+        .enable  ((overrun | ~rst_n) & ~overruns_full),
         .scan_en (scan_en),
         .gclk    (count_clk[0])
     );
 
     tpp_clock_gate u_pretrig_gate (
         .clk     (clk),
-        .enable  (pretrig_ignored | ~rst_n),
+        .enable  ((pretrig_ignored | ~rst_n) & ~pretrig_ignored_full),
         .scan_en (scan_en),
         .gclk    (count_clk[1])
     );
 
     tpp_clock_gate u_decision_gate (
         .clk     (clk),
-        .enable  ((decision_ignored != 2'd0) | ~rst_n),
+        .enable  (((decision_ignored != 2'd0) | ~rst_n) & ~decision_ignored_full),
         .scan_en (scan_en),
         .gclk    (count_clk[2])
     );
@@ -443,7 +450,7 @@
         if (!rst_n)
             decision_ignored_count <= 16'd0;
         else
-            decision_ignored_count <= decision_ignored_count + {14'd0, decision_ignored};
+            decision_ignored_count <= decision_ignored_count + {14'd0, decision_step};
     end
 
 endmodule
