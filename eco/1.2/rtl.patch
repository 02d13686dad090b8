--- a/rtl/dddc_registers.sv
+++ b/rtl/dddc_registers.sv
@@ -50,7 +50,7 @@
 );
 
   localparam int COUNTERS = 9;
-  localparam logic [31:0] ID_VALUE = 32'hDDDC_0002;
+  localparam logic [31:0] ID_VALUE = 32'hDDDC_0003;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -90,7 +90,7 @@
   logic ctrl_irq_log_en;
   logic [7:0] log_threshold;
   logic log_at_threshold;
-  logic [3:0] irq_status;
+  logic [4:0] irq_status;
   logic [31:0] counter [COUNTERS];
   logic [5:0] counter_increment [COUNTERS];
   logic [7:0] mark_index;
@@ -157,7 +157,7 @@
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value = {26'd0, ctrl_irq_log_en, ctrl_irq_ue_en, ctrl_irq_ce_en, ctrl_auto_mark_en, ctrl_scrub_en, ctrl_writeback_en};
       ADDR_STATUS: read_value = {31'd0, core_open};
-      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
+      ADDR_IRQ_STATUS: read_value = {27'd0, irq_status};
       ADDR_MARK_THRESHOLD: read_value = {29'd0, mark_threshold};
       ADDR_SCRUB_START_LO: read_value = scrub_start[31:0];
       ADDR_SCRUB_START_HI: read_value = {30'd0, scrub_start[33:32]};
@@ -264,11 +264,11 @@
       irq_ue_level <= 1'b0;
     end else begin
       if (write_now && word == ADDR_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~reg_wdata[3:0]) | {log_at_threshold, line_orphan, line_uncorrectable, line_corrected};
+        irq_status <= (irq_status & ~reg_wdata[4:0]) | {log_drop, log_at_threshold, line_orphan, line_uncorrectable, line_corrected};
       end else begin
-        irq_status <= irq_status | {log_at_threshold, line_orphan, line_uncorrectable, line_corrected};
+        irq_status <= irq_status | {log_drop, log_at_threshold, line_orphan, line_uncorrectable, line_corrected};
       end
-      irq_ce_level <= (irq_status[0] && ctrl_irq_ce_en) || (irq_status[3] && ctrl_irq_log_en);
+      irq_ce_level <= (irq_status[0] && ctrl_irq_ce_en) || ((irq_status[3] || irq_status[4]) && ctrl_irq_log_en);
       irq_ue_level <= (irq_status[1] || irq_status[2]) && ctrl_irq_ue_en;
     end
   end
