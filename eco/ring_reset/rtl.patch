--- a/aclr_async_fifo.sv
+++ b/aclr_async_fifo.sv
@@ -70,8 +70,11 @@
   end
 
   // Pointer crossings
+  // Three flops, one more than the reset hold, so that a side is held before it can see pointers that a
+  // reset of the other domain has cleared.
   aclr_sync #(
-    .WIDTH (COUNT_BITS)
+    .WIDTH  (COUNT_BITS),
+    .STAGES (3)
   ) u_rd_gray_sync (
     .clk   (wr_clk),
     .rst_n (wr_rst_n),
@@ -80,7 +83,8 @@
   );
 
   aclr_sync #(
-    .WIDTH (COUNT_BITS)
+    .WIDTH  (COUNT_BITS),
+    .STAGES (3)
   ) u_wr_gray_sync (
     .clk   (rd_clk),
     .rst_n (rd_rst_n),
--- a/aclr_ring.sv
+++ b/aclr_ring.sv
@@ -29,8 +29,11 @@
 
   logic        ring_gclk;
   logic        ring_active;
-  logic        clk_reset_at_ring_n;
-  logic        ring_reset_at_clk_n;
+  logic        clk_done;
+  logic        clk_hold;
+  logic        ring_hold;
+  logic        ring_hold_at_clk;
+  logic        ring_up_at_clk;
   logic        ring_fifo_rst_n;
   logic        clk_fifo_rst_n;
   logic        link_up;
@@ -77,32 +80,55 @@
   logic        next_first;
   logic [15:0] next_data;
 
-  // Reset both FIFO sides while either domain is in reset
-  aclr_reset_sync u_clk_reset_at_ring (
-    .clk       (ring_clk),
-    .rst_n_in  (rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (clk_reset_at_ring_n)
-  );
-
-  aclr_reset_sync u_ring_reset_at_clk (
-    .clk       (clk),
-    .rst_n_in  (ring_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (ring_reset_at_clk_n)
-  );
+  // FIFO resets
+  // Neither domain's reset reaches the other domain's flops. After a clk reset, clk_done stays low until the
+  // ring side is seen holding its FIFO sides in reset, and the clk sides stay in reset (clk_hold) until the
+  // ring side is then seen to release them. A pulse of any width is therefore seen by the ring side. The hold
+  // that the clk side sees is the ring side's link state itself, not a later copy, and its synchronizer is
+  // cleared by the clk reset, so a hold seen after a clk reset is one that the ring side still applies.
+  // A ring reset lasts at least two ring_clk edges after its pin rises, long enough for the clk side to see
+  // it through its synchronizer. In scan mode both pins reset both FIFO sides directly.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clk_done <= 1'b0;
+      clk_hold <= 1'b1;
+    end else begin
+      if (ring_hold_at_clk) begin
+        clk_done <= 1'b1;
+      end
+      if (clk_done && !ring_hold_at_clk) begin
+        clk_hold <= 1'b0;
+      end
+    end
+  end
 
-  assign ring_fifo_rst_n = ring_rst_n & clk_reset_at_ring_n;
-  assign clk_fifo_rst_n = rst_n & ring_reset_at_clk_n;
-
-  // Sample the clock domain state as data
   aclr_sync u_link_sync (
     .clk   (ring_clk),
     .rst_n (ring_rst_n),
-    .d     (clk_reset_at_ring_n),
+    .d     (clk_done),
     .q     (link_up)
   );
 
+  // Tell the clk side that the ring sides are held
+  assign ring_hold = ~link_up;
+
+  aclr_sync u_ring_hold_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (ring_hold),
+    .q     (ring_hold_at_clk)
+  );
+
+  aclr_sync u_ring_reset_at_clk (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (ring_rst_n),
+    .q     (ring_up_at_clk)
+  );
+
+  assign ring_fifo_rst_n = ring_rst_n & (scan_mode ? rst_n : link_up);
+  assign clk_fifo_rst_n = scan_mode ? (rst_n & ring_rst_n) : (~clk_hold & ring_up_at_clk);
+
   // Unit clock gate
   assign ring_active = ring_in_valid | ring_out_valid | (bypass_count != 2'd0) | (reply_beat != 2'd0) |
                        (pending_count != 4'd0);
--- a/aclr_sync.sv
+++ b/aclr_sync.sv
@@ -1,7 +1,8 @@
-// Two-flop synchronizer
+// Synchronizer of two or three flops
 
 module aclr_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter int STAGES = 2
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -11,13 +12,29 @@
 
   logic [WIDTH-1:0] stage1;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      stage1 <= '0;
-      q <= '0;
-    end else begin
-      stage1 <= d;
-      q <= stage1;
+  if (STAGES == 3) begin : g_three
+    logic [WIDTH-1:0] stage2;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stage1 <= '0;
+        stage2 <= '0;
+        q <= '0;
+      end else begin
+        stage1 <= d;
+        stage2 <= stage1;
+        q <= stage2;
+      end
+    end
+  end else begin : g_two
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stage1 <= '0;
+        q <= '0;
+      end else begin
+        stage1 <= d;
+        q <= stage1;
+      end
     end
   end
 
