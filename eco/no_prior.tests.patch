--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -599,6 +599,93 @@
     return stimulus.finish(8)
 
 
+# the no-prior flag of the end word
+
+def case_no_prior(segments_per_row, window):
+    stimulus = Stimulus()
+    size = segments_per_row
+    entries = window // 4
+    rows = [row_of(e, 5 + k) for k in range(3) for e in range(4)]
+    moved = [row_of(e, 5 + k, window) for k in range(3) for e in range(4)]
+    last = [row_of(e, entries - 1 - k) for k in range(4) for e in range(4)]
+    moved_last = [row_of(e, entries - 1 - k, window) for k in range(4) for e in range(4)]
+
+    # insertion 1, no prior: its tag is offered in the first cycle after the power-on reset
+    stimulus.tag(1)
+    for row in rows:
+        stimulus.runs(row, [(10, 19), (40, 49)])
+
+    # insertion 2 has a prior, and its close heals the rows it skips
+    stimulus.tag(2)
+    for row in rows[:8]:
+        stimulus.runs(row, [(15, 24), (40, 49)])
+
+    # A base word equal to the base in force keeps the prior, and so does a
+    # change that a later base word takes back before the tag.
+    stimulus.base(0x155)
+    stimulus.tag(3)
+    for row in rows[:4]:
+        stimulus.runs(row, [(15, 24)])
+    stimulus.base(window)
+    stimulus.base(0x3FF)
+    stimulus.tag(4)
+    for row in rows[:4] + last:
+        stimulus.runs(row, spaced(size))
+
+    # The close of insertion 5 heals the last directory entries of every engine,
+    # so its records queue at the result port and its end word leaves well after
+    # the engines have reported. Runs of insertion 6 follow the tag word at once,
+    # so the dispatcher has already set insertion 6's flag by then, and a base
+    # change makes that flag differ from insertion 5's.
+    stimulus.tag(5)
+    stimulus.runs(rows[0], [(15, 24)])
+    stimulus.base(window)
+    stimulus.tag(6)
+    for row in moved:
+        stimulus.runs(row, [(10, 19), (40, 49)])
+
+    # Insertion 6 had no prior and its close sends nothing. Insertion 7 has a prior again.
+    stimulus.tag(7)
+    for row in moved[:6] + moved_last:
+        stimulus.runs(row, spaced(size, start=12))
+
+    # A reset comes in the middle of the close of insertion 8, which heals the
+    # last entries written by insertion 7.
+    stimulus.tag(8)
+    stimulus.runs(moved[0], [(12, 21)])
+    stimulus.tag(9)
+    stimulus.idle(200)
+    stimulus.reset()
+
+    # The first insertion after the reset has no prior, whatever the
+    # directory still holds. Its tag is the first word after the reset.
+    stimulus.tag(10)
+    for row in rows:
+        stimulus.runs(row, [(15, 24)])
+    stimulus.tag(11)
+    for row in rows[:6]:
+        stimulus.runs(row, [(15, 30)])
+    stimulus.tag(12).drain()
+    stimulus.reset()
+
+    # A base word as the first word after a reset. Over 2,048 rows a base word
+    # with value[10] set is dropped, so it changes nothing and insertion 15
+    # keeps its prior.
+    stimulus.base(window)
+    stimulus.tag(13)
+    for row in moved:
+        stimulus.runs(row, [(10, 19)])
+    stimulus.tag(14)
+    for row in moved[:6]:
+        stimulus.runs(row, [(10, 25)])
+    if window > 1024:
+        stimulus.base(window | 0x400)
+    stimulus.tag(15)
+    stimulus.runs(moved[0], [(10, 25)])
+
+    return stimulus.finish(16)
+
+
 # bank contention
 
 def case_contention(segments_per_row, window):
@@ -842,6 +929,7 @@
     ("workload", case_workload),
     ("even_rows", case_even_rows),
     ("random", case_random),
+    ("no_prior", case_no_prior),
 ]
 
 
