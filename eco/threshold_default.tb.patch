--- a/tb/rld_slice_tb.sv
+++ b/tb/rld_slice_tb.sv
@@ -1,5 +1,10 @@
 // Self-checking testbench of the slice, driven by the case files in tests/cases
 
+// A build of patched sources names the folder of its own case files.
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases"
+`endif
+
 module rld_slice_tb;
 
   timeunit 1ns;
@@ -202,8 +207,8 @@
       stimulus[i] = {OP_UNREAD, 64'd0};
       expected[i] = {OP_UNREAD, 64'd0};
     end
-    stimulus_file = {"tests/cases/", case_name, ".stim.hex"};
-    expected_file = {"tests/cases/", case_name, ".exp.hex"};
+    stimulus_file = {`CASES_DIR, "/", case_name, ".stim.hex"};
+    expected_file = {`CASES_DIR, "/", case_name, ".exp.hex"};
     $readmemh(stimulus_file, stimulus);
     $readmemh(expected_file, expected);
 
