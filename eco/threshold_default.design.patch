--- a/designs/rld_slice.json
+++ b/designs/rld_slice.json
@@ -49,6 +49,8 @@
     "plusargs": [
       "+case=classes",
       "+case=dense",
+      "+case=threshold",
+      "+case=threshold_reset",
       "+case=errors",
       "+case=config",
       "+case=close",
