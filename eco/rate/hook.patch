--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -98,6 +98,7 @@
   `include "bench_alloc.svh"
   `include "bench_fix_rob.svh"
   `include "bench_fix_reset.svh"
+  `include "bench_rate.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -140,7 +141,7 @@
     if (!(test_name inside {"workload", "overload", "overload_one", "latency", "migrate", "park", "reset", "errors",
                             "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale",
                             "alloc_overload", "alloc_line", "retire_alloc",
-                            "retire_alloc_fix", "fix_rob", "fix_reset"})) begin
+                            "retire_alloc_fix", "fix_rob", "fix_reset", "retire_alloc_rate", "rate"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
     end
@@ -322,5 +323,29 @@
       bench_finish();
     end
   end
+
+  // The twelfth run with the throughput cases added, and those cases alone
+  initial begin
+    wait (started);
+    if (test_name == "retire_alloc_rate") begin
+      run_retire_full();
+      run_retire_race();
+      run_retire_stale();
+      run_alloc_overload();
+      run_alloc_line();
+      run_fix_rob();
+      run_fix_reset();
+      run_rate();
+      bench_finish();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "rate") begin
+      run_rate();
+      bench_finish();
+    end
+  end
 
 endmodule
