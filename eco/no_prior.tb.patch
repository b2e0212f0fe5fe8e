--- a/tb/rld_slice_tb.sv
+++ b/tb/rld_slice_tb.sv
@@ -111,6 +111,7 @@
 
   // run options and case files
   string case_name;
+  string next_case;
   int stall_percent;
   int seed;
   logic [67:0] stimulus [CASE_DEPTH];
@@ -187,8 +188,8 @@
 
   function automatic string describe(logic [63:0] word);
     if (word[63:62] == 2'd1) begin
-      return $sformatf("end word %h (tag %0d, dropped %0d, errors %0d)",
-                       word, word[58:48], word[31:16], word[15:0]);
+      return $sformatf("end word %h (tag %0d, no prior %0d, dropped %0d, errors %0d)",
+                       word, word[58:48], word[59], word[31:16], word[15:0]);
     end
     return $sformatf("record %h (class %0d, tag %0d, row %0d, count %0d, columns %0d to %0d)",
                      word, word[61:60], word[58:48], word[47:32], word[31:28], word[13:0], word[27:14]);
@@ -259,7 +260,7 @@
     end
 
     cycle_limit = 64'd100000 + 64'd40 * (64'(stimulus_length) + 64'(expected_length)) + wait_cycles;
-    cycle_limit = cycle_limit * 100 / (64'd100 - 64'(stall_percent));
+    cycle_limit = longint'(cycle) + cycle_limit * 100 / (64'd100 - 64'(stall_percent));
     $display("case %s: %0d stimulus entries, %0d expected entries, stall %0d%%, seed %0d, period %0.3f ns, cycle limit %0d",
              case_name, stimulus_length, expected_length, stall_percent, seed, period_ns, cycle_limit);
   endtask
@@ -523,6 +524,35 @@
     $finish;
   endtask
 
+  // A second case runs from its own power-on reset, like the first.
+  task automatic start_next_case();
+    report_figures();
+    print_summary();
+    case_name = next_case;
+    next_case = "";
+    words_offered = 0;
+    words_accepted = 0;
+    records_checked = 0;
+    end_words_checked = 0;
+    resets_applied = 0;
+    tag_cycle = -1;
+    measure_requested = 1'b0;
+    measure_armed = 1'b0;
+    measure_started = 1'b0;
+    measured_runs = 0;
+    measured_segment_seen = 1'b0;
+    measure_stopped = 1'b0;
+    segment_has_end = 1'b0;
+    stimulus_index = 0;
+    expected_index = 0;
+    read_cases();
+
+    assert_reset();
+    power_on = 1'b1;
+    phase = PHASE_RESET;
+    phase_count = POWER_ON_RESET_CYCLES;
+  endtask
+
   // Inputs are driven and outputs sampled at the falling edge, half a cycle away from
   // every register update, so a zero-delay netlist cannot race the bench.
   task automatic step();
@@ -665,7 +695,12 @@
       PHASE_TAIL: begin
         tail_count--;
         if (tail_count == 0) begin
-          finish_run();
+          if (next_case != "") begin
+            start_next_case();
+          end
+          else begin
+            finish_run();
+          end
         end
       end
       default: ;
@@ -740,6 +775,9 @@
     if (!$value$plusargs("case=%s", case_name)) begin
       case_name = "classes";
     end
+    if (!$value$plusargs("then=%s", next_case)) begin
+      next_case = "";
+    end
     if (!$value$plusargs("stall=%d", stall_percent)) begin
       stall_percent = 0;
     end
