diff -ruN a/tb/dddc_tb.sv b/tb/dddc_tb.sv
--- a/tb/dddc_tb.sv
+++ b/tb/dddc_tb.sv
@@ -38,6 +38,7 @@
   localparam logic [11:0] REG_EVENT_MERGE_COUNT = 12'h040;
   localparam logic [11:0] REG_LOG_DROP_COUNT = 12'h044;
   localparam logic [11:0] REG_SCRUB_COUNT = 12'h048;
+  localparam logic [11:0] REG_LOG_THRESHOLD = 12'h04C;
   localparam logic [11:0] REG_MARK_INDEX = 12'h050;
   localparam logic [11:0] REG_MARK_DATA = 12'h054;
   localparam logic [11:0] REG_MARK_CMD = 12'h058;
@@ -48,12 +49,16 @@
   localparam logic [11:0] REG_LOG_HI = 12'h084;
   localparam logic [11:0] REG_LOG_COUNT = 12'h088;
 
-  localparam logic [4:0] CTRL_RESET = 5'b10101;
-  localparam logic [4:0] CTRL_WRITEBACK = 5'b00001;
-  localparam logic [4:0] CTRL_SCRUB = 5'b00010;
-  localparam logic [4:0] CTRL_AUTO_MARK = 5'b00100;
-  localparam logic [4:0] CTRL_IRQ_CE = 5'b01000;
-  localparam logic [4:0] CTRL_IRQ_UE = 5'b10000;
+  localparam logic [31:0] ID_VALUE = 32'hDDDC_0002;
+  localparam logic [7:0] LOG_THRESHOLD_RESET = 8'd96;
+
+  localparam logic [5:0] CTRL_RESET = 6'b010101;
+  localparam logic [5:0] CTRL_WRITEBACK = 6'b000001;
+  localparam logic [5:0] CTRL_SCRUB = 6'b000010;
+  localparam logic [5:0] CTRL_AUTO_MARK = 6'b000100;
+  localparam logic [5:0] CTRL_IRQ_CE = 6'b001000;
+  localparam logic [5:0] CTRL_IRQ_UE = 6'b010000;
+  localparam logic [5:0] CTRL_IRQ_LOG = 6'b100000;
 
   localparam logic [1:0] WB_NONE = 2'd0;
   localparam logic [1:0] WB_SURE = 2'd1;
@@ -330,7 +335,7 @@
   int scrub_raise;
 
   // mirrors of the codec's tables and settings
-  logic [4:0] ctrl;
+  logic [5:0] ctrl;
   bit mark_valid [256];
   logic [5:0] mark_device [256];
   int device_events [256][36];
@@ -1525,7 +1530,7 @@
     apb_access(1, addr, data, rdata, error, completed);
     if (!completed) fail($sformatf("APB write to %0h did not complete", addr));
     else if (error) fail($sformatf("APB write to %0h: pslverr", addr));
-    if (completed && !error && addr == REG_CTRL) ctrl = data[4:0];
+    if (completed && !error && addr == REG_CTRL) ctrl = data[5:0];
   endtask
 
   task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
@@ -1542,8 +1547,8 @@
     if (data !== expected) fail($sformatf("register %0h%s reads %0h, expected %0h", addr, what, data, expected));
   endtask
 
-  task automatic set_ctrl(input logic [4:0] value);
-    apb_write(REG_CTRL, {27'h0, value});
+  task automatic set_ctrl(input logic [5:0] value);
+    apb_write(REG_CTRL, {26'h0, value});
   endtask
 
   task automatic wait_not_busy(input logic [11:0] addr);
@@ -1637,7 +1642,7 @@
   endtask
 
   // a fresh start: both resets, then settings for the test
-  task automatic start_codec(input logic [4:0] settings = CTRL_WRITEBACK | CTRL_IRQ_UE);
+  task automatic start_codec(input logic [5:0] settings = CTRL_WRITEBACK | CTRL_IRQ_UE);
     fork
       core_reset(40.0);
       apb_reset(40.0);
diff -ruN a/tb/dddc_tb_tests.svh b/tb/dddc_tb_tests.svh
--- a/tb/dddc_tb_tests.svh
+++ b/tb/dddc_tb_tests.svh
@@ -1127,7 +1127,7 @@
     for (int w = first_write; w < write_count; w++)
       if (!write_done[w % WRITE_RING]) lost.push_back(write_addr[w % WRITE_RING]);
     wait_open();
-    apb_expect(REG_CTRL, {27'h0, CTRL_RESET}, $sformatf(" after %s", name));
+    apb_expect(REG_CTRL, {26'h0, CTRL_RESET}, $sformatf(" after %s", name));
     apb_expect(REG_SCRUB_START_LO, 32'h0, $sformatf(" after %s", name));
     apb_expect(REG_SCRUB_END_LO, 32'h0, $sformatf(" after %s", name));
     apb_expect(REG_SCRUB_INTERVAL, 32'd1024, $sformatf(" after %s", name));
@@ -1162,7 +1162,7 @@
     if (!completed || !error) fail("CTRL write during the table clear did not end with pslverr");
     wait_open();
     note($sformatf("ports open %0d cycles after rst_n release", open_cycle - release_cycle));
-    apb_expect(REG_CTRL, {27'h0, CTRL_RESET}, " after the write during the clear");
+    apb_expect(REG_CTRL, {26'h0, CTRL_RESET}, " after the write during the clear");
     apb_expect(REG_IRQ_STATUS, 32'h0, " after DFI data during reset");
     apb_expect(REG_STATUS, 32'h1);
     wait_irq(0, 0, "after reset");
@@ -1298,8 +1298,8 @@
         apb_reset(30.0);
       end
     join
-    apb_expect(REG_ID, 32'hDDDC_0001, " in the first cycle after presetn");
-    apb_expect(REG_CTRL, {27'h0, CTRL_WRITEBACK | CTRL_IRQ_UE});
+    apb_expect(REG_ID, ID_VALUE, " in the first cycle after presetn");
+    apb_expect(REG_CTRL, {26'h0, CTRL_WRITEBACK | CTRL_IRQ_UE});
     wait_cycles(100);
     read_generator = 0;
     write_generator = 0;
@@ -1331,7 +1331,7 @@
         apb_reset(30.0);
       end
     join
-    apb_expect(REG_ID, 32'hDDDC_0001, " after presetn in the ready cycle");
+    apb_expect(REG_ID, ID_VALUE, " after presetn in the ready cycle");
 
     // both resets together at the minimum length
     fork
@@ -1341,7 +1341,7 @@
     apb_access(1, REG_CTRL, 32'h1, data, error, completed);
     if (!completed || !error) fail("CTRL write in the first cycle after both resets did not end with pslverr");
     wait_open();
-    apb_expect(REG_CTRL, {27'h0, CTRL_RESET});
+    apb_expect(REG_CTRL, {26'h0, CTRL_RESET});
     set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
 
     // rst_n in each cycle of an APB write
@@ -1502,7 +1502,7 @@
     fork
       begin
         apb_write(REG_COUNT_INDEX, 32'd51);
-        apb_expect(REG_ID, 32'hDDDC_0001, " after a write that waited");
+        apb_expect(REG_ID, ID_VALUE, " after a write that waited");
       end
       begin
         wait_cycles(200);
@@ -1607,6 +1607,100 @@
       fail($sformatf("burst of %0d events: %0d dropped from a queue of eight", events, dropped));
   endtask
 
+  // IRQ_STATUS bit 3 against LOG_THRESHOLD, entered with 12 entries in the log
+  task automatic log_threshold_case();
+    logic [31:0] data;
+    apb_read(REG_IRQ_STATUS, data);
+    if (data[3]) fail($sformatf("IRQ_STATUS %0h with 12 log entries and LOG_THRESHOLD at its reset value", data));
+    set_ctrl(CTRL_WRITEBACK);
+    apb_write(REG_IRQ_STATUS, 32'hF);
+    apb_write(REG_LOG_THRESHOLD, 32'd14);
+    apb_expect(REG_IRQ_STATUS, 32'h0, " with 12 log entries and LOG_THRESHOLD at 14");
+
+    // one entry below the threshold, then at it
+    read_line(fresh_line(), two_devices());
+    drain();
+    apb_expect(REG_LOG_COUNT, 32'd13);
+    apb_expect(REG_IRQ_STATUS, 32'h2, " one log entry below LOG_THRESHOLD");
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_LOG);
+    wait_irq(0, 0, "one log entry below LOG_THRESHOLD");
+    set_ctrl(CTRL_WRITEBACK);
+    read_line(fresh_line(), two_devices());
+    drain();
+    apb_expect(REG_LOG_COUNT, 32'd14);
+    apb_expect(REG_IRQ_STATUS, 32'hA, " with the log at LOG_THRESHOLD");
+
+    // only irq_log_en forwards bit 3
+    wait_irq(0, 0, "log at LOG_THRESHOLD with irq_log_en clear");
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_CE);
+    wait_irq(0, 0, "log at LOG_THRESHOLD with only irq_ce_en set");
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_LOG);
+    wait_irq(1, 0, "log at LOG_THRESHOLD with irq_log_en set");
+
+    // a clear at the threshold loses to the set
+    apb_write(REG_IRQ_STATUS, 32'h8);
+    apb_expect(REG_IRQ_STATUS, 32'hA, " after a clear with the log at LOG_THRESHOLD");
+    wait_irq(1, 0, "clear with the log at LOG_THRESHOLD");
+
+    // below the threshold again, the bit stays until it is cleared
+    apb_read(REG_LOG_LO, data);
+    apb_expect(REG_LOG_COUNT, 32'd13);
+    apb_expect(REG_IRQ_STATUS, 32'hA, " after a pop below LOG_THRESHOLD");
+    apb_write(REG_IRQ_STATUS, 32'h8);
+    apb_expect(REG_IRQ_STATUS, 32'h2, " after a clear below LOG_THRESHOLD");
+    wait_irq(0, 0, "bit 3 cleared below LOG_THRESHOLD");
+
+    // the crossing itself raises irq_ce
+    read_line(fresh_line(), two_devices());
+    drain();
+    apb_expect(REG_IRQ_STATUS, 32'hA, " after the log reached LOG_THRESHOLD again");
+    wait_irq(1, 0, "log reached LOG_THRESHOLD with irq_log_en set");
+
+    // threshold 0 never sets the bit
+    apb_write(REG_LOG_THRESHOLD, 32'd0);
+    apb_write(REG_IRQ_STATUS, 32'h8);
+    apb_expect(REG_IRQ_STATUS, 32'h2, " with 14 log entries and LOG_THRESHOLD at 0");
+    wait_irq(0, 0, "LOG_THRESHOLD at 0");
+
+    for (int k = 0; k < 2; k++) apb_read(REG_LOG_LO, data);
+    apb_expect(REG_LOG_COUNT, 32'd12);
+    apb_write(REG_LOG_THRESHOLD, {24'h0, LOG_THRESHOLD_RESET});
+    apb_write(REG_IRQ_STATUS, 32'hF);
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
+  endtask
+
+  // a full log of uncorrectable lines, filled with LOG_THRESHOLD at its reset value
+  task automatic full_log_threshold_case();
+    logic [7:0] never [3];
+    apb_expect(REG_IRQ_STATUS, 32'hA, " after the log filled past LOG_THRESHOLD at its reset value");
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_LOG);
+    wait_irq(1, 0, "full log");
+
+    // 128 entries at most, so no value above it is reached
+    never = '{8'd129, 8'd255, 8'd0};
+    foreach (never[k]) begin
+      apb_write(REG_LOG_THRESHOLD, {24'h0, never[k]});
+      apb_write(REG_IRQ_STATUS, 32'h8);
+      apb_expect(REG_IRQ_STATUS, 32'h2, $sformatf(" with a full log and LOG_THRESHOLD at %0d", never[k]));
+      wait_irq(0, 0, $sformatf("full log and LOG_THRESHOLD at %0d", never[k]));
+    end
+    apb_write(REG_LOG_THRESHOLD, 32'd128);
+    apb_expect(REG_IRQ_STATUS, 32'hA, " with a full log and LOG_THRESHOLD at 128");
+    wait_irq(1, 0, "full log and LOG_THRESHOLD at 128");
+
+    // a corrected line reaches irq_ce through irq_ce_en only
+    apb_write(REG_LOG_THRESHOLD, 32'd0);
+    apb_write(REG_IRQ_STATUS, 32'h8);
+    read_line(fresh_line(200), device_error(0, 7, random_symbol()));
+    drain();
+    apb_expect(REG_IRQ_STATUS, 32'h3, " after a corrected line with LOG_THRESHOLD at 0");
+    wait_irq(0, 0, "corrected line with only irq_log_en set");
+
+    apb_write(REG_LOG_THRESHOLD, {24'h0, LOG_THRESHOLD_RESET});
+    apb_write(REG_IRQ_STATUS, 32'hF);
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic error;
@@ -1615,11 +1709,11 @@
     logic [33:0] logged[$];
     logic [1:0] logged_status[$];
     int logged_device[$];
-    logic [11:0] unmapped [7];
+    logic [11:0] unmapped [6];
     start_codec(CTRL_RESET);
 
     // reset values
-    apb_expect(REG_ID, 32'hDDDC_0001);
+    apb_expect(REG_ID, ID_VALUE);
     apb_expect(REG_CTRL, 32'h15);
     apb_expect(REG_STATUS, 32'h1);
     apb_expect(REG_IRQ_STATUS, 32'h0);
@@ -1630,6 +1724,7 @@
     apb_expect(REG_SCRUB_END_HI, 32'h0);
     apb_expect(REG_SCRUB_INTERVAL, 32'd1024);
     for (logic [11:0] addr = REG_CE_COUNT; addr <= REG_SCRUB_COUNT; addr += 4) apb_expect(addr, 32'h0);
+    apb_expect(REG_LOG_THRESHOLD, {24'h0, LOG_THRESHOLD_RESET});
     apb_expect(REG_MARK_INDEX, 32'h0);
     apb_expect(REG_MARK_DATA, 32'h0);
     apb_expect(REG_MARK_CMD, 32'h0);
@@ -1649,19 +1744,21 @@
     check_mask(REG_SCRUB_END_HI, 32'h3);
     check_mask(REG_SCRUB_INTERVAL, 32'hFFFF);
     apb_write(REG_SCRUB_INTERVAL, 32'd1024);
+    check_mask(REG_LOG_THRESHOLD, 32'hFF);
+    apb_write(REG_LOG_THRESHOLD, {24'h0, LOG_THRESHOLD_RESET});
     check_mask(REG_MARK_INDEX, 32'hFF);
     check_mask(REG_MARK_DATA, 32'hFFFF_FFFF);
     check_mask(REG_COUNT_INDEX, 32'hFF);
-    apb_write(REG_CTRL, 32'hFFFF_FFE0 | 32'h15);
-    apb_expect(REG_CTRL, 32'h15, " after writing undefined bits");
+    apb_write(REG_CTRL, 32'hFFFF_FFC0 | 32'h35);
+    apb_expect(REG_CTRL, 32'h35, " after writing undefined bits");
     apb_write(REG_ID, 32'h0);
-    apb_expect(REG_ID, 32'hDDDC_0001, " after a write");
+    apb_expect(REG_ID, ID_VALUE, " after a write");
     apb_write(REG_STATUS, 32'h0);
     apb_expect(REG_STATUS, 32'h1, " after a write");
     set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
 
     // unmapped addresses
-    unmapped = '{12'h04C, 12'h05C, 12'h078, 12'h07C, 12'h08C, 12'h100, 12'hFFC};
+    unmapped = '{12'h05C, 12'h078, 12'h07C, 12'h08C, 12'h100, 12'hFFC};
     foreach (unmapped[k]) begin
       apb_access(0, unmapped[k], '0, data, error, completed);
       if (!completed || !error) fail($sformatf("read of unmapped %0h without pslverr", unmapped[k]));
@@ -1785,10 +1882,12 @@
 
     // a full log stops and counts what it drops
     apb_expect(REG_LOG_COUNT, 32'd12);
+    log_threshold_case();
     for (int k = 0; k < 120; k++) read_line(fresh_line(), two_devices());
     drain();
     apb_expect(REG_LOG_COUNT, 32'd128);
     apb_expect(REG_LOG_DROP_COUNT, 32'd4);
+    full_log_threshold_case();
 
     // table addressing and commands under load
     mark_index_case();
diff -ruN a/tests/fourstate/dddc_fourstate_tb.sv b/tests/fourstate/dddc_fourstate_tb.sv
--- a/tests/fourstate/dddc_fourstate_tb.sv
+++ b/tests/fourstate/dddc_fourstate_tb.sv
@@ -223,11 +223,11 @@
     fork
       begin
         wait_status();
-        apb_expect(0, REG_ID, '0, 32'hDDDC_0001, 0);
+        apb_expect(0, REG_ID, '0, 32'hDDDC_0002, 0);
         apb_expect(1, REG_MARK_THRESHOLD, 32'h3, '0, 0);
         apb_expect(0, REG_MARK_THRESHOLD, '0, 32'h3, 0);
         apb_expect(0, REG_CTRL, '0, 32'h15, 0);
-        apb_expect(0, 12'h04C, '0, '0, 1);
+        apb_expect(0, 12'h05C, '0, '0, 1);
       end
       one_read();
     join
