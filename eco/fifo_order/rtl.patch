--- a/aclr_async_fifo.sv
+++ b/aclr_async_fifo.sv
@@ -28,14 +28,20 @@
   logic [COUNT_BITS-1:0] rd_gray;
   logic [COUNT_BITS-1:0] rd_gray_at_wr;
   logic [COUNT_BITS-1:0] wr_gray_at_rd;
+  logic [COUNT_BITS-1:0] wr_count_after;
+  logic [COUNT_BITS-1:0] wr_gray_after;
+  logic [INDEX_BITS-1:0] wr_index;
   logic                  write;
   logic                  read;
 
   // Write side
-  // Full when the write pointer is one lap ahead: the two top Gray bits differ, the rest agree.
-  assign wr_full = (wr_gray == (rd_gray_at_wr ^ {2'b11, {(COUNT_BITS-2){1'b0}}}));
+  // The storage address and the full flag are registers without a reset, loaded at each wr_clk edge from the
+  // pointers, so a reset that clears the pointers between edges cannot steer a push into a word that the read
+  // side may still take. The full flag sees the read pointer one edge late.
   assign write = wr_push & ~wr_full;
   assign wr_count_next = wr_count + 1'b1;
+  assign wr_count_after = write ? wr_count_next : wr_count;
+  assign wr_gray_after = write ? (wr_count_next ^ (wr_count_next >> 1)) : wr_gray;
 
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
     if (!wr_rst_n) begin
@@ -47,9 +53,15 @@
     end
   end
 
+  // Full when the write pointer is one lap ahead: the two top Gray bits differ, the rest agree
+  always_ff @(posedge wr_clk) begin
+    wr_index <= wr_count_after[INDEX_BITS-1:0];
+    wr_full <= (wr_gray_after == (rd_gray_at_wr ^ {2'b11, {(COUNT_BITS-2){1'b0}}}));
+  end
+
   always_ff @(posedge wr_clk) begin
     if (write) begin
-      entry[wr_count[INDEX_BITS-1:0]] <= wr_data;
+      entry[wr_index] <= wr_data;
     end
   end
 
