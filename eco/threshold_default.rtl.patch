--- a/rtl/rld_dispatch.sv
+++ b/rtl/rld_dispatch.sv
@@ -355,12 +355,11 @@
   end
 
   // threshold and class enables
+  // A threshold word of 0 selects the row size, as after reset.
   logic [3:0] clamped_threshold;
 
   always_comb begin
-    if (check_word.value == '0) begin
-      clamped_threshold = 4'd1;
-    end else if (check_word.value > 16'(SEGMENTS_PER_ROW)) begin
+    if (check_word.value == '0 || check_word.value > 16'(SEGMENTS_PER_ROW)) begin
       clamped_threshold = 4'(SEGMENTS_PER_ROW);
     end else begin
       clamped_threshold = check_word.value[3:0];
