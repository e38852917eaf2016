diff -ruN a/rtl/rxe_engine.sv b/rtl/rxe_engine.sv
--- a/rtl/rxe_engine.sv
+++ b/rtl/rxe_engine.sv
@@ -265,6 +265,7 @@
   logic [5:0]   list_close_total;
   logic [7:0]   list_close_count;
   logic         unverified;
+  logic         replay_limit;
 
   logic         fmt_rd_valid;
   logic         fmt_rd_ready;
@@ -357,7 +358,8 @@
     .chunk_close           (chunk_close),
     .list_close            (list_close),
     .list_close_count      (list_close_count),
-    .unverified            (unverified)
+    .unverified            (unverified),
+    .replay_limit          (replay_limit)
   );
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
@@ -469,7 +471,8 @@
     .close_half          (list_close_half),
     .close_total         (list_close_total),
     .close_count         (list_close_count),
-    .unverified          (unverified)
+    .unverified          (unverified),
+    .replay_limit        (replay_limit)
   );
 
   rxe_capture_unit u_capture (
diff -ruN a/rtl/rxe_ordered_merge.sv b/rtl/rxe_ordered_merge.sv
--- a/rtl/rxe_ordered_merge.sv
+++ b/rtl/rxe_ordered_merge.sv
@@ -64,7 +64,8 @@
   output logic [5:0]    close_total,
   output logic [7:0]    close_count,
 
-  output logic          unverified
+  output logic          unverified,
+  output logic          replay_limit
 );
 
   // epsilon region copy and live bits
@@ -1130,11 +1131,15 @@
     end
   end
 
+  // replay_limit tells the causes of the replay unit from the list limit, so that the list
+  // limit's deep compare gains no gate on its way to unverified
   always_ff @(posedge clk) begin
     if (rst || flush) begin
       unverified <= 1'b0;
+      replay_limit <= 1'b0;
     end else begin
       unverified <= ep_unverified || (|take_survivor && overflow);
+      replay_limit <= ep_unverified;
     end
   end
 
diff -ruN a/rtl/rxe_pkg.sv b/rtl/rxe_pkg.sv
--- a/rtl/rxe_pkg.sv
+++ b/rtl/rxe_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [7:0] STATUS_NO_MATCH   = 8'h00;
   localparam logic [7:0] STATUS_MATCH      = 8'h01;
   localparam logic [7:0] STATUS_UNVERIFIED = 8'h02;
+  localparam logic [7:0] STATUS_LIST_LIMIT = 8'h07;
 
   // candidate conditions on a backreference outcome
   localparam logic [1:0] COND_ALWAYS = 2'd0;
diff -ruN a/rtl/rxe_sequencer.sv b/rtl/rxe_sequencer.sv
--- a/rtl/rxe_sequencer.sv
+++ b/rtl/rxe_sequencer.sv
@@ -100,7 +100,8 @@
   output logic         chunk_close,
   input  logic         list_close,
   input  logic [7:0]   list_close_count,
-  input  logic         unverified
+  input  logic         unverified,
+  input  logic         replay_limit
 );
 
   localparam logic [1:0] KIND_SEED = 2'd0;
@@ -127,6 +128,7 @@
   logic        verdict_seen;
   logic [15:0] bytes_taken;
   logic        unverified_seen;
+  logic        list_limit_seen;
   logic        match_valid;
   logic [7:0]  match_ptr;
 
@@ -528,6 +530,7 @@
             restart_on <= !win_anchored;
             verdict_seen <= 1'b0;
             unverified_seen <= 1'b0;
+            list_limit_seen <= 1'b0;
             bytes_taken <= '0;
             match_valid <= 1'b0;
             state <= win_status == 8'h00 ? RUN : RESULT;
@@ -549,6 +552,10 @@
           if (unverified || alloc_timeout) begin
             unverified_seen <= 1'b1;
           end
+          // unverified with no cause of the replay unit is the list limit
+          if (unverified && !replay_limit) begin
+            list_limit_seen <= 1'b1;
+          end
           if (window_end) begin
             state <= DRAIN;
             run_done <= !(verdict_valid || verdict_seen) && bytes_taken != length;
@@ -577,7 +584,7 @@
     req_status = status;
     if (status == 8'h00 && verdict_seen) begin
       if (unverified_seen) begin
-        req_status = STATUS_UNVERIFIED;
+        req_status = list_limit_seen ? STATUS_LIST_LIMIT : STATUS_UNVERIFIED;
       end else if (match_valid) begin
         req_status = STATUS_MATCH;
       end else begin
