--- a/rtl/dddc_read_return.sv
+++ b/rtl/dddc_read_return.sv
@@ -53,53 +53,45 @@
   logic [6:0]                   wait_count;
   logic                         wait_push;
   logic                         wait_pop;
+  logic                         out_open;
 
-  // drain read of the return buffer
-  // A read goes out in every cycle without a fresh line. After a read of the head the next
-  // entry is read at once, on the chance that the head leaves in this cycle.
-  logic       out_open;
-  logic       drain_read;
-  logic [5:0] drain_target;
-  logic       drain_pending;
-  logic [5:0] drain_pending_position;
-  logic       drain_hit;
-
-  assign drain_hit = drain_pending & (drain_pending_position == wait_read) & (wait_count != 7'd0);
-
-  always_comb begin
-    drain_target = wait_read;
-    drain_read = ~fresh_valid & (wait_count != 7'd0);
-    if (drain_hit) begin
-      drain_target = wait_read + 6'd1;
-      drain_read = ~fresh_valid & (wait_count > 7'd1);
-    end
-  end
+  // head of the waiting list
+  // The head line is ready to leave from the cycle after it became the head: a line that
+  // enters an empty list is also loaded into the head register, and the next line is read
+  // from the macro in the cycle its predecessor leaves. Read data hold for one cycle only,
+  // so a head that cannot leave then is kept in the register.
+  logic         head_valid;
+  logic [511:0] head_data;
+  logic         drain_read;
+  logic         drain_pending;
+  logic [511:0] head_line;
+
+  assign out_open = ~fab_rd_valid | fab_rd_ready;
+  assign wait_push = fresh_valid & ~out_open;
+  assign wait_pop = out_open & ~fresh_valid & (wait_count != 7'd0);
+  assign drain_read = wait_pop & (wait_count != 7'd1);
+  assign drain_index = wait_index[wait_read];
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       drain_pending <= 1'b0;
+      head_valid <= 1'b0;
     end else begin
       drain_pending <= drain_read;
+      head_valid <= (wait_push & (wait_count == 7'd0)) | ((head_valid | drain_pending) & ~wait_pop);
     end
   end
 
-  always_ff @(posedge clk) begin
-    drain_pending_position <= drain_target;
-  end
-
-  assign drain_index = wait_index[wait_read];
-
   // return buffer
-  // Only a fresh line that finds the output busy is written. Chip enable is the one path
-  // from fab_rd_ready into the macros.
+  // Only a fresh line that finds the output busy is written, and the only read is that of
+  // the next head as a line leaves. Chip enable is the one path from fab_rd_ready into
+  // the macros.
   logic         buffer_ce;
   logic [5:0]   buffer_addr;
   logic [511:0] buffer_rdata;
 
-  assign out_open = ~fab_rd_valid | fab_rd_ready;
-  assign wait_push = fresh_valid & ~out_open;
-  assign buffer_ce = fresh_valid ? ~out_open : drain_read;
-  assign buffer_addr = fresh_valid ? fresh_index : wait_index[drain_target];
+  assign buffer_ce = wait_push | drain_read;
+  assign buffer_addr = fresh_valid ? fresh_index : wait_index[wait_read + 6'd1];
 
   for (genvar h = 0; h < 2; h++) begin : g_half
     dddc_sram_64x256 u_sram (
@@ -113,9 +105,17 @@
     );
   end
 
-  // waiting order
-  assign wait_pop = out_open & ~fresh_valid & drain_hit;
+  always_ff @(posedge clk) begin
+    if (wait_push & (wait_count == 7'd0)) begin
+      head_data <= fresh_data;
+    end else if (drain_pending & ~wait_pop) begin
+      head_data <= buffer_rdata;
+    end
+  end
 
+  assign head_line = drain_pending ? buffer_rdata : head_data;
+
+  // waiting order
   always_ff @(posedge clk) begin
     if (wait_push) begin
       wait_index[wait_write] <= fresh_index;
@@ -144,10 +144,10 @@
       fab_rd_valid <= 1'b0;
       fab_rd_status <= dddc_pkg::STATUS_CLEAN;
     end else if (out_open) begin
-      fab_rd_valid <= fresh_valid | drain_hit;
+      fab_rd_valid <= fresh_valid | wait_pop;
       if (fresh_valid) begin
         fab_rd_status <= fresh_status;
-      end else if (drain_hit) begin
+      end else if (wait_pop) begin
         fab_rd_status <= wait_status[wait_read];
       end
     end
@@ -159,8 +159,8 @@
       fab_rd_addr <= fresh_addr;
       fab_rd_tag <= fresh_tag;
       out_index <= fresh_index;
-    end else if (out_open & drain_hit) begin
-      fab_rd_data <= buffer_rdata;
+    end else if (wait_pop) begin
+      fab_rd_data <= head_line;
       fab_rd_addr <= drain_addr;
       fab_rd_tag <= drain_tag;
       out_index <= wait_index[wait_read];
@@ -184,6 +184,8 @@
     if (core_rst_n && reset_seen) begin
       assert (!(clean_valid & corr_valid & (clean_index == corr_index)));
       assert (!wait_push | (wait_count != 7'(BUFFER_LINES)));
+      assert ((wait_count != 7'd0) == (head_valid | drain_pending));
+      assert (!(head_valid & drain_pending));
     end
   end
 `endif
