diff -ruN a/tests/fourstate/dddc_fourstate_tb.sv b/tests/fourstate/dddc_fourstate_tb.sv
--- a/tests/fourstate/dddc_fourstate_tb.sv
+++ b/tests/fourstate/dddc_fourstate_tb.sv
@@ -6,7 +6,8 @@
   localparam real PCLK_PERIOD = 10.0;
   localparam real RESET_LENGTH = 30.0;
   localparam int OPEN_TIMEOUT = 400;
-  localparam int CHECK_CYCLES = 600;
+  localparam int OPEN_EARLIEST = 258;
+  localparam int CHECK_CYCLES = 860;
   localparam int APB_TIMEOUT = 40;
   localparam int MAX_REPORTS = 10;
 
@@ -76,9 +77,12 @@
   // checks
   int errors = 0;
   int unknown_samples[string];
+  int closed_samples[string];
   bit core_checks = 0;
   bit apb_checks = 0;
+  bit closed = 1;
   int core_cycles = 0;
+  int closed_cycles = 0;
   int returned = 0;
 
   function automatic void report(input string what);
@@ -95,8 +99,31 @@
     end
   endfunction
 
+  function automatic void low(input string name, input logic value);
+    if (value !== 1'b0) begin
+      if (!closed_samples.exists(name)) closed_samples[name] = 0;
+      closed_samples[name]++;
+      report($sformatf("%s is %b while the codec is closed", name, value));
+    end
+  endfunction
+
+  // the opening is not seen at the pins, so the closed checks end when fab_wr_ready rises in
+  // the cycle after it, and none of the other outputs may rise before that cycle
   always @(negedge clk) begin
     if (core_checks) begin
+      if (closed && core_cycles >= OPEN_EARLIEST && fab_wr_ready === 1'b1) begin
+        closed = 0;
+        $display("fab_wr_ready rises %0d clk cycles after the release of rst_n", core_cycles);
+      end
+      if (closed) begin
+        closed_cycles++;
+        low("dfi_wrdata_en", dfi_wrdata_en);
+        low("fab_wr_ready", fab_wr_ready);
+        low("fab_rd_valid", fab_rd_valid);
+        low("cmd_rd_credit", cmd_rd_credit);
+        low("cmd_wq_valid", cmd_wq_valid);
+        low("cmd_scrub_valid", cmd_scrub_valid);
+      end
       core_cycles++;
       known("dfi_wrdata_en", dfi_wrdata_en);
       known("fab_wr_ready", fab_wr_ready);
@@ -204,6 +231,7 @@
     #(RESET_LENGTH);
     rst_n = 1;
     presetn = 1;
+    core_checks = 1;
     fork
       @(posedge pclk) apb_checks = 1;
     join_none
@@ -217,8 +245,6 @@
     if (fab_wr_ready !== 1'b1) begin
       report($sformatf("codec not open %0d cycles after reset", waited));
     end
-    $display("codec open %0d clk cycles after reset", waited);
-    core_checks = 1;
 
     // accesses and the read run side by side
     fork
@@ -237,7 +263,9 @@
 
     if (returned != 1) report($sformatf("%0d lines returned, expected 1", returned));
     foreach (unknown_samples[name]) $display("unknown  %s in %0d samples", name, unknown_samples[name]);
-    $display("%0d clk cycles checked, %0d errors", core_cycles, errors);
+    foreach (closed_samples[name]) $display("not low  %s in %0d closed samples", name, closed_samples[name]);
+    $display("%0d clk cycles checked from the release of rst_n, %0d of them closed, %0d errors", core_cycles,
+             closed_cycles, errors);
     if (errors) $display("BENCH FAIL");
     else $display("BENCH PASS");
     $finish;
