diff -ruN a/rtl/dddc_registers.sv b/rtl/dddc_registers.sv
--- a/rtl/dddc_registers.sv
+++ b/rtl/dddc_registers.sv
@@ -50,7 +50,7 @@
 );
 
   localparam int COUNTERS = 9;
-  localparam logic [31:0] ID_VALUE = 32'hDDDC_0001;
+  localparam logic [31:0] ID_VALUE = 32'hDDDC_0002;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -65,6 +65,7 @@
   localparam logic [9:0] ADDR_SCRUB_INTERVAL = 10'h009;
   localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h00A;
   localparam logic [9:0] ADDR_COUNTER_LAST = 10'h012;
+  localparam logic [9:0] ADDR_LOG_THRESHOLD = 10'h013;
   localparam logic [9:0] ADDR_MARK_INDEX = 10'h014;
   localparam logic [9:0] ADDR_MARK_DATA = 10'h015;
   localparam logic [9:0] ADDR_MARK_CMD = 10'h016;
@@ -86,7 +87,10 @@
   logic [31:0] read_value;
   logic ctrl_irq_ce_en;
   logic ctrl_irq_ue_en;
-  logic [2:0] irq_status;
+  logic ctrl_irq_log_en;
+  logic [7:0] log_threshold;
+  logic log_at_threshold;
+  logic [3:0] irq_status;
   logic [31:0] counter [COUNTERS];
   logic [5:0] counter_increment [COUNTERS];
   logic [7:0] mark_index;
@@ -111,7 +115,7 @@
   always_comb begin
     mapped = 1'b0;
     if (reg_addr[1:0] == 2'b00) begin
-      if (word <= ADDR_COUNTER_LAST) begin
+      if (word <= ADDR_LOG_THRESHOLD) begin
         mapped = 1'b1;
       end
       if (word == ADDR_MARK_INDEX || word == ADDR_MARK_DATA || word == ADDR_MARK_CMD) begin
@@ -151,9 +155,9 @@
     read_value = '0;
     case (word)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CTRL: read_value = {27'd0, ctrl_irq_ue_en, ctrl_irq_ce_en, ctrl_auto_mark_en, ctrl_scrub_en, ctrl_writeback_en};
+      ADDR_CTRL: read_value = {26'd0, ctrl_irq_log_en, ctrl_irq_ue_en, ctrl_irq_ce_en, ctrl_auto_mark_en, ctrl_scrub_en, ctrl_writeback_en};
       ADDR_STATUS: read_value = {31'd0, core_open};
-      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
+      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
       ADDR_MARK_THRESHOLD: read_value = {29'd0, mark_threshold};
       ADDR_SCRUB_START_LO: read_value = scrub_start[31:0];
       ADDR_SCRUB_START_HI: read_value = {30'd0, scrub_start[33:32]};
@@ -168,6 +172,7 @@
       ADDR_LOG_LO: read_value = log_pop_data[31:0];
       ADDR_LOG_HI: read_value = log_hi;
       ADDR_LOG_COUNT: read_value = {24'd0, log_count};
+      ADDR_LOG_THRESHOLD: read_value = {24'd0, log_threshold};
       default: read_value = '0;
     endcase
     for (int i = 0; i < COUNTERS; i++) begin
@@ -216,6 +221,8 @@
       ctrl_auto_mark_en <= 1'b1;
       ctrl_irq_ce_en <= 1'b0;
       ctrl_irq_ue_en <= 1'b1;
+      ctrl_irq_log_en <= 1'b0;
+      log_threshold <= 8'd96;
       mark_threshold <= 3'd4;
       scrub_start <= '0;
       scrub_end <= '0;
@@ -230,8 +237,10 @@
           ctrl_auto_mark_en <= reg_wdata[2];
           ctrl_irq_ce_en <= reg_wdata[3];
           ctrl_irq_ue_en <= reg_wdata[4];
+          ctrl_irq_log_en <= reg_wdata[5];
         end
         ADDR_MARK_THRESHOLD: mark_threshold <= reg_wdata[2:0];
+        ADDR_LOG_THRESHOLD: log_threshold <= reg_wdata[7:0];
         ADDR_SCRUB_START_LO: scrub_start[31:0] <= reg_wdata;
         ADDR_SCRUB_START_HI: scrub_start[33:32] <= reg_wdata[1:0];
         ADDR_SCRUB_END_LO: scrub_end[31:0] <= reg_wdata;
@@ -246,6 +255,8 @@
   end
 
   // interrupt status, set wins over clear
+  assign log_at_threshold = log_threshold != 8'd0 && log_count >= log_threshold;
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       irq_status <= '0;
@@ -253,11 +264,11 @@
       irq_ue_level <= 1'b0;
     end else begin
       if (write_now && word == ADDR_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~reg_wdata[2:0]) | {line_orphan, line_uncorrectable, line_corrected};
+        irq_status <= (irq_status & ~reg_wdata[3:0]) | {log_at_threshold, line_orphan, line_uncorrectable, line_corrected};
       end else begin
-        irq_status <= irq_status | {line_orphan, line_uncorrectable, line_corrected};
+        irq_status <= irq_status | {log_at_threshold, line_orphan, line_uncorrectable, line_corrected};
       end
-      irq_ce_level <= irq_status[0] && ctrl_irq_ce_en;
+      irq_ce_level <= (irq_status[0] && ctrl_irq_ce_en) || (irq_status[3] && ctrl_irq_log_en);
       irq_ue_level <= (irq_status[1] || irq_status[2]) && ctrl_irq_ue_en;
     end
   end
