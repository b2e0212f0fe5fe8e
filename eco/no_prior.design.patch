--- a/designs/rld_slice.json
+++ b/designs/rld_slice.json
@@ -53,7 +53,7 @@
       "+case=threshold_reset",
       "+case=errors",
       "+case=config",
-      "+case=close",
+      "+case=close +then=no_prior",
       "+case=reset",
       "+case=contention +stall=60 +seed=3",
       "+case=workload",
--- a/designs/rld_slice_2k.json
+++ b/designs/rld_slice_2k.json
@@ -59,7 +59,7 @@
       "+case=threshold_reset",
       "+case=errors",
       "+case=config",
-      "+case=close",
+      "+case=close +then=no_prior",
       "+case=reset",
       "+case=contention +stall=60 +seed=3",
       "+case=workload",
