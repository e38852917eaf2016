diff -ruN a/model/engine.py b/model/engine.py
--- a/model/engine.py
+++ b/model/engine.py
@@ -2,7 +2,7 @@
 
 from model.isa import (
     ABORTED, BAD_RANGE, BAD_RULE, FRAMING_ERROR, KIND_CANDIDATE, KIND_PROGRAM, KIND_RULE,
-    MAX_POSITION, MATCHED, NO_MATCH, PROGRAM_WORDS, RULES, SLOTS, UNSET, UNVERIFIED,
+    LIST_LIMITED, MAX_POSITION, MATCHED, NO_MATCH, PROGRAM_WORDS, RULES, SLOTS, UNSET, UNVERIFIED,
     RuleEntry, descriptor_kind, field as bits, result_word,
 )
 from model.machine import Program, run_window
@@ -77,6 +77,7 @@
     cost: int = 0
     list_sizes: list = field(default_factory=list)
     peak_vectors: int = 0
+    either: bool = False
 
     def word(self):
         return result_word(self.tag, self.status, self.slots)
@@ -160,12 +161,15 @@
         outcome = run_window(candidate.program, candidate.entry.entry, candidate.entry.anchored,
                              data, candidate.offset)
         return Result(candidate.tag, outcome.status, outcome.slots, outcome.cost,
-                      outcome.list_sizes, outcome.peak_vectors)
+                      outcome.list_sizes, outcome.peak_vectors, outcome.either)
+
+
+RUN_STATUSES = (NO_MATCH, MATCHED, UNVERIFIED, LIST_LIMITED)
 
 
 def cost_sum(results):
-    return sum(r.cost for r in results if r.status in (NO_MATCH, MATCHED, UNVERIFIED))
+    return sum(r.cost for r in results if r.status in RUN_STATUSES)
 
 
 def largest_cost(results):
-    return max((r.cost for r in results if r.status in (NO_MATCH, MATCHED, UNVERIFIED)), default=0)
+    return max((r.cost for r in results if r.status in RUN_STATUSES), default=0)
diff -ruN a/model/isa.py b/model/isa.py
--- a/model/isa.py
+++ b/model/isa.py
@@ -20,6 +20,7 @@
 FRAMING_ERROR = 0x04
 BAD_RULE = 0x05
 BAD_RANGE = 0x06
+LIST_LIMITED = 0x07
 
 KIND_CANDIDATE = 0
 KIND_PROGRAM = 1
diff -ruN a/model/machine.py b/model/machine.py
--- a/model/machine.py
+++ b/model/machine.py
@@ -2,7 +2,7 @@
 
 from model.cost import window_cost
 from model.isa import (
-    ANY, BACKREF, BACKREF_SLOT, EPSILON_BASE, HISTORY_BYTES, LIST_LIMIT, MATCH, MATCH_END,
+    ANY, BACKREF, BACKREF_SLOT, EPSILON_BASE, HISTORY_BYTES, LIST_LIMIT, LIST_LIMITED, MATCH, MATCH_END,
     MATCHED, NO_MATCH, NRANGE, PROGRAM_WORDS, RANGE, SLOTS, UNSET, UNVERIFIED,
     ClosureEntry, Instruction,
 )
@@ -12,10 +12,6 @@
     pass
 
 
-class Unverified(Exception):
-    pass
-
-
 class Vector:
     # identity stands for the capture pointer, so equal contents do not make equal vectors
     __slots__ = ("slots",)
@@ -39,6 +35,8 @@
     slots: tuple
     list_sizes: list = field(default_factory=list)
     peak_vectors: int = 0
+    # one step met the list limit and a replay limit, so 8'h02 is as right as the 8'h07 given
+    either: bool = False
 
     @property
     def cost(self):
@@ -62,6 +60,7 @@
         self.program = program
         self.threads = []
         self.vectors_at = {}
+        self.overflow = False
 
     def push(self, address, vector, saves):
         if saves:
@@ -73,7 +72,8 @@
             if any(other is vector for other in present):
                 return
         if len(self.threads) == LIST_LIMIT:
-            raise Unverified("list limit")
+            self.overflow = True
+            return
         self.threads.append((address, vector))
         self.vectors_at.setdefault(address, []).append(vector)
 
@@ -113,7 +113,8 @@
                 written[slot] = position
         if entry.backref and self.group_empty(vector, written, entry.group):
             if passed is not None:
-                raise Unverified("second empty backreference")
+                self.replay_limit = True
+                return
             self.expand(into, entry.empty, vector, written, position, entry.target)
             return
         if self.program.instructions[entry.target].opcode == BACKREF and not entry.backref:
@@ -171,7 +172,8 @@
             return
         compared = start + (position - began)
         if position - compared > HISTORY_BYTES:
-            raise Unverified("history")
+            self.replay_limit = True
+            return
         if self.data[compared - self.offset] != byte:
             return
         if compared + 1 == end:
@@ -181,30 +183,43 @@
 
     # whole window
 
+    # A step that meets a limit is still run to its end, so that a second cause in the same step is seen. A thread
+    # that met a replay limit adds nothing, and the list limit is then judged on the threads that are certain.
+    def limited(self, following, sizes, peak):
+        if following.overflow:
+            return WindowOutcome(LIST_LIMITED, (UNSET,) * SLOTS, sizes, peak, self.replay_limit)
+        if self.replay_limit:
+            return WindowOutcome(UNVERIFIED, (UNSET,) * SLOTS, sizes, peak)
+        return None
+
     def run(self):
         self.match = None
         self.restart = not self.anchored
+        self.replay_limit = False
         sizes = []
         peak = 0
-        try:
-            current = ThreadList(self.program)
-            self.expand(current, self.entry, NULL_VECTOR, {}, self.offset)
-            for index, byte in enumerate(self.data):
-                if not current.threads:
-                    break
+        current = ThreadList(self.program)
+        self.expand(current, self.entry, NULL_VECTOR, {}, self.offset)
+        ended = self.limited(current, sizes, peak)
+        if ended is not None:
+            return ended
+        for index, byte in enumerate(self.data):
+            if not current.threads:
+                break
+            sizes.append(len(current))
+            following = self.step(current, byte, self.offset + index)
+            ended = self.limited(following, sizes, peak)
+            if ended is not None:
+                return ended
+            peak = max(peak, count_vectors(current, following, self.match))
+            current = following
+        else:
+            if current.threads:
                 sizes.append(len(current))
-                following = self.step(current, byte, self.offset + index)
-                peak = max(peak, count_vectors(current, following, self.match))
-                current = following
-            else:
-                if current.threads:
-                    sizes.append(len(current))
-                    for address, vector in current.threads:
-                        if self.program.instructions[address].opcode in (MATCH, MATCH_END):
-                            self.match = vector
-                            break
-        except Unverified:
-            return WindowOutcome(UNVERIFIED, (UNSET,) * SLOTS, sizes, peak)
+                for address, vector in current.threads:
+                    if self.program.instructions[address].opcode in (MATCH, MATCH_END):
+                        self.match = vector
+                        break
         if self.match is None:
             return WindowOutcome(NO_MATCH, (UNSET,) * SLOTS, sizes, peak)
         return WindowOutcome(MATCHED, self.match.slots, sizes, peak)
diff -ruN a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -6,8 +6,8 @@
 from model.engine import Beat, Engine, Packet, cost_sum, largest_cost, make_packet
 from model.generate import PatternMaker, fitting_rule, likely_text
 from model.isa import (
-    ANY, BACKREF, BACKREF_SLOT, EPSILON_BASE, FAIL, MATCH, MATCH_END, MATCHED, NO_MATCH, NRANGE, RANGE, UNSET,
-    UNVERIFIED, ClosureEntry, Instruction, RuleEntry,
+    ANY, BACKREF, BACKREF_SLOT, EPSILON_BASE, FAIL, LIST_LIMITED, MATCH, MATCH_END, MATCHED, NO_MATCH, NRANGE,
+    RANGE, UNSET, UNVERIFIED, ClosureEntry, Instruction, RuleEntry,
     candidate_descriptor, program_descriptor, rule_descriptor,
 )
 from model.loader import Image, LoadError, load
@@ -51,6 +51,12 @@
         for beat in packet.beats:
             self.items.append(("text", f"B {beat.data:016x} {beat.keep:02x} {int(beat.last)} {beat.user:04x}"))
 
+    def hold_results(self, tag, cycles):
+        self.items.append(("text", f"H {tag:06x} {cycles}"))
+
+    def core_reset(self, tag, beats, cycles):
+        self.items.append(("text", f"C {tag:06x} {beats} {cycles}"))
+
     def configure(self, patterns, open_closure=None, image=None):
         given = image
         if image is None:
@@ -132,7 +138,7 @@
                 lines.append(value)
             else:
                 result = results[value]
-                lines.append(f"R {result.word():072x}")
+                lines.append(f"{'E' if result.either else 'R'} {result.word():072x}")
         lines.append(f"K {cost_sum(results)}")
         lines.append(f"W {largest_cost(results)}")
         path = Path(directory) / f"{self.name}.vec"
@@ -236,7 +242,7 @@
 
     vectors.comment("seventh to eleventh configurations: 32 live leaves hold 4 vectors each, and every leaf steps to")
     vectors.comment("itself and to a partner, so each list of 128 threads meets 128 duplicates at the spacing that")
-    vectors.comment("the partner sets. A duplicate that is kept makes 129 threads and ends the window as unverified.")
+    vectors.comment("the partner sets. A duplicate that is kept makes 129 threads and meets the list limit.")
     dedup_tags = []
     for name, partner in LEAF_PARTNERS.items():
         vectors.configure({0: f"live leaves, partner {name}"}, image=leaf_image(partner))
@@ -563,7 +569,7 @@
     vectors.window(3, b"xabba")
     vectors.window(4, b"b", note="unset group fails")
     vectors.window(4, b"abab")
-    vectors.window(5, b"a" * 160, note="one live thread per start, list limit, unverified")
+    vectors.window(5, b"a" * 160, note="one live thread per start, list limit")
     vectors.window(5, b"a" * 60 + b"ba" * 3)
     vectors.window(6, b"xaaaay")
     vectors.window(7, b"xyzzzzq")
@@ -647,7 +653,7 @@
             assert by_tag[tag].status == MATCHED and by_tag[tag].slots[0] == 300
         for tag in order:
             assert by_tag[tag].status == MATCHED and by_tag[tag].slots[4] != UNSET
-        assert by_tag[same_start].status == UNVERIFIED
+        assert by_tag[same_start].status == LIST_LIMITED
         assert by_tag[same_start].list_sizes[-4:] == [9, 17, 33, 65]
         for tag, image, data, offset, place in forward:
             outcome, compares = compare_trace(image, 0, data, offset)
@@ -1085,17 +1091,17 @@
     for _ in range(8):
         vectors.window(rng.randrange(3), text(), keeps=keep_pattern(rng, True))
 
-    vectors.comment("second configuration: a window that ends unverified by the list limit with live pairs in the")
-    vectors.comment("table, then windows whose seed lists hold the same pairs")
+    vectors.comment("second configuration: a window that ends at the list limit with live pairs in the table, then")
+    vectors.comment("windows whose seed lists hold the same pairs")
     vectors.configure({0: "live keeper ahead of a live tree"}, image=keeper_image())
-    flushed = [vectors.window(0, b"a" * 8, note="130 threads in the list of leaves, unverified"),
+    flushed = [vectors.window(0, b"a" * 8, note="130 threads in the list of leaves, list limit"),
                vectors.window(0, b"mm", note="the keeper of vector 0 leads to the match"),
-               vectors.window(0, b"a" * 8, note="unverified again"),
+               vectors.window(0, b"a" * 8, note="list limit again"),
                vectors.window(0, b"aaamm", note="the keeper and the tree's pairs once more")]
 
     def check(results):
         by_tag = {result.tag: result for result in results}
-        assert [by_tag[tag].status for tag in flushed] == [UNVERIFIED, MATCHED, UNVERIFIED, MATCHED]
+        assert [by_tag[tag].status for tag in flushed] == [LIST_LIMITED, MATCHED, LIST_LIMITED, MATCHED]
     return vectors, check
 
 
@@ -1325,7 +1331,7 @@
     def check(results):
         low = 0
         for result, (_, data, offset) in zip(results[-len(tags):], vectors.windows[-len(tags):]):
-            assert result.tag in tags and result.status != UNVERIFIED
+            assert result.tag in tags and result.status not in (UNVERIFIED, LIST_LIMITED)
             counts = vector_counts(program, image.rules[0], data)
             assert max(counts) == EXHAUSTED_VECTORS
             low += counts.count(EXHAUSTED_VECTORS)
@@ -1395,7 +1401,7 @@
     vectors.window(1, b"aaaz", note="the second thread after a dropped duplicate leads to the match")
     vectors.comment("third configuration: leaf 62 forks to a plain address instead of its duplicate")
     vectors.configure({0: "live tree, one more thread"}, image=live_tree_image(True))
-    vectors.window(0, b"a" * 6, note="129 threads in the second list of leaves, unverified")
+    vectors.window(0, b"a" * 6, note="129 threads in the second list of leaves, list limit")
     vectors.comment("fourth configuration: 64 live and 64 plain threads, the plain ones met again in later words")
     vectors.configure({0: "mixed trees"}, image=mixed_tree_image())
     vectors.window(0, b"q" + b"a" * 7, note="lists of exactly 128 threads from the sixth on")
@@ -1494,6 +1500,256 @@
     return vectors, None
 
 
+# the list limit against the replay limits
+
+LIMIT_TRIGGERS = ("rule 0 holds 127 threads from the fifth byte on. 'J' adds one thread, 'L' two, 'N' meets a",
+                  "second empty backreference, 'M' does both, and 'H' adds a thread that compares byte 0 on the next",
+                  "step, beyond the history from byte 129 on. Rule 2 seeds the same threads on 'K' behind its",
+                  "restart, and rule 1 matches on 'Z'.")
+
+
+def limit_image(ahead=0):
+    # Rule 0's anchored seed holds 127 threads from the fifth byte on, a live tree whose 29 leaves hold 4 vectors
+    # each and plain watchers. On "J" one plain loop joins, and on "L" or "M" two, which makes 129. On "M" or "N"
+    # an entry sets group 2 empty on the way to a BACKREF whose empty closure holds a second one. On "H" a BACKREF
+    # of group 1 joins, with the group at bytes 0 to 1, and compares byte 0 on the next step, 129 bytes back or more
+    # from byte 129 on. A "Z" saves slot 0 on the way to the match. Rule 2 holds only its unanchored restart until
+    # a "K" seeds the same threads but the filler, so the restart's thread is the 129th. Rule 1 matches on "Z".
+    # The seeds put the first ahead of the tree's four roots before the watchers, whose threads then follow the
+    # leaves of those roots in every list.
+    words, closure, finish = small_program()
+    for node in range(15):
+        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True).encode()
+    for node in range(15, 31):
+        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, node < 28, live=True).encode()
+    for leaf in range(31, 62):
+        words[leaf] = Instruction(ANY, 0, 0, leaf, live=True).encode()
+    on_z, on_z_save, match, watch, on_l, loop_a, loop_b = range(63, 70)
+    empty_watch, on_n, first_backref, second_backref = range(70, 74)
+    group_start, group_watch, on_h, backref = range(74, 78)
+    filler, one_watch, on_j, seed_trigger, loop_c = range(78, 83)
+
+    words[match] = Instruction(MATCH).encode()
+    words[on_z] = Instruction(ANY, 0, 0, on_z, on_z_save, True).encode()
+    words[on_z_save] = Instruction(RANGE, ord("Z"), ord("Z"), match, slot=0, save=True).encode()
+    words[watch] = Instruction(ANY, 0, 0, watch, on_l, True).encode()
+    words[loop_a] = Instruction(ANY, 0, 0, loop_a).encode()
+    words[loop_b] = Instruction(ANY, 0, 0, loop_b).encode()
+    words[on_l] = Instruction(RANGE, ord("L"), ord("M"), closure(ClosureEntry(loop_a), ClosureEntry(loop_b))).encode()
+    words[one_watch] = Instruction(ANY, 0, 0, one_watch, on_j, True).encode()
+    words[on_j] = Instruction(RANGE, ord("J"), ord("J"), loop_c).encode()
+    words[loop_c] = Instruction(ANY, 0, 0, loop_c).encode()
+
+    words[second_backref] = Instruction(BACKREF, 2, 0, match).encode()
+    second = closure(ClosureEntry(second_backref, backref=True, group=2, empty=match))
+    words[first_backref] = Instruction(BACKREF, 2, 0, second).encode()
+    words[empty_watch] = Instruction(ANY, 0, 0, empty_watch, on_n, True).encode()
+    words[on_n] = Instruction(RANGE, ord("M"), ord("N"), closure(
+        ClosureEntry(first_backref, 1 << 4 | 1 << 5 | 1 << 15, backref=True, group=2, empty=second))).encode()
+
+    words[backref] = Instruction(BACKREF, 1, 0, match).encode()
+    words[group_watch] = Instruction(ANY, 0, 0, group_watch, on_h, True).encode()
+    words[on_h] = Instruction(RANGE, ord("H"), ord("H"), closure(
+        ClosureEntry(backref, 1 << 15, backref=True, group=1, empty=match))).encode()
+    words[group_start] = Instruction(ANY, 0, 0, closure(ClosureEntry(group_watch, 1 << 3))).encode()
+
+    words[filler] = Instruction(ANY, 0, 0, filler).encode()
+    roots = [ClosureEntry(0, 1 << (8 + index)) for index in range(4)]
+    seed = closure(ClosureEntry(filler), *roots[:ahead], ClosureEntry(on_z), ClosureEntry(watch),
+                   ClosureEntry(empty_watch), ClosureEntry(group_start, 1 << 2), ClosureEntry(one_watch),
+                   *roots[ahead:])
+    words[seed_trigger] = Instruction(RANGE, ord("K"), ord("K"), seed + 1).encode()
+    rules = {0: RuleEntry(seed, True), 1: RuleEntry(on_z_save, False), 2: RuleEntry(seed_trigger, False)}
+    return finish(rules, 83)
+
+
+def lag_image(tail):
+    # Rule 0's anchored seed holds an empty watcher, two plain loops, a live tree that takes 4 vectors to 30 leaves,
+    # the "L" watcher and tail live threads, 126 + tail threads from the fifth byte on. Each leaf and tail thread
+    # steps to itself twice and the live-pair table drops the second, so the DP takes two survivors for each thread
+    # it keeps and lags the lanes by its queue. The watcher's first successor meets a second empty backreference on
+    # "N", and it is the first thread of every list. On "L" two plain loops join behind the watcher, ahead of the
+    # tail, so step k's list limit stays in the queue while the lanes run step k + 1 on the first words of its list.
+    words, closure, finish = small_program()
+    for node in range(30):
+        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, node != 14, live=True).encode()
+    for leaf in range(31, 61):
+        words[leaf] = Instruction(ANY, 0, 0, leaf, leaf, True, live=True).encode()
+    match, empty_watch, on_n, first_backref, second_backref, watch, on_l, loop_a, loop_b = range(61, 70)
+    fillers = (70, 71)
+    tails = range(72, 72 + tail)
+
+    words[match] = Instruction(MATCH).encode()
+    words[second_backref] = Instruction(BACKREF, 2, 0, match).encode()
+    second = closure(ClosureEntry(second_backref, backref=True, group=2, empty=match))
+    words[first_backref] = Instruction(BACKREF, 2, 0, second).encode()
+    words[empty_watch] = Instruction(ANY, 0, 0, on_n, empty_watch, True).encode()
+    words[on_n] = Instruction(RANGE, ord("N"), ord("N"), closure(
+        ClosureEntry(first_backref, 1 << 4 | 1 << 5 | 1 << 15, backref=True, group=2, empty=second))).encode()
+    words[watch] = Instruction(ANY, 0, 0, watch, on_l, True).encode()
+    words[on_l] = Instruction(RANGE, ord("L"), ord("L"), closure(ClosureEntry(loop_a), ClosureEntry(loop_b))).encode()
+    for loop in (loop_a, loop_b, *fillers):
+        words[loop] = Instruction(ANY, 0, 0, loop).encode()
+    for address in tails:
+        words[address] = Instruction(ANY, 0, 0, address, address, True, live=True).encode()
+
+    roots = [ClosureEntry(0, 1 << (8 + index)) for index in range(4)]
+    seed = closure(ClosureEntry(empty_watch), *[ClosureEntry(loop) for loop in fillers], *roots, ClosureEntry(watch),
+                   *[ClosureEntry(address) for address in tails])
+    return finish({0: RuleEntry(seed, True)}, 72 + tail)
+
+
+HELD_CYCLES = 2000
+CUT_CYCLES = 3000
+
+
+def list_limit():
+    vectors = VectorFile("list_limit", "the list limit and the replay limits, alone, in one step and in turn")
+    for line in LIMIT_TRIGGERS:
+        vectors.comment(line)
+    vectors.configure({0: "127 threads", 1: "Z", 2: "restart, then 127 threads on K"}, image=limit_image())
+    cases = []
+
+    def window(rule, data, status, note, offset=0, either=False):
+        cases.append((vectors.window(rule, data, offset=offset, note=note), status, either))
+
+    fill = b"a"
+    vectors.comment("the list limit alone, and the windows after it")
+    window(0, fill * 8 + b"L" + fill * 7, LIST_LIMITED, "L at 8, 129 threads at step 8")
+    window(0, fill * 8 + b"Zaa", MATCHED, "Z at 8, match")
+    window(0, b"aL" + fill * 8, LIST_LIMITED, "L at 1, the list reaches 129 as the tree fills at step 4", offset=300)
+    window(1, b"abZc", MATCHED, "match after a list-limit window")
+    window(2, b"aaK" + fill * 8 + b"L" + fill * 4, LIST_LIMITED, "L at 11, the restart's thread is the 129th")
+    window(2, b"aaK" + fill * 10, NO_MATCH, "127 threads to the end")
+    window(0, fill * 8 + b"ZaaL", MATCHED, "the match cuts the list to three, and L adds two")
+    window(0, fill * 8 + b"J" + fill * 4, NO_MATCH, "J at 8, 128 threads and no limit")
+
+    vectors.comment("the replay limits alone")
+    window(0, fill * 8 + b"N" + fill * 4, UNVERIFIED, "N at 8, a second empty backreference in a full list")
+    window(0, fill * 12, NO_MATCH, "no limit after an unverified window")
+    window(0, fill * 128 + b"Ha" + fill, UNVERIFIED, "H at 128, byte 0 lies 129 bytes back at step 129")
+    window(0, fill * 127 + b"Ha" + fill, MATCHED, "H at 127, byte 0 lies 128 bytes back and equals byte 128",
+           offset=40000)
+    decided = cases[-1][0]
+
+    vectors.comment("both in one step, either 8'h02 or 8'h07")
+    window(0, fill * 8 + b"M" + fill * 4, LIST_LIMITED, "M at 8, two threads join and a second empty backreference",
+           either=True)
+    window(0, fill * 8 + b"Zaa", MATCHED, "match after a window of either status")
+    window(0, fill * 128 + b"HL" + fill * 3, LIST_LIMITED, "H at 128 and L at 129, history and list at step 129",
+           either=True)
+    window(0, fill * 128 + b"HM" + fill, LIST_LIMITED, "H at 128 and M at 129, all three at step 129", either=True)
+    window(2, b"aaK" + fill * 8 + b"M" + fill, LIST_LIMITED, "M at 11, the restart's thread is the 129th",
+           either=True)
+
+    vectors.comment("a limit met at the last byte, and one that only a step after the last byte would meet")
+    window(0, fill * 8 + b"L", LIST_LIMITED, "L on the last byte")
+    window(1, b"Z", MATCHED, "one byte, match")
+    window(0, fill * 8 + b"M", LIST_LIMITED, "M on the last byte", either=True)
+    window(0, fill * 8 + b"N", UNVERIFIED, "N on the last byte")
+    window(0, fill * 128 + b"H", NO_MATCH, "H at 128 on the last byte, its compare would come after the window")
+
+    vectors.comment("limits in turn, the first step that meets one decides")
+    window(0, fill * 8 + b"NL" + fill * 3, UNVERIFIED, "N at 8, L at 9")
+    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED, "L at 8, N at 9")
+    window(0, fill * 128 + b"HaL" + fill, UNVERIFIED, "H at 128, history at 129, L at 130")
+    window(0, fill * 120 + b"L" + fill * 7 + b"Ha", LIST_LIMITED, "L at 120, history at 130")
+    window(0, fill * 120 + b"J" + fill * 7 + b"Ha", LIST_LIMITED,
+           "J at 120 and H at 128, 129 threads at step 128, history at 129")
+    window(0, fill * 8 + b"J" + fill * 11 + b"Ha" + fill, LIST_LIMITED,
+           "J at 8 and H at 20, 129 threads at step 20, a compare that passes at 21")
+    window(0, fill * 8 + b"J" + fill * 11 + b"HN", LIST_LIMITED, "J at 8 and H at 20, 129 threads at step 20, N at 21")
+    window(0, fill * 8 + b"JN" + fill * 3, UNVERIFIED, "J at 8, N at 9 with 128 threads")
+
+    vectors.comment("the list limit met at the end of a step, a replay limit in the next by one of its first threads")
+    window(2, b"aaK" + fill * 8 + b"LN" + fill, LIST_LIMITED,
+           "L at 11, the restart's thread is the 129th, N at 12 for the 8th thread")
+    window(2, b"aaK" + fill * 8 + b"JN" + fill, UNVERIFIED, "J at 11, 128 threads, N at 12 for the 6th thread")
+    window(2, b"aaK" + fill * 8 + b"J" + fill * 119 + b"Ha" + fill, LIST_LIMITED,
+           "J at 11 and H at 131, the restart's thread is the 129th, history at 132 for the 9th thread")
+    window(2, b"aaK" + fill * 128 + b"Ha" + fill, UNVERIFIED,
+           "H at 131, 128 threads, history at 132 for the 9th thread")
+
+    vectors.comment("second configuration: the same, two roots ahead of the watchers, whose threads follow 58 leaves")
+    vectors.configure({0: "127 threads, two roots ahead", 1: "Z", 2: "restart, then the same on K"},
+                      image=limit_image(2))
+    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED, "L at 8, N at 9 for the 67th thread")
+    window(0, fill * 8 + b"JN" + fill * 3, UNVERIFIED, "J at 8, 128 threads, N at 9 for the 65th thread")
+    window(0, fill * 8 + b"J" + fill * 119 + b"Ha" + fill, LIST_LIMITED,
+           "J at 8 and H at 128, 129 threads at step 128, history at 129 for the 68th thread")
+
+    vectors.comment("third configuration: the same, four roots ahead of the watchers, whose threads follow 116 leaves")
+    vectors.configure({0: "127 threads, four roots ahead", 1: "Z", 2: "restart, then the same on K"},
+                      image=limit_image(4))
+    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED, "L at 8, N at 9 for the 125th thread")
+
+    vectors.comment("fourth configuration: leaves and a tail that step to themselves twice, so the DP lags the lanes")
+    vectors.comment("and the first threads of list k + 1 are run while step k's list limit waits in its queue")
+    vectors.configure({0: "127 threads, the DP behind"}, image=lag_image(1))
+    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED,
+           "L at 8, N at 9 for the 1st thread a cycle before the DP takes the 129th thread of step 8")
+    window(0, fill * 9 + b"N" + fill * 3, UNVERIFIED, "N at 9 for the 1st thread, 127 threads at step 8")
+
+    vectors.comment("fifth configuration: the same with two tail threads")
+    vectors.configure({0: "128 threads, the DP behind"}, image=lag_image(2))
+    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED,
+           "L at 8, N at 9 for the 1st thread in the cycle that the DP takes the 129th thread of step 8")
+
+    def check(results):
+        by_tag = {result.tag: result for result in results}
+        for tag, status, either in cases:
+            result = by_tag[tag]
+            assert (result.status, result.either) == (status, either), (tag, result.status, result.either)
+            if status != MATCHED:
+                assert result.slots == (UNSET,) * 16
+        full = [result for result in results if result.list_sizes.count(127) >= 4]
+        assert len(full) > len(results) // 2
+        assert by_tag[decided].slots[2:4] == (40000, 40001) and by_tag[decided].slots[15] == 40128
+    return vectors, check
+
+
+def list_limit_held():
+    vectors = VectorFile("list_limit_held", "list-limit results held by res_ready and lost to rst_core_n")
+    for line in LIMIT_TRIGGERS:
+        vectors.comment(line)
+    vectors.configure({0: "127 threads", 1: "Z", 2: "restart, then 127 threads on K"}, image=limit_image())
+    fill = b"a"
+
+    vectors.comment(f"an H line holds res_ready low for {HELD_CYCLES} cycles once the results ahead of its tag")
+    vectors.comment("have left")
+    vectors.window(1, b"abZc")
+    held = vectors.window(0, fill * 8 + b"L" + fill * 23, note="list limit at 8, held while later results queue")
+    vectors.hold_results(held, HELD_CYCLES)
+    for rule, data in ((1, b"Zq"), (0, fill * 6), (1, b"xxZ"), (0, fill * 8 + b"M"), (1, b"Z"), (0, fill * 8 + b"L")):
+        vectors.window(rule, data)
+    first = vectors.window(1, b"qZ", note="a match held with list-limit results behind it")
+    vectors.hold_results(first, HELD_CYCLES)
+    for rule, data in ((0, fill * 8 + b"L"), (0, fill * 9 + b"L"), (2, b"aaK" + fill * 8 + b"L"), (0, fill * 8 + b"N")):
+        vectors.window(rule, data)
+
+    vectors.comment("a C line holds res_ready in the same way, stops the payload after some beats of the tag's")
+    vectors.comment(f"packet, and pulses rst_core_n {CUT_CYCLES} cycles later. The window, its result and the queued")
+    vectors.comment("candidates are lost.")
+    cuts = [vectors.window(0, fill * 8 + b"L" + fill * 55, note="list limit at 8, rst_core_n with five beats to drain")]
+    vectors.core_reset(cuts[-1], 3, CUT_CYCLES)
+    later = ((1, b"Zq"), (0, fill * 8 + b"L" + fill * 3), (0, fill * 8 + b"Zaa"), (1, b"bZ"), (0, fill * 8 + b"L"),
+             (2, b"aaK" + fill * 8 + b"L"), (1, b"ccZ"), (0, fill * 10))
+    for rule, data in later:
+        vectors.window(rule, data)
+    cuts.append(vectors.window(0, fill * 8 + b"L" + fill * 23, note="list limit at 8, rst_core_n with the result out"))
+    vectors.core_reset(cuts[-1], 4, CUT_CYCLES)
+    for rule, data in later:
+        vectors.window(rule, data)
+
+    def check(results):
+        by_tag = {result.tag: result for result in results}
+        assert by_tag[held].status == LIST_LIMITED and by_tag[first].status == MATCHED
+        for tag in cuts:
+            assert by_tag[tag].status == LIST_LIMITED and 16 * by_tag[tag].cost < CUT_CYCLES
+        assert sum(result.status == LIST_LIMITED for result in results) >= 8
+    return vectors, check
+
+
 # random patterns
 
 def randomized(seed, backrefs, windows):
@@ -1600,6 +1856,8 @@
     "random2": randomized(2, False, 40),
     "random3": randomized(3, True, 40),
     "long": long_stream,
+    "list_limit": list_limit,
+    "list_limit_held": list_limit_held,
 }
 
 
