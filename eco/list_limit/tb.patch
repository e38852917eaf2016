diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,8 +3,8 @@
 
 ``rxe_engine_tb`` is the self-checking testbench of ``rxe_engine``. Its runs,
 checks and stimulus are described in the document Verification. It reads the
-vector files in ``tests/cases/``, which ``python3 -m model.vectors`` writes,
-and runs from the project's root.
+vector files in ``tests/cases/``, or in the folder that ``+cases`` names,
+which ``python3 -m model.vectors`` writes, and runs from the project's root.
 
 Running
 -------
@@ -33,15 +33,18 @@
 ``+seed=N``         seed of every gap and hold, 1 when absent
 ``+vec=A[,B...]``   vector files, read in turn with both resets between them;
                     the default follows the run name
+``+cases=DIR``      folder of the default vector files, ``tests/cases`` when
+                    absent
 ``+period_ns=T``    ``clk_core`` period, 1.25 when absent
 ==================  ==========================================================
 
-Default vector files by run: ``tests/cases/NAME.vec``, except ``fork``
+Default vector files by run: ``NAME.vec`` in the folder of ``+cases``,
+except ``directed`` (``directed.vec`` and ``list_limit.vec``), ``fork``
 (``fork.vec`` and ``early.vec``), ``config`` (``config.vec``,
 ``config_kept.vec`` and ``map_timed.vec``), ``backref`` (``backref.vec`` and
-``backref_timed.vec``), ``backpressure`` (``long.vec`` and
-``dedup_held.vec``), ``reset_core`` and ``reset_pb`` (``long.vec``) and
-``random`` (``random1.vec`` to ``random3.vec``). The files
+``backref_timed.vec``), ``backpressure`` (``long.vec``, ``dedup_held.vec``
+and ``list_limit_held.vec``), ``reset_core`` and ``reset_pb`` (``long.vec``)
+and ``random`` (``random1.vec`` to ``random3.vec``). The files
 ``workload.vec``, ``early.vec``, ``backref_timed.vec`` and ``map_timed.vec``
 are timed: they are driven without gaps and with ``res_ready`` high in any
 run, and all four are held to the throughput bound of the document
@@ -49,7 +52,34 @@
 
 The watchdog limit is set for each file from its ``W`` line, the cost of its
 largest window, as the document Verification derives it. A file without a
-``K`` or ``W`` line fails.
+``K`` or ``W`` line fails. The longest hold of a file's ``H`` and ``C`` lines
+counts as a hold of the run's stimulus there.
+
+Vector lines
+------------
+
+Besides the lines that the document Verification describes, a file may hold
+the lines below. A tag names a candidate of the same file, and a line whose
+tag has no candidate fails the file.
+
+=====================  ======================================================
+Line                   Meaning
+=====================  ======================================================
+``E WORD``             an expected result of the word's tag, with status
+                       8'h02 or 8'h07 and every slot 16'hFFFF, any other
+                       result failing
+``H TAG N``            ``res_ready`` low for N core cycles, from the cycle in
+                       which the last result ahead of TAG leaves
+``C TAG B N``          ``res_ready`` low from the same point, the payload
+                       stopped after B beats of TAG's packet, and
+                       ``rst_core_n`` pulsed N core cycles after that beat;
+                       the window, its result and the queued candidates are
+                       lost, and the stream resumes as after any core reset
+=====================  ======================================================
+
+The model writes an ``E`` line for a window one of whose steps meets the list
+limit and a replay limit together, since the document Pohutukawa-RXE
+interface (Results) allows either status there.
 
 Output
 ------
@@ -57,11 +87,13 @@
 Every failed check prints a line starting with ``ERROR`` that gives the time,
 the core cycle and, for a result, the tag, both statuses and each slot that
 differs. Only the first eight are printed, and the rest are counted. Every
-file prints its ``watchdog`` limit. A timed file prints a ``window`` line with
-the cycles from the previous result to each result, and a ``throughput`` line
-with its cycles and bound, and ``map_timed.vec`` a ``map ratio`` line with
-its cycles per unit of cost and their limit. The run ends with a summary,
-``FIGURE cycles``, ``FIGURE step_cost_ratio`` in the ``workload`` run,
+file prints its ``watchdog`` limit, and each ``C`` line its ``rst_core_n``
+pulse. A timed file prints a ``window`` line with the cycles from the previous
+result to each result, and a ``throughput`` line with its cycles and bound,
+and ``map_timed.vec`` a ``map ratio`` line with its cycles per unit of cost
+and their limit. The run ends with a summary, the statuses that ``E`` results
+took when there were any (``either results``), ``FIGURE cycles``,
+``FIGURE step_cost_ratio`` in the ``workload`` run,
 ``FIGURE step_cost_ratio_backref`` in the ``backref`` run, and ``BENCH PASS``
 or ``BENCH FAIL``.
 
diff -ruN a/tb/rxe_engine_tb.sv b/tb/rxe_engine_tb.sv
--- a/tb/rxe_engine_tb.sv
+++ b/tb/rxe_engine_tb.sv
@@ -24,6 +24,8 @@
   localparam real MAX_MAP_RATIO = 1.12;
   localparam int BOUND_WINDOW_CYCLES = 32;
   localparam logic [7:0] STATUS_ABORTED = 8'h03;
+  localparam logic [7:0] STATUS_UNVERIFIED = 8'h02;
+  localparam logic [7:0] STATUS_LIST_LIMIT = 8'h07;
 
   logic         clk_core;
   logic         clk_pb;
@@ -49,6 +51,7 @@
 
   // run settings
   string test_name;
+  string cases_dir;
   string vec_list;
   string vec_files[$];
   int    seed;
@@ -85,6 +88,7 @@
   int           candidate_desc[$];
   logic [287:0] expected[$];
   bit           lenient[$];
+  bit           either[$];
   beat_t        beats[$];
   int           beat_packet[$];
   int           packet_first[$];
@@ -97,6 +101,16 @@
   bit           file_done;
   bit           final_drain;
 
+  // directed holds and core resets of the current file
+  int hold_result[$];
+  int hold_length[$];
+  int hold_next;
+  int cut_result[$];
+  int cut_beat[$];
+  int cut_wait[$];
+  int cut_next;
+  bit cut_holding;
+
   // reset pins as seen by each domain
   real core_fall_time;
   real pb_fall_time;
@@ -141,6 +155,7 @@
   bit     finished;
   int     checked_count;
   int     aborted_count;
+  int     either_count[2];
   int     lost_count;
   longint beats_accepted;
   longint beats_seen_by_core;
@@ -187,6 +202,23 @@
     return {{256{1'b1}}, STATUS_ABORTED, tag};
   endfunction
 
+  function automatic bit limit_result(input logic [287:0] got, input logic [23:0] tag);
+    return got == {{256{1'b1}}, STATUS_UNVERIFIED, tag} || got == {{256{1'b1}}, STATUS_LIST_LIMIT, tag};
+  endfunction
+
+  function automatic int packet_beats(input int packet);
+    int beat;
+    beat = packet_first[packet];
+    while (beat < beats.size() - 1 && !beats[beat].last) beat++;
+    return beat - packet_first[packet] + 1;
+  endfunction
+
+  function automatic int candidate_of(input logic [23:0] tag);
+    for (int c = 0; c < candidate_desc.size(); c++)
+      if (descs[candidate_desc[c]][23:0] == tag) return c;
+    return -1;
+  endfunction
+
   task automatic fail(input string message);
     if (finished) return;
     error_count++;
@@ -215,6 +247,8 @@
     finished = 1;
     $display("results: %0d checked, %0d aborted by a reset, %0d lost to rst_core_n, %0d errors", checked_count,
              aborted_count, lost_count, error_count);
+    if (either_count[0] + either_count[1] > 0)
+      $display("either results: %0d unverified, %0d list limit", either_count[0], either_count[1]);
     $display("FIGURE cycles %0d", span_cycles);
     if (test_name == "workload" && cost_total > 0) $display("FIGURE step_cost_ratio %0.4f", ratio);
     if (backref_cost > 0) $display("FIGURE step_cost_ratio_backref %0.4f", backref_ratio);
@@ -258,6 +292,12 @@
     logic [287:0] result;
     longint       cost;
     int           errors_before;
+    logic [23:0]  tag;
+    int           length;
+    int           count;
+    logic [23:0]  hold_tags[$];
+    logic [23:0]  cut_tags[$];
+    int           cut_beats[$];
 
     errors_before = error_count;
     descs.delete();
@@ -265,6 +305,15 @@
     candidate_desc.delete();
     expected.delete();
     lenient.delete();
+    either.delete();
+    hold_result.delete();
+    hold_length.delete();
+    cut_result.delete();
+    cut_beat.delete();
+    cut_wait.delete();
+    hold_next = 0;
+    cut_next = 0;
+    cut_holding = 0;
     beats.delete();
     beat_packet.delete();
     packet_first.delete();
@@ -312,10 +361,23 @@
             packet++;
           end
         end
-        "R": begin
-          if ($sscanf(line, "R %h", result) != 1) fail({"bad line in ", path, ": ", line});
+        "R", "E": begin
+          if ($sscanf(line.substr(1, line.len() - 1), "%h", result) != 1) fail({"bad line in ", path, ": ", line});
           expected.push_back(result);
           lenient.push_back(1'b0);
+          either.push_back(line.getc(0) == "E");
+          if (either[$] && !limit_result(result, result[23:0])) fail({"bad line in ", path, ": ", line});
+        end
+        "H": begin
+          if ($sscanf(line, "H %h %d", tag, length) != 2) fail({"bad line in ", path, ": ", line});
+          hold_tags.push_back(tag);
+          hold_length.push_back(length);
+        end
+        "C": begin
+          if ($sscanf(line, "C %h %d %d", tag, count, length) != 3) fail({"bad line in ", path, ": ", line});
+          cut_tags.push_back(tag);
+          cut_beats.push_back(count);
+          cut_wait.push_back(length);
         end
         "K": begin
           if ($sscanf(line, "K %d", cost) != 1) fail({"bad line in ", path, ": ", line});
@@ -347,6 +409,23 @@
         if (descs[candidate_desc[c]][15:0] == beats[packet_first[p]].user) owner = c;
       packet_candidate.push_back(owner);
     end
+
+    // directed lines name their candidate by tag
+    foreach (hold_tags[k]) begin
+      hold_result.push_back(candidate_of(hold_tags[k]));
+      if (hold_result[k] < 0) fail($sformatf("%s: hold names tag %h, which has no candidate", path, hold_tags[k]));
+    end
+    foreach (cut_tags[k]) begin
+      cut_result.push_back(candidate_of(cut_tags[k]));
+      cut_beat.push_back(-1);
+      for (int p = 0; p < packet_first.size(); p++)
+        if (cut_result[k] >= 0 && packet_candidate[p] == cut_result[k] && cut_beats[k] >= 1 &&
+            cut_beats[k] <= packet_beats(p))
+          cut_beat[k] = packet_first[p] + cut_beats[k];
+      if (cut_beat[k] < 0)
+        fail($sformatf("%s: core reset names tag %h, which has no packet of %0d beats or more", path, cut_tags[k],
+                       cut_beats[k]));
+    end
     if (error_count != errors_before) finish_run();
 
     $display("vectors %s: %0d descriptors, %0d candidates, %0d beats in %0d packets, cost sum %0d, largest window %0d",
@@ -387,14 +466,15 @@
 
     if ($isunknown(got)) begin
       fail($sformatf("result %0d (tag %h) holds X or Z: %h", exp_next, want[23:0], got));
-    end else if (got == want) begin
+    end else if (either[exp_next] ? limit_result(got, want[23:0]) : got == want) begin
       checked_count++;
+      if (either[exp_next]) either_count[got[31:24] == STATUS_LIST_LIMIT]++;
     end else if (lenient[exp_next] && got == aborted_result(want[23:0])) begin
       checked_count++;
       aborted_count++;
     end else begin
-      detail = $sformatf("%s result %0d: tag %h status %h, expected status %h", file_name, exp_next, got[23:0],
-                         got[31:24], want[31:24]);
+      detail = $sformatf("%s result %0d: tag %h status %h, expected status %s", file_name, exp_next, got[23:0],
+                         got[31:24], either[exp_next] ? "02 or 07" : $sformatf("%h", want[31:24]));
       for (int slot = 0; slot < 16; slot++) begin
         if (got[32 + 16 * slot +: 16] != want[32 + 16 * slot +: 16])
           detail = {detail, $sformatf(", slot %0d %h expected %h", slot, got[32 + 16 * slot +: 16],
@@ -518,9 +598,19 @@
       end
     end
 
+    // A directed hold starts in the cycle in which the last result ahead of its candidate leaves, so that the
+    // candidate's own result is offered into it.
+    if (hold_next < hold_result.size() && exp_next >= hold_result[hold_next]) begin
+      ready_forced_low = hold_length[hold_next];
+      hold_next++;
+    end
+    if (cut_next < cut_result.size() && exp_next >= cut_result[cut_next] && rst_core_n) cut_holding = 1;
+
     // result ready
     if (final_drain) begin
       res_ready <= 1'b1;
+    end else if (cut_holding) begin
+      res_ready <= 1'b0;
     end else if (ready_forced_low > 0) begin
       ready_forced_low--;
       res_ready <= 1'b0;
@@ -635,6 +725,8 @@
         if (beat_gap > 0) begin
           beat_gap--;
           pay_tvalid <= 1'b0;
+        end else if (cut_next < cut_beat.size() && beat_next == cut_beat[cut_next]) begin
+          pay_tvalid <= 1'b0;
         end else if (beat_next < beats.size()) begin
           pay_tvalid <= 1'b1;
           pay_tdata <= beats[beat_next].data;
@@ -722,6 +814,20 @@
     end
   endtask
 
+  // The payload stops after the given beats of the candidate's packet and its result is held, so that rst_core_n
+  // falls while the window drains or while its result waits at the port.
+  task automatic schedule_cuts();
+    while (cut_next < cut_result.size()) begin
+      while (!file_done && !(cut_holding && beat_next == cut_beat[cut_next])) @(posedge clk_core);
+      if (file_done) return;
+      wait_core(cut_wait[cut_next]);
+      $display("rst_core_n pulse at result %0d, descriptor %0d, beat %0d", exp_next, desc_next, beat_next);
+      pulse_reset(1, 0, RESET_CYCLES);
+      cut_holding = 0;
+      cut_next++;
+    end
+  endtask
+
   // files held to the throughput bound
   function automatic bit timed_file(input string path);
     int slash;
@@ -774,6 +880,8 @@
     int hold;
     hold = (hold_cycles > hold_max) ? hold_cycles : hold_max;
     if (test_name == "reset_core" && hold < 400) hold = 400;
+    foreach (hold_length[k]) if (hold_length[k] > hold) hold = hold_length[k];
+    foreach (cut_wait[k]) if (cut_wait[k] + 2 * RESET_CYCLES > hold) hold = cut_wait[k] + 2 * RESET_CYCLES;
     if (timed) hold = 0;
     watchdog_cycles = hold + WATCHDOG_BASE_CYCLES + WATCHDOG_COST_FACTOR * window_cost_max;
     $display("watchdog %0d cycles", watchdog_cycles);
@@ -845,15 +953,28 @@
   endtask
 
   function automatic string default_vectors();
+    string names;
+    string list;
+    int    start;
     case (test_name)
-      "fork": return "tests/cases/fork.vec,tests/cases/early.vec";
-      "backref": return "tests/cases/backref.vec,tests/cases/backref_timed.vec";
-      "backpressure": return "tests/cases/long.vec,tests/cases/dedup_held.vec";
-      "config": return "tests/cases/config.vec,tests/cases/config_kept.vec,tests/cases/map_timed.vec";
-      "reset_core", "reset_pb": return "tests/cases/long.vec";
-      "random": return "tests/cases/random1.vec,tests/cases/random2.vec,tests/cases/random3.vec";
-      default: return {"tests/cases/", test_name, ".vec"};
+      "directed": names = "directed,list_limit";
+      "fork": names = "fork,early";
+      "backref": names = "backref,backref_timed";
+      "backpressure": names = "long,dedup_held,list_limit_held";
+      "config": names = "config,config_kept,map_timed";
+      "reset_core", "reset_pb": names = "long";
+      "random": names = "random1,random2,random3";
+      default: names = test_name;
     endcase
+    list = "";
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names.getc(i) == ",") begin
+        list = {list, (start > 0) ? "," : "", cases_dir, "/", names.substr(start, i - 1), ".vec"};
+        start = i + 1;
+      end
+    end
+    return list;
   endfunction
 
   // main sequence
@@ -911,6 +1032,7 @@
     finished = 0;
     checked_count = 0;
     aborted_count = 0;
+    either_count = '{0, 0};
     lost_count = 0;
     beats_accepted = 0;
     beats_seen_by_core = 0;
@@ -924,6 +1046,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
     pb_period = 1.0;
     foreach (random_state[stream]) random_state[stream] = seed_stream(stream + 1);
     pb_phase = 0.05 + 0.001 * draw(CONTROL_STREAM, 900);
@@ -971,6 +1094,7 @@
       fork
         if (test_name == "reset_core") schedule_core_resets();
         if (test_name == "reset_pb") schedule_pb_resets();
+        schedule_cuts();
       join_none
 
       while (!(exp_next >= expected.size() && desc_next >= descs.size() && resend.size() == 0 &&
