--- a/rtl/top/asp_regs.sv
+++ b/rtl/top/asp_regs.sv
@@ -45,6 +45,9 @@
 
   localparam int QUEUE_INDEX_W = $clog2(QUEUES);
 
+  // Release 1.1: free-cell low watermark, read-clear
+  localparam logic [11:0] REG_MIN_FREE = 12'h018;
+
   // --------------------------------------------------------------------
   // Address decode
   // --------------------------------------------------------------------
@@ -85,6 +88,12 @@
   assign queue_cfg_hit   = (reg_addr[11:8] == REG_QUEUE_CFG[11:8]) && queue_in_range;
   assign queue_len_hit   = (reg_addr[11:8] == REG_QUEUE_LEN[11:8]) && queue_in_range;
 
+  logic min_free_hit;
+  logic min_free_read;
+
+  assign min_free_hit  = (word == REG_MIN_FREE[11:2]);
+  assign min_free_read = top_hit && !reg_write && min_free_hit;
+
   assign control_write     = top_write && control_hit && reg_strb[0];
   assign max_cells_write   = top_write && max_cells_hit;
   assign resume_mark_write = top_write && resume_mark_hit;
@@ -160,6 +169,24 @@
   end
 
   // --------------------------------------------------------------------
+  // Free-cell low watermark (release 1.1)
+  // --------------------------------------------------------------------
+  // Holds the lowest free count since the last read. A read returns the
+  // watermark of the cycles before it and restarts it from the count of
+  // its own cycle, so every cycle's count falls in exactly one watch.
+  // The count is 2,048 from the core reset until the free lists are ready.
+
+  logic [COUNT_W-1:0] min_free;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      min_free <= COUNT_W'(CELLS);
+    end else if (min_free_read || (free_count < min_free)) begin
+      min_free <= free_count;
+    end
+  end
+
+  // --------------------------------------------------------------------
   // Top read data
   // --------------------------------------------------------------------
 
@@ -186,6 +213,8 @@
       top_rdata[3:0] = queue_exp[queue_index];
     end else if (queue_len_hit) begin
       top_rdata[COUNT_W-1:0] = queue_len[queue_index];
+    end else if (min_free_hit) begin
+      top_rdata[COUNT_W-1:0] = min_free;
     end else begin
       top_error = 1'b1;
     end
