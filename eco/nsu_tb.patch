--- a/tb/nsu_tb.sv
+++ b/tb/nsu_tb.sv
@@ -164,7 +164,7 @@
     string folder;
     bit found;
     bit all_found;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/eco/src/tests/cases/", name, "/"};
     case_name = name;
     all_found = 1'b1;
     foreach (step_gate[s]) begin
@@ -1471,6 +1471,11 @@
       end
       "overrun": scenario::run_vectors_paced("overrun");
       "precision": scenario::run_vectors_paced("precision");
+      "rounding": begin
+        scenario::run_vectors_paced("precision");
+        scenario::run_vectors_paced("eco_writeback/ties");
+        scenario::run_vectors_paced("eco_writeback/limits");
+      end
       "abort": scenario::run_vectors_paced("abort");
       "csr": scenario::run_csr();
       "reset_main": scenario::run_reset_main();
