--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -103,7 +103,7 @@
   logic [1:0]  state;
   logic        handshake_rst_n;
   logic        request_sync;
-  logic [2:0]  settle_count;
+  logic [3:0]  settle_count;
   logic        request_armed;
   logic        abandoned;
 
@@ -146,18 +146,19 @@
     .q     (request_sync)
   );
 
-  // A request is taken from the fourth cycle after both resets are released. A reset shorter than one hclk
-  // period can leave hs_req high from before it, and four core cycles cover one hclk period, so the level
-  // then seen has been sampled after the AHB side cleared it.
+  // A request is taken from the 16th cycle after both resets are released. The AHB side drops a request that
+  // it raised before it saw a core reset by the fourth hclk edge after the pin fell, 10 ns at 400 MHz, and the
+  // first level taken here is sampled at least 15 core cycles after the pin rose. The hclk reset must also stop
+  // a take at the edge where it is first seen.
   always_ff @(posedge clk) begin
     if (!handshake_rst_n) begin
-      settle_count <= 3'd0;
-    end else if (!settle_count[2]) begin
-      settle_count <= settle_count + 3'd1;
+      settle_count <= 4'd0;
+    end else if (!(&settle_count)) begin
+      settle_count <= settle_count + 4'd1;
     end
   end
 
-  assign request_armed = settle_count[2];
+  assign request_armed = (&settle_count) & hclk_rst_in_core_n;
 
   // HANDSHAKE
   always_ff @(posedge clk) begin
@@ -214,10 +215,10 @@
     end
   end
 
+  // No reset here: a core reset that falls while the acknowledge crosses must not clear the data of a read that
+  // the AHB side still completes with OKAY.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      hs_rdata <= 32'd0;
-    end else if ((state == WAIT) & access_done) begin
+    if ((state == WAIT) & access_done) begin
       hs_rdata <= access_rdata;
     end
   end
