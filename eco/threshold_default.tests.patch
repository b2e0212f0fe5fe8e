--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -165,7 +165,7 @@
     stimulus.runs(becomes_dense, [(120, 160)] + spaced(size, start=1000, length=2, gap=3))
     for value, row_pair in ((0, rows[0:2]), (1, rows[2:4]), (3, rows[4:6]),
                             (size + 1, rows[6:8]), (0xFFFF, rows[8:10]), (size, rows[10:12])):
-        at_threshold = max(1, min(value, size))
+        at_threshold = m.threshold_of(value, size)
         stimulus.threshold(value)
         stimulus.runs(row_pair[0], spaced(at_threshold))
         stimulus.runs(row_pair[1], spaced(at_threshold + 1))
@@ -185,6 +185,138 @@
     return stimulus.finish(103)
 
 
+# threshold words in mid-traffic
+
+def case_threshold(segments_per_row):
+    stimulus = Stimulus()
+    size = segments_per_row
+    rows = [row_of(e, 150 + k) for k in range(5) for e in range(4)]
+    busy = [row_of(e, 180 + k) for k in range(2) for e in range(4)]
+    history = {}
+
+    def put(row, columns):
+        stimulus.runs(row, columns)
+        history.setdefault(row, []).extend(columns)
+
+    def traffic(part):
+        for row in busy[4 * part:4 * part + 4]:
+            stimulus.runs(row, spaced(3, start=500 + 7 * part))
+
+    # Insertion 1 puts every value between rows while the other engines are busy.
+    # Threshold 0 must give the row size, so rows of 2 to SEGMENTS_PER_ROW new
+    # segments are written back and only a longer one is dense.
+    stimulus.tag(1)
+    traffic(0)
+    stimulus.threshold(1)
+    put(rows[0], spaced(1))
+    put(rows[1], spaced(2))
+    stimulus.threshold(0)
+    put(rows[2], spaced(2))
+    put(rows[3], spaced(3))
+    traffic(1)
+    put(rows[4], spaced(size))
+    put(rows[5], spaced(size + 1))
+    stimulus.threshold(size + 1)
+    put(rows[6], spaced(size))
+    put(rows[7], spaced(size + 1))
+    stimulus.threshold(1)
+    put(rows[8], spaced(2))
+    stimulus.threshold(size + 1)
+    stimulus.threshold(0)
+    put(rows[9], spaced(2))
+
+    # A threshold word among a row's runs applies from the next row start.
+    stimulus.threshold(1)
+    put(rows[10], spaced(1))
+    stimulus.threshold(0)
+    put(rows[10], spaced(1, start=100))
+    put(rows[11], spaced(2))
+    put(rows[12], spaced(1))
+    stimulus.threshold(1)
+    put(rows[12], spaced(1, start=100))
+    put(rows[13], spaced(2))
+
+    # values above the row size whose low bits read 0 or 1
+    stimulus.threshold(0x0010)
+    put(rows[14], spaced(size))
+    put(rows[15], spaced(size + 1))
+    stimulus.threshold(0x0101)
+    put(rows[16], spaced(size))
+    stimulus.threshold(0)
+    put(rows[17], spaced(size - 1))
+
+    # Insertion 2 at threshold 0 repeats every row, so a written row comes back
+    # recurring and a dense one as a dense prior. Insertion 3 visits none of
+    # them, and its close heals what insertion 2 wrote back.
+    stimulus.tag(2)
+    for row in rows[:18]:
+        stimulus.runs(row, history[row])
+    stimulus.tag(3)
+    traffic(0)
+
+    return stimulus.finish(4)
+
+
+# threshold words right after reset
+
+def case_threshold_reset(segments_per_row):
+    stimulus = Stimulus()
+    size = segments_per_row
+    rows = [row_of(e, 210 + k) for k in range(4) for e in range(4)]
+
+    def visit(pairs, start=10):
+        for row, count in pairs:
+            stimulus.runs(row, spaced(count, start=start))
+
+    # mid-traffic at threshold 1, then a reset with no drain
+    stimulus.tag(1)
+    stimulus.threshold(1)
+    visit([(row, 2) for row in rows])
+    stimulus.tag(2)
+    visit([(row, 1) for row in rows[:9]], start=12)
+    stimulus.reset()
+
+    # Each value is written as the first word after a reset. Each part ends
+    # with a tag and a drain ahead of the next reset, so all its records leave.
+    stimulus.threshold(0)
+    stimulus.tag(3)
+    visit([(rows[0], 2), (rows[1], size), (rows[2], size + 1), (rows[3], 3)])
+    stimulus.tag(4)
+    visit([(rows[0], 2), (rows[1], size), (rows[2], size + 1), (rows[3], 3)])
+    stimulus.tag(5).drain()
+    stimulus.reset()
+
+    stimulus.threshold(1)
+    stimulus.tag(6)
+    visit([(rows[4], 1), (rows[5], 2)])
+    stimulus.tag(7).drain()
+    stimulus.reset()
+
+    stimulus.threshold(size + 1)
+    stimulus.tag(8)
+    visit([(rows[6], size), (rows[7], size + 1)])
+    stimulus.tag(9)
+    visit([(rows[6], size), (rows[7], size)])
+    stimulus.tag(10).drain()
+    stimulus.reset()
+
+    # the tag first, then threshold 0 ahead of the first run
+    stimulus.tag(11)
+    stimulus.threshold(0)
+    visit([(rows[8], 2), (rows[9], size)])
+    stimulus.threshold(1)
+    stimulus.tag(12).drain()
+    stimulus.reset()
+
+    # no threshold word: the row size after reset, whatever was set before
+    stimulus.tag(13)
+    visit([(rows[10], 2), (rows[11], size), (rows[12], size + 1)])
+    stimulus.tag(14)
+    visit([(rows[10], 2), (rows[11], size)])
+
+    return stimulus.finish(15)
+
+
 # dropped words
 
 def case_errors(segments_per_row):
@@ -631,6 +763,8 @@
 CASES = [
     ("classes", case_classes),
     ("dense", case_dense),
+    ("threshold", case_threshold),
+    ("threshold_reset", case_threshold_reset),
     ("errors", case_errors),
     ("config", case_config),
     ("close", case_close),
@@ -661,7 +795,7 @@
         sys.exit(f"SEGMENTS_PER_ROW {segments_per_row} is outside 4 to 8")
 
     print(f"SEGMENTS_PER_ROW {segments_per_row}")
-    print(f"{'case':12} {'entries':>8} {'runs':>6} {'config':>6} {'records':>8} {'close':>6} {'ends':>5} {'resets':>6}")
+    print(f"{'case':16} {'entries':>8} {'runs':>6} {'config':>6} {'records':>8} {'close':>6} {'ends':>5} {'resets':>6}")
     for name, build in CASES:
         stimulus = build(segments_per_row).entries
         expected = m.expected(stimulus, segments_per_row)
@@ -674,7 +808,7 @@
         closes = sum(1 for op, _ in expected if op == m.EXP_CLOSE_RECORD)
         ends = sum(1 for op, _ in expected if op == m.EXP_END_WORD)
         resets = sum(1 for op, _ in expected if op == m.EXP_RESET)
-        print(f"{name:12} {len(stimulus):8} {runs:6} {len(words) - runs:6} {records:8} {closes:6} {ends:5} {resets:6}")
+        print(f"{name:16} {len(stimulus):8} {runs:6} {len(words) - runs:6} {records:8} {closes:6} {ends:5} {resets:6}")
 
 
 if __name__ == "__main__":
--- a/tests/dispatch_counters/rld_dispatch_counters_tb.sv
+++ b/tests/dispatch_counters/rld_dispatch_counters_tb.sv
@@ -202,7 +202,7 @@
       push_word(config_word(item, value & 16'h03ff, noise), 1'b1);
     end
     else if (item == 1) begin
-      threshold_now = value < 1 ? 4'd1 : value > SEGMENTS_PER_ROW ? 4'(SEGMENTS_PER_ROW) : 4'(value);
+      threshold_now = value == 0 || value > SEGMENTS_PER_ROW ? 4'(SEGMENTS_PER_ROW) : 4'(value);
       push_word(config_word(item, value, noise), 1'b1);
     end
     else if (item == 2) begin
