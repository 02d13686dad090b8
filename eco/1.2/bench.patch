diff -ruN a/tb/dddc_tb.sv b/tb/dddc_tb.sv
--- a/tb/dddc_tb.sv
+++ b/tb/dddc_tb.sv
@@ -11,6 +11,11 @@
   localparam int APB_TIMEOUT = 16;
   localparam int APB_TABLE_TIMEOUT = 400;
   localparam int APB_MAX_CYCLES = 8;
+  localparam real PCLK_PERIOD = 10.0;
+  localparam real LAUNCH_PHASE_MIN = 0.25;
+  localparam real LAUNCH_PHASE_MAX = 0.6;
+  localparam real LAUNCH_LEAD = 7.5;
+  localparam int REFUSAL_STREAM = 32;
   localparam int MAX_ERRORS = 20;
   localparam int RECENT_WRITES = 16;
   localparam int RECENT_MARGIN = 2;
@@ -49,7 +54,7 @@
   localparam logic [11:0] REG_LOG_HI = 12'h084;
   localparam logic [11:0] REG_LOG_COUNT = 12'h088;
 
-  localparam logic [31:0] ID_VALUE = 32'hDDDC_0002;
+  localparam logic [31:0] ID_VALUE = 32'hDDDC_0003;
   localparam logic [7:0] LOG_THRESHOLD_RESET = 8'd96;
 
   localparam logic [5:0] CTRL_RESET = 6'b010101;
@@ -238,6 +243,7 @@
 
   // bench state, all set by reset_bench before the first clock edge
   int cycle;
+  real clk_rise_time;
   int epoch;
   bit checks_on;
   bit in_reset;
@@ -1272,6 +1278,7 @@
   endfunction
 
   always @(posedge clk) begin
+    clk_rise_time = $realtime;
     if (!rst_n) begin
       if (!in_reset) reset_scheduler();
       in_reset = 1;
@@ -1449,8 +1456,11 @@
   int apb_done;
   int apb_state;
   int apb_waited;
+  real pclk_rise_time;
+  int apb_launch_cycle;
 
   always @(posedge pclk) begin
+    pclk_rise_time = $realtime;
     if (!presetn) begin
       if (apb_state != 0 || apb_start) begin
         apb_response_completed = 0;
@@ -1464,6 +1474,7 @@
     end else if (apb_state == 0) begin
       if (apb_start) begin
         apb_start = 0;
+        apb_launch_cycle = cycle;
         apb_psel <= 1;
         apb_penable <= 0;
         apb_pwrite <= apb_request_write;
@@ -1676,8 +1687,8 @@
     pclk = 0;
     #3.1;
     forever begin
-      #5.0 pclk = 1;
-      #5.0 pclk = 0;
+      #(PCLK_PERIOD / 2) pclk = 1;
+      #(PCLK_PERIOD / 2) pclk = 0;
     end
   end
 
diff -ruN a/tb/dddc_tb_tests.svh b/tb/dddc_tb_tests.svh
--- a/tb/dddc_tb_tests.svh
+++ b/tb/dddc_tb_tests.svh
@@ -1672,7 +1672,9 @@
   // a full log of uncorrectable lines, filled with LOG_THRESHOLD at its reset value
   task automatic full_log_threshold_case();
     logic [7:0] never [3];
-    apb_expect(REG_IRQ_STATUS, 32'hA, " after the log filled past LOG_THRESHOLD at its reset value");
+    apb_expect(REG_IRQ_STATUS, 32'h1A, " after the log filled past LOG_THRESHOLD at its reset value");
+    apb_write(REG_IRQ_STATUS, 32'h10);
+    apb_expect(REG_IRQ_STATUS, 32'hA, " after the refusals were cleared");
     set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_LOG);
     wait_irq(1, 0, "full log");
 
@@ -1693,6 +1695,9 @@
     apb_write(REG_IRQ_STATUS, 32'h8);
     read_line(fresh_line(200), device_error(0, 7, random_symbol()));
     drain();
+    apb_expect(REG_IRQ_STATUS, 32'h13, " after a corrected line refused by the full log, LOG_THRESHOLD at 0");
+    wait_irq(1, 0, "corrected line refused with only irq_log_en set");
+    apb_write(REG_IRQ_STATUS, 32'h10);
     apb_expect(REG_IRQ_STATUS, 32'h3, " after a corrected line with LOG_THRESHOLD at 0");
     wait_irq(0, 0, "corrected line with only irq_log_en set");
 
@@ -1701,6 +1706,137 @@
     set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
   endtask
 
+  // Waits for a pclk edge at least LAUNCH_LEAD ns ahead that falls between LAUNCH_PHASE_MIN and
+  // LAUNCH_PHASE_MAX of its clk cycle, so that an access started there crosses in the same number of clk
+  // cycles every time. The lead leaves time to issue a read whose data arrive a few cycles after the
+  // edge. Returns the cycle that holds the edge.
+  task automatic wait_launch_edge(output int launch);
+    real next_rise;
+    real offset;
+    real phase;
+    forever begin
+      @(negedge clk);
+      next_rise = pclk_rise_time + PCLK_PERIOD;
+      offset = next_rise - clk_rise_time;
+      phase = offset / period_ns - $floor(offset / period_ns);
+      if (next_rise - $realtime > LAUNCH_LEAD && phase > LAUNCH_PHASE_MIN && phase < LAUNCH_PHASE_MAX) begin
+        launch = cycle + int'($floor(offset / period_ns));
+        return;
+      end
+    end
+  endtask
+
+  // Refusals in consecutive cycles across a clear of LOG_DROP_COUNT, which wins over the refusal of its
+  // own cycle, show the cycle in which the clear is performed. Returns it as the DFI cycle, counted from
+  // the launch cycle, of the line whose refusal falls in it.
+  task automatic find_clear_cycle(output int offset);
+    int launch;
+    int first_dfi;
+    logic [31:0] counted;
+    logic [33:0] stream[$];
+    wait_launch_edge(launch);
+    for (int k = 0; k < REFUSAL_STREAM; k++) begin
+      stream.push_back(fresh_line());
+      read_line(stream[k], two_devices(), cycle + 1 + k, 0, 8);
+    end
+    apb_write(REG_LOG_DROP_COUNT, 32'h0);
+    if (apb_launch_cycle != launch) fail($sformatf("APB write started in cycle %0d, planned for %0d", apb_launch_cycle, launch));
+    drain();
+    apb_read(REG_LOG_DROP_COUNT, counted);
+    first_dfi = reads[find_read(stream[0]) % READ_RING].dfi;
+    foreach (stream[k])
+      if (reads[find_read(stream[k]) % READ_RING].dfi != first_dfi + k) fail("refused lines not on DFI in consecutive cycles");
+    if (counted == 0 || counted >= REFUSAL_STREAM)
+      fail($sformatf("clear of LOG_DROP_COUNT outside the %0d refusals: %0d counted after it", REFUSAL_STREAM, counted));
+    offset = first_dfi + REFUSAL_STREAM - 1 - int'(counted) - launch;
+    note($sformatf("a clear started at a pclk edge in cycle l is performed in the refusal cycle of the line on DFI in cycle l + %0d",
+                   offset));
+  endtask
+
+  // one refusal 'shift' cycles after the cycle of a clear of bit 4
+  task automatic refusal_at_clear(input int offset, input int shift);
+    int launch;
+    int delay;
+    int dfi;
+    logic [33:0] addr;
+    logic [31:0] data;
+    apb_write(REG_IRQ_STATUS, 32'h10);
+    wait_launch_edge(launch);
+    addr = fresh_line();
+    delay = launch + offset + shift - cycle - 1;
+    if (delay < 8) fail($sformatf("refusal %0d cycles from a clear: a PHY delay of %0d cycles would be needed", shift, delay));
+    read_line(addr, two_devices(), cycle + 1, 0, delay);
+    apb_write(REG_IRQ_STATUS, 32'h10);
+    if (apb_launch_cycle != launch) fail($sformatf("APB write started in cycle %0d, planned for %0d", apb_launch_cycle, launch));
+    drain();
+    dfi = reads[find_read(addr) % READ_RING].dfi;
+    if (dfi != launch + offset + shift) fail($sformatf("line on DFI in cycle %0d, planned for %0d", dfi, launch + offset + shift));
+    apb_read(REG_IRQ_STATUS, data);
+    if (data[4] !== (shift >= 0))
+      fail($sformatf("refusal %0d cycles after the cycle of a clear of IRQ_STATUS bit 4: IRQ_STATUS reads %0h", shift, data));
+  endtask
+
+  // IRQ_STATUS bit 4 against refusals of the full log, entered with the log full, bit 3 set and bit 4 clear
+  task automatic log_refusal_case();
+    logic [31:0] dropped;
+    int offset;
+    set_ctrl(CTRL_WRITEBACK);
+    apb_read(REG_LOG_DROP_COUNT, dropped);
+    apb_expect(REG_IRQ_STATUS, 32'h8, " with a full log and no refusal since the last clear");
+
+    // a clean line is not logged, so it is not refused
+    read_line(fresh_line(), '0);
+    drain();
+    apb_expect(REG_LOG_DROP_COUNT, dropped, " after a clean line with the log full");
+    apb_expect(REG_IRQ_STATUS, 32'h8, " after a clean line with the log full");
+
+    // bits 3 and 4 together, bit 3 cleared first
+    read_line(fresh_line(), two_devices());
+    drain();
+    apb_expect(REG_LOG_DROP_COUNT, dropped + 1, " after a refusal");
+    apb_expect(REG_IRQ_STATUS, 32'h1A, " after a refusal with the log at LOG_THRESHOLD");
+    wait_irq(0, 0, "refusal with irq_log_en clear");
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_LOG);
+    wait_irq(1, 0, "bits 3 and 4 with irq_log_en set");
+    apb_write(REG_LOG_THRESHOLD, 32'd0);
+    apb_write(REG_IRQ_STATUS, 32'h8);
+    apb_expect(REG_IRQ_STATUS, 32'h12, " after a clear of bit 3 with bit 4 set");
+    wait_irq(1, 0, "bit 4 alone with irq_log_en set");
+
+    // only irq_log_en forwards bit 4
+    set_ctrl(CTRL_WRITEBACK);
+    wait_irq(0, 0, "bit 4 with irq_log_en clear");
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_CE);
+    wait_irq(0, 0, "bit 4 with only irq_ce_en set");
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_LOG);
+    wait_irq(1, 0, "bit 4 with irq_log_en set again");
+    apb_write(REG_IRQ_STATUS, 32'h10);
+    apb_expect(REG_IRQ_STATUS, 32'h2, " after a clear of bit 4");
+    wait_irq(0, 0, "bits 3 and 4 cleared");
+
+    // bits 3 and 4 together, bit 4 cleared first
+    read_line(fresh_line(), two_devices());
+    drain();
+    apb_write(REG_LOG_THRESHOLD, 32'd128);
+    apb_expect(REG_IRQ_STATUS, 32'h1A, " after a refusal with LOG_THRESHOLD at 128");
+    apb_write(REG_IRQ_STATUS, 32'h10);
+    apb_expect(REG_IRQ_STATUS, 32'hA, " after a clear of bit 4 with bit 3 set");
+    wait_irq(1, 0, "bit 3 alone with irq_log_en set");
+    apb_write(REG_LOG_THRESHOLD, 32'd0);
+    apb_write(REG_IRQ_STATUS, 32'h8);
+    apb_expect(REG_IRQ_STATUS, 32'h2, " after a clear of bit 3");
+    wait_irq(0, 0, "bits 3 and 4 cleared in turn");
+    apb_expect(REG_LOG_DROP_COUNT, dropped + 2, " after two refusals");
+    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
+
+    // a refusal in the cycle of a clear sets the bit, one in the cycle before does not
+    find_clear_cycle(offset);
+    for (int shift = -1; shift <= 1; shift++) refusal_at_clear(offset, shift);
+
+    apb_write(REG_LOG_THRESHOLD, {24'h0, LOG_THRESHOLD_RESET});
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic error;
@@ -1883,11 +2019,21 @@
     // a full log stops and counts what it drops
     apb_expect(REG_LOG_COUNT, 32'd12);
     log_threshold_case();
-    for (int k = 0; k < 120; k++) read_line(fresh_line(), two_devices());
+    for (int k = 0; k < 116; k++) read_line(fresh_line(), two_devices());
+    drain();
+    apb_expect(REG_LOG_COUNT, 32'd128);
+    apb_expect(REG_LOG_DROP_COUNT, 32'd0, " with the log just full");
+    apb_expect(REG_IRQ_STATUS, 32'hA, " with the log just full");
+    read_line(fresh_line(), two_devices());
+    drain();
+    apb_expect(REG_LOG_DROP_COUNT, 32'd1, " after the first refusal");
+    apb_expect(REG_IRQ_STATUS, 32'h1A, " after the first refusal");
+    for (int k = 0; k < 3; k++) read_line(fresh_line(), two_devices());
     drain();
     apb_expect(REG_LOG_COUNT, 32'd128);
     apb_expect(REG_LOG_DROP_COUNT, 32'd4);
     full_log_threshold_case();
+    log_refusal_case();
 
     // table addressing and commands under load
     mark_index_case();
@@ -1896,6 +2042,17 @@
     // event queue filled and drained
     event_burst_case(70, 4);
     event_burst_case(71, 12);
+
+    // rst_n clears bit 4 with the log
+    read_line(fresh_line(), two_devices());
+    drain();
+    apb_read(REG_IRQ_STATUS, data);
+    if (!data[4]) fail($sformatf("IRQ_STATUS %0h after a refusal, before rst_n", data));
+    start_codec(CTRL_RESET);
+    apb_expect(REG_IRQ_STATUS, 32'h0, " after rst_n with bit 4 set");
+    apb_expect(REG_LOG_COUNT, 32'h0, " after rst_n with a full log");
+    apb_expect(REG_LOG_DROP_COUNT, 32'h0, " after rst_n");
+    apb_expect(REG_ID, ID_VALUE, " after rst_n");
   endtask
 
   // patrol scrub
diff -ruN a/tests/fourstate/dddc_fourstate_tb.sv b/tests/fourstate/dddc_fourstate_tb.sv
--- a/tests/fourstate/dddc_fourstate_tb.sv
+++ b/tests/fourstate/dddc_fourstate_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CTRL = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
+  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] REG_MARK_THRESHOLD = 12'h010;
 
   logic clk = 0;
@@ -223,7 +224,8 @@
     fork
       begin
         wait_status();
-        apb_expect(0, REG_ID, '0, 32'hDDDC_0002, 0);
+        apb_expect(0, REG_ID, '0, 32'hDDDC_0003, 0);
+        apb_expect(0, REG_IRQ_STATUS, '0, 32'h0, 0);
         apb_expect(1, REG_MARK_THRESHOLD, 32'h3, '0, 0);
         apb_expect(0, REG_MARK_THRESHOLD, '0, 32'h3, 0);
         apb_expect(0, REG_CTRL, '0, 32'h15, 0);
