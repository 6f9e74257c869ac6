The bench's own reset value of N, the reset_iters run, and the cases folder from DPD_CASES

--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -130,6 +130,12 @@
 
   // Case files
 
+  // The ECO's copy sets DPD_CASES to its own cases, which lie below the
+  // project's root where every run starts.
+`ifndef DPD_CASES
+`define DPD_CASES "tests/cases"
+`endif
+
   logic [67:0] in_beats [DEPTH];
   logic [67:0] out_beats [DEPTH];
   int in_count = 0;
@@ -137,7 +143,7 @@
   int segments;
 
   function automatic string case_file(string kind, int segment);
-    return $sformatf("tests/cases/%s/%s%0d.hex", test, kind, segment);
+    return $sformatf("%s/%s/%s%0d.hex", `DPD_CASES, test, kind, segment);
   endfunction
 
   function automatic bit file_exists(string name);
@@ -258 +264 @@
-    pending_iterations = 2;
+    pending_iterations = 3;
@@ -750,7 +756,8 @@
       seed = 1;
     void'($urandom(seed));
 
-    if (!(test inside {"workload", "widths", "backpressure", "reset", "malformed", "shifts", "bases", "grid"})) begin
+    if (!(test inside {"workload", "widths", "backpressure", "reset", "reset_iters", "malformed", "shifts", "bases",
+                       "grid"})) begin
       fail($sformatf("unknown test '%s'", test));
       finish_run();
     end
