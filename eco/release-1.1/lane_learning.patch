--- a/rtl/fifo_read.sv
+++ b/rtl/fifo_read.sv
@@ -152,6 +152,7 @@
   logic        drop;
   logic        mark_ready;
   logic        record;
+  logic        learn_ready;
   logic        consume;
   logic        missing;
   logic        desync;
@@ -171,6 +172,10 @@
   assign mark_ready = decide && enable_q && synced_q && equal_q;
   assign record = mark_ready && class_sync_q && !ready_q;
 
+  // Learning from the other lane's sync of the coming period (age 0) puts the word at N, and it is ready at
+  // once. The hold after learning would otherwise let a late period start without it.
+  assign learn_ready = learn && use_other && (other_sync_age == 2'd0);
+
   assign live = enable_q && synced_q;
   assign consume = period_start && live && ready_q;
   assign missing = period_start && live && !ready_q;
@@ -204,7 +209,7 @@
       end
       if (!enable_q || period_start || pop) begin
         ready_q <= 1'b0;
-      end else if (mark_ready) begin
+      end else if (mark_ready || learn_ready) begin
         ready_q <= 1'b1;
       end
     end
