--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -96,6 +96,8 @@
   `include "bench_vectors.svh"
   `include "bench_retire.svh"
   `include "bench_alloc.svh"
+  `include "bench_fix_rob.svh"
+  `include "bench_fix_reset.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -137,7 +139,8 @@
     started = 1'b1;
     if (!(test_name inside {"workload", "overload", "overload_one", "latency", "migrate", "park", "reset", "errors",
                             "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale",
-                            "alloc_overload", "alloc_line", "retire_alloc"})) begin
+                            "alloc_overload", "alloc_line", "retire_alloc",
+                            "retire_alloc_fix", "fix_rob", "fix_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
     end
@@ -288,4 +291,36 @@
     end
   end
 
+  // The twelfth run with the cases of the release 1.7 mends after the retire and
+  // allocating cases, so that sign-off keeps twelve runs, and the mends' cases alone
+  initial begin
+    wait (started);
+    if (test_name == "retire_alloc_fix") begin
+      run_retire_full();
+      run_retire_race();
+      run_retire_stale();
+      run_alloc_overload();
+      run_alloc_line();
+      run_fix_rob();
+      run_fix_reset();
+      bench_finish();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "fix_rob") begin
+      run_fix_rob();
+      bench_finish();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "fix_reset") begin
+      run_fix_reset();
+      bench_finish();
+    end
+  end
+
 endmodule
