diff -ruN a/rtl/rxe_engine.sv b/rtl/rxe_engine.sv
--- a/rtl/rxe_engine.sv
+++ b/rtl/rxe_engine.sv
@@ -265,6 +265,9 @@
   logic [5:0]   list_close_total;
   logic [7:0]   list_close_count;
   logic         unverified;
+  logic         replay_limit;
+  logic         replay_tag;
+  logic         list_over;
 
   logic         fmt_rd_valid;
   logic         fmt_rd_ready;
@@ -357,7 +360,10 @@
     .chunk_close           (chunk_close),
     .list_close            (list_close),
     .list_close_count      (list_close_count),
-    .unverified            (unverified)
+    .unverified            (unverified),
+    .replay_limit          (replay_limit),
+    .replay_tag            (replay_tag),
+    .list_over             (list_over)
   );
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
@@ -469,7 +475,10 @@
     .close_half          (list_close_half),
     .close_total         (list_close_total),
     .close_count         (list_close_count),
-    .unverified          (unverified)
+    .unverified          (unverified),
+    .replay_limit        (replay_limit),
+    .replay_tag          (replay_tag),
+    .list_over           (list_over)
   );
 
   rxe_capture_unit u_capture (
diff -ruN a/rtl/rxe_ordered_merge.sv b/rtl/rxe_ordered_merge.sv
--- a/rtl/rxe_ordered_merge.sv
+++ b/rtl/rxe_ordered_merge.sv
@@ -64,7 +64,10 @@
   output logic [5:0]    close_total,
   output logic [7:0]    close_count,
 
-  output logic          unverified
+  output logic          unverified,
+  output logic          replay_limit,
+  output logic          replay_tag,
+  output logic          list_over
 );
 
   // epsilon region copy and live bits
@@ -1130,12 +1133,19 @@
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
+    replay_tag <= walk_step && walk_unverified ? ep_step_tag : chunk_step_tag;
   end
 
+  assign list_over = list_count > 8'(LIST_LIMIT);
+
 endmodule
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
@@ -100,7 +100,10 @@
   output logic         chunk_close,
   input  logic         list_close,
   input  logic [7:0]   list_close_count,
-  input  logic         unverified
+  input  logic         unverified,
+  input  logic         replay_limit,
+  input  logic         replay_tag,
+  input  logic         list_over
 );
 
   localparam logic [1:0] KIND_SEED = 2'd0;
@@ -127,6 +130,11 @@
   logic        verdict_seen;
   logic [15:0] bytes_taken;
   logic        unverified_seen;
+  logic        list_limit_seen;
+  logic        replay_early;
+  logic        replay_pending;
+  logic        pending_close;
+  logic        close_over;
   logic        match_valid;
   logic [7:0]  match_ptr;
 
@@ -496,11 +504,27 @@
 
   logic verdict_bad;
 
+  // A replay unit's cause from a step whose list is still being written waits for that list
+  // to close, since the step before may still meet the list limit, which then names the status.
+  assign replay_early = unverified && replay_limit && !list_over && !close_over && replay_tag == step_tag[0]
+      && !list_read_closed;
+
+  // a list that closes past the limit resets the merge's count, so its close is kept here
+  always_ff @(posedge clk) begin
+    if (rst || state != RUN) begin
+      pending_close <= 1'b0;
+      close_over <= 1'b0;
+    end else begin
+      pending_close <= (replay_early || replay_pending) && list_close;
+      close_over <= list_close && list_close_count > 8'd128;
+    end
+  end
+
   assign verdict_bad = verdict_valid && verdict_status != 8'h00;
   assign window_end = state == RUN && (
       (ex_complete && ex_slot.kind == KIND_END && ex_slot.term)
    || empty_list
-   || unverified || alloc_timeout || verdict_bad);
+   || (unverified && !replay_early) || pending_close || alloc_timeout || verdict_bad);
   always_ff @(posedge clk) begin
     if (rst) begin
       flush <= 1'b0;
@@ -528,6 +552,8 @@
             restart_on <= !win_anchored;
             verdict_seen <= 1'b0;
             unverified_seen <= 1'b0;
+            list_limit_seen <= 1'b0;
+            replay_pending <= 1'b0;
             bytes_taken <= '0;
             match_valid <= 1'b0;
             state <= win_status == 8'h00 ? RUN : RESULT;
@@ -549,6 +575,14 @@
           if (unverified || alloc_timeout) begin
             unverified_seen <= 1'b1;
           end
+          // unverified with no cause of the replay unit, or with the list already past its
+          // limit, is the list limit
+          if (unverified && (!replay_limit || list_over || close_over)) begin
+            list_limit_seen <= 1'b1;
+          end
+          if (replay_early) begin
+            replay_pending <= 1'b1;
+          end
           if (window_end) begin
             state <= DRAIN;
             run_done <= !(verdict_valid || verdict_seen) && bytes_taken != length;
@@ -577,7 +611,7 @@
     req_status = status;
     if (status == 8'h00 && verdict_seen) begin
       if (unverified_seen) begin
-        req_status = STATUS_UNVERIFIED;
+        req_status = list_limit_seen ? STATUS_LIST_LIMIT : STATUS_UNVERIFIED;
       end else if (match_valid) begin
         req_status = STATUS_MATCH;
       end else begin
