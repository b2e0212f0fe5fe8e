--- a/model/rld_model.py
+++ b/model/rld_model.py
@@ -64,6 +64,13 @@
     return KIND_CONFIG << 62 | (item & 0xF) << 56 | value & 0xFFFF
 
 
+def threshold_of(value, segments_per_row):
+    """Row threshold that a threshold word sets; 0 selects the row size, as after reset."""
+    if value == 0:
+        return segments_per_row
+    return min(value, segments_per_row)
+
+
 def record_word(cls, tag, row, count, first, last):
     return ((cls & 3) << 60 | (tag & 0x7FF) << 48 | (row & 0xFFFF) << 32
             | (count & 0xF) << 28 | (last & 0x3FFF) << 14 | first & 0x3FFF)
@@ -229,7 +236,7 @@
         if item == ITEM_BASE:
             self.pending_base = value >> 10
         elif item == ITEM_THRESHOLD:
-            self.threshold = max(1, min(value, self.segments_per_row))
+            self.threshold = threshold_of(value, self.segments_per_row)
         elif item == ITEM_CLASSES:
             self.classes = value & 0xF
         elif item == ITEM_TAG:
--- a/model/test_rld_model.py
+++ b/model/test_rld_model.py
@@ -268,20 +268,48 @@
         stream.tag(2)
         return [r for r in records_of(stream.take(), 30) if r[0] == "dense"] != []
 
-    check("threshold 0 clamps to 1: one segment", dense_rows(8, 0, 1), False)
-    check("threshold 0 clamps to 1: two segments", dense_rows(8, 0, 2), True)
+    check("threshold 0 gives the row size: two segments", dense_rows(8, 0, 2), False)
+    check("threshold 0 gives the row size: eight segments", dense_rows(8, 0, 8), False)
+    check("threshold 0 gives the row size, above", dense_rows(8, 0, 9), True)
+    check("threshold 0 gives the row size of 4", dense_rows(4, 0, 4), False)
+    check("threshold 0 gives the row size of 4, above", dense_rows(4, 0, 5), True)
     check("threshold 1, one segment", dense_rows(8, 1, 1), False)
     check("threshold 1, two segments", dense_rows(8, 1, 2), True)
     check("threshold 3, three segments", dense_rows(8, 3, 3), False)
     check("threshold 3, four segments", dense_rows(8, 3, 4), True)
     check("threshold 0xFFFF clamps to 8", dense_rows(8, 0xFFFF, 8), False)
     check("threshold 0xFFFF clamps to 8, above", dense_rows(8, 0xFFFF, 9), True)
+    check("threshold 16 clamps to 8", dense_rows(8, 16, 8), False)
+    check("threshold 16 clamps to 8, above", dense_rows(8, 16, 9), True)
     check("threshold 9 clamps to 4", dense_rows(4, 9, 4), False)
     check("threshold 9 clamps to 4, above", dense_rows(4, 9, 5), True)
     check("threshold after reset is the row size", dense_rows(6, None, 6), False)
     check("threshold after reset is the row size, above", dense_rows(6, None, 7), True)
 
 
+def test_threshold_zero_after_other_values():
+    def send_row(stream, row, runs):
+        for k in range(runs):
+            stream.run(row, 10 * k, 10 * k + 1)
+        return stream
+
+    stream = Stream().tag(1).config(m.ITEM_THRESHOLD, 1)
+    send_row(stream, 31, 2).config(m.ITEM_THRESHOLD, 0)
+    send_row(stream, 32, 2).config(m.ITEM_THRESHOLD, 9).config(m.ITEM_THRESHOLD, 0)
+    send_row(stream, 33, 8).tag(2)
+    check("two segments at threshold 1 are dense", stream.model.stored[31].dense, True)
+    check("threshold 0 after 1 keeps two segments", len(stream.model.stored[32].segments), 2)
+    check("threshold 0 after 9 keeps eight segments", len(stream.model.stored[33].segments), 8)
+
+    stream = Stream().tag(1).config(m.ITEM_THRESHOLD, 1).reset().tag(2)
+    send_row(stream, 34, 2).tag(3)
+    check("reset undoes threshold 1", stream.model.stored[34].dense, False)
+
+    stream = Stream().reset().config(m.ITEM_THRESHOLD, 0).tag(1)
+    send_row(stream, 35, 8).tag(2)
+    check("threshold 0 right after reset keeps eight segments", stream.model.stored[35].dense, False)
+
+
 def test_class_filter():
     stream = Stream().tag(1).run(40, 0, 9).tag(2)
     stream.take()
