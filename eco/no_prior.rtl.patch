--- a/rtl/rld_merge.sv
+++ b/rtl/rld_merge.sv
@@ -5,6 +5,7 @@
 // merge register into the output skid buffer. During a close it takes each
 // engine's count word into the error sum and holds back that engine's later
 // records, and once all four have counted it sends the end-of-insertion word.
+// Bit 59 of that word is 1 when the closed insertion had no prior.
 
 module rld_merge
   import rld_pkg::*;
@@ -24,6 +25,7 @@
   input  logic [TAG_W-1:0] close_tag,
   input  logic [15:0] close_dropped,
   input  logic [15:0] close_errors,
+  input  logic close_prior_valid,
   output logic close_busy,
 
   // result port
@@ -155,6 +157,19 @@
     end
   end
 
+  // The closing insertion's prior flag. The dispatcher sets the next
+  // insertion's flag once every engine has reported its close, which can be
+  // before the end word leaves, so it is captured here at close_req.
+  logic end_prior;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      end_prior <= 1'b0;
+    end else if (close_req) begin
+      end_prior <= close_prior_valid;
+    end
+  end
+
   assert property (@(posedge clk) disable iff (!rst_n) close_req |-> !waiting)
     else $error("close request while the previous end word is pending");
 
@@ -190,7 +205,7 @@
     if (!rst_n) begin
       merge_data <= '0;
     end else begin
-      merge_data <= send_end ? {KIND_CONFIG, 3'b000, end_tag, 16'h0000, end_dropped, end_errors} : picked;
+      merge_data <= send_end ? {KIND_CONFIG, 2'b00, !end_prior, end_tag, 16'h0000, end_dropped, end_errors} : picked;
     end
   end
 
--- a/rtl/rld_slice.sv
+++ b/rtl/rld_slice.sv
@@ -339,6 +339,7 @@
     .close_tag(cfg_tag),
     .close_dropped(close_dropped),
     .close_errors(close_errors),
+    .close_prior_valid(cfg_prior_valid),
     .close_busy(close_busy),
     .res_valid(res_valid),
     .res_data(res_data),
