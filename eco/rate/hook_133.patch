--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -100,6 +100,7 @@
   `include "bench_retire_wait.svh"
   `include "bench_fix_rob.svh"
   `include "bench_fix_reset.svh"
+  `include "bench_rate.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -144,7 +145,8 @@
                             "reset_window", "retire_order", "retire_alloc_interface", "retire_wait_overload",
                             "retire_alloc_interface_wait",
                             "alloc_overload", "alloc_line", "retire_alloc",
-                            "retire_alloc_interface_wait_fix", "fix_rob", "fix_reset"})) begin
+                            "retire_alloc_interface_wait_fix", "fix_rob", "fix_reset",
+                            "retire_alloc_interface_wait_rate", "rate"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
     end
@@ -387,5 +389,32 @@
       bench_finish();
     end
   end
+
+  // The grade's twelfth run with the throughput cases added, and those cases alone
+  initial begin
+    wait (started);
+    if (test_name == "retire_alloc_interface_wait_rate") begin
+      run_retire_full();
+      run_retire_race();
+      run_retire_stale();
+      run_alloc_overload();
+      run_alloc_line();
+      run_reset_window();
+      run_retire_order();
+      run_retire_wait_overload();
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
