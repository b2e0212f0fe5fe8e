--- a/model/rld_model.py
+++ b/model/rld_model.py
@@ -94,14 +94,16 @@
             | (count & 0xF) << 28 | (last & 0x3FFF) << 14 | first & 0x3FFF)
 
 
-def end_word(tag, dropped, errors):
-    return KIND_CONFIG << 62 | (tag & 0x7FF) << 48 | (dropped & 0xFFFF) << 16 | errors & 0xFFFF
+def end_word(tag, dropped, errors, no_prior=False):
+    return (KIND_CONFIG << 62 | int(no_prior) << 59 | (tag & 0x7FF) << 48
+            | (dropped & 0xFFFF) << 16 | errors & 0xFFFF)
 
 
 def decode_record(word):
     return {
         "kind": word >> 62,
         "class": word >> 60 & 3,
+        "no_prior": word >> 59 & 1,
         "tag": word >> 48 & 0x7FF,
         "row": word >> 32 & 0xFFFF,
         "count": word >> 28 & 0xF,
@@ -120,7 +122,8 @@
         return (f"{source} e{engine} {CLASS_NAMES[fields['class']]:9} tag {fields['tag']:4} "
                 f"row {fields['row']:5} [{fields['first']},{fields['last']}] count {fields['count']}")
     if op == EXP_END_WORD:
-        return f"end tag {fields['tag']} dropped {fields['dropped']} errors {fields['errors']}"
+        prior = " no prior" if fields["no_prior"] else ""
+        return f"end tag {fields['tag']} dropped {fields['dropped']} errors {fields['errors']}{prior}"
     names = {EXP_RESET: "reset", EXP_MEASURE: "measure", EXP_END: "end"}
     return names.get(op, f"op {op} {data:016x}")
 
@@ -283,7 +286,7 @@
         if self.insertion_open:
             self.close(self.classes)
             self.output.append((EXP_END_WORD, end_word(
-                self.tag, min(self.dropped, COUNTER_MAX), min(self.errors, COUNTER_MAX))))
+                self.tag, min(self.dropped, COUNTER_MAX), min(self.errors, COUNTER_MAX), not self.has_prior)))
             self.dropped = 0
             self.errors = 0
             self.stored = self.written
--- a/model/test_rld_model.py
+++ b/model/test_rld_model.py
@@ -46,6 +46,12 @@
         self.model.apply(m.STIM_RESET, 4)
         return self
 
+    def end_flags(self):
+        """Tag and bit 59 of each end word produced since the last call."""
+        flags = [(data >> 48 & 0x7FF, data >> 59 & 1) for op, data in self.model.output if op == m.EXP_END_WORD]
+        self.model.output.clear()
+        return flags
+
     def take(self):
         """Readable entries produced since the last call."""
         entries = [readable(op, data) for op, data in self.model.output]
@@ -537,6 +543,101 @@
     check("config returns to its reset values", [r[0] for r in records_of(stream.take(), 3)], ["new"] * 8)
 
 
+# the no-prior flag of the end word
+
+def test_no_prior_word():
+    stream = Stream().tag(3).run(5, 0, 9).tag(4).run(5, 0, 9).tag(5)
+    check("end word of an insertion without a prior",
+          [f"{data:016x}" for op, data in stream.model.output if op == m.EXP_END_WORD],
+          ["4803000000000000", "4004000000000000"])
+
+
+def test_no_prior_after_reset():
+    stream = Stream().tag(1).run(5, 0, 9).tag(2)
+    check("first insertion after power-on", stream.end_flags(), [(1, 1)])
+    stream.run(5, 5, 9).tag(3)
+    check("second insertion has a prior", stream.end_flags(), [(2, 0)])
+
+    # The insertion open at the reset sends no end word, in mid-close or not.
+    stream.run(5, 0, 9).reset().tag(4).run(5, 0, 9).tag(5).run(5, 0, 9).tag(6)
+    check("first insertion after a reset", stream.end_flags(), [(4, 1), (5, 0)])
+    stream.reset().tag(7).reset().tag(8).tag(9)
+    check("reset before the first close", stream.end_flags(), [(8, 1)])
+
+
+def test_no_prior_after_base_change():
+    w1 = 1 << 10
+    stream = Stream().tag(1).tag(2).config(m.ITEM_BASE, w1).tag(3).run(w1 + 5, 0, 9).tag(4)
+    stream.run(w1 + 5, 0, 9).tag(5)
+    check("a base change ends the prior", stream.end_flags(), [(1, 1), (2, 0), (3, 1), (4, 0)])
+
+    # Only the last base word before the tag counts, and it is compared with
+    # the base in force, not with the reset value.
+    stream.config(m.ITEM_BASE, w1 | 0x155).tag(6)
+    stream.config(m.ITEM_BASE, 0).config(m.ITEM_BASE, w1).tag(7)
+    stream.config(m.ITEM_BASE, w1).config(m.ITEM_BASE, 0).tag(8).tag(9)
+    check("a base word equal to the base keeps the prior", stream.end_flags(), [(5, 0), (6, 0), (7, 0), (8, 1)])
+
+    # at the first tag after reset, both rules give no prior
+    stream = Stream().config(m.ITEM_BASE, w1).tag(1).tag(2)
+    stream.reset().config(m.ITEM_BASE, 0).tag(3).tag(4)
+    check("base word ahead of the first tag", stream.end_flags(), [(1, 1), (3, 1)])
+
+
+def test_no_prior_2k():
+    w1 = 1 << 11
+    stream = Stream(rows_per_window=2048).config(m.ITEM_BASE, w1).tag(1).tag(2)
+    stream.config(m.ITEM_BASE, w1 | 0x400).tag(3).config(m.ITEM_BASE, 2 * w1).tag(4).tag(5)
+    check("a dropped base word is no change", stream.end_flags(), [(1, 1), (2, 0), (3, 0), (4, 1)])
+
+
+def test_no_prior_only_in_end_words():
+    stream = Stream().tag(1).run(5, 0, 9).config(m.ITEM_BASE, 1 << 10).tag(2).tag(3).tag(4)
+    words = [data for _, data in stream.model.output]
+    check("bit 59 of records", [data >> 59 & 1 for data in words if data >> 62 == m.KIND_RUN], [0])
+    check("bit 59 of end words", [data >> 59 & 1 for data in words if data >> 62 == m.KIND_CONFIG], [1, 1, 0])
+    check("unused bits of end words",
+          [data & (3 << 60 | 0xFFFF << 32) for data in words if data >> 62 == m.KIND_CONFIG], [0, 0, 0])
+
+
+def test_no_prior_against_classes():
+    # An insertion flagged without a prior may send only new and dense
+    # records, and its close sends nothing.
+    generator = random.Random(7)
+    model = m.SliceModel()
+    rows = [m.offset_of(e, i) for e in range(4) for i in (0, 1, 2)]
+    window = [0, 1 << 10]
+    classes = set()
+    flagged = [0, 0]
+    for step in range(3000):
+        roll = generator.random()
+        if roll < 0.03:
+            model.apply(m.STIM_RESET, 4)
+        elif roll < 0.08:
+            model.apply(m.STIM_WORD, m.config_word(m.ITEM_BASE, generator.choice(window) | generator.randrange(1024)))
+        elif roll < 0.2:
+            model.apply(m.STIM_WORD, m.config_word(m.ITEM_TAG, step % 2048))
+        else:
+            row = generator.choice(window) + generator.choice(rows)
+            first = generator.randrange(0, 40) * 10
+            model.apply(m.STIM_WORD, m.run_word(row, first, first + generator.randrange(12)))
+    model.apply(m.STIM_WORD, m.config_word(m.ITEM_TAG, 2047))
+    faults = 0
+    for op, data in model.output:
+        if op in (m.EXP_RECORD, m.EXP_CLOSE_RECORD):
+            classes.add((op, data >> 60 & 3))
+        elif op == m.EXP_END_WORD:
+            flag = data >> 59 & 1
+            flagged[flag] += 1
+            if flag and classes - {(m.EXP_RECORD, m.NEW), (m.EXP_RECORD, m.DENSE)}:
+                faults += 1
+            classes = set()
+        else:
+            classes = set()
+    check("insertions flagged without a prior send only new and dense records", faults, 0)
+    check("both values of the flag are seen", min(flagged) > 20, True)
+
+
 # the 2K-window derivative
 
 def test_window_2k():
