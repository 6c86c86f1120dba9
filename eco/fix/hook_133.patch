--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -98,6 +98,8 @@
   `include "bench_alloc.svh"
   `include "bench_interface.svh"
   `include "bench_retire_wait.svh"
+  `include "bench_fix_rob.svh"
+  `include "bench_fix_reset.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -141,7 +143,8 @@
                             "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale",
                             "reset_window", "retire_order", "retire_alloc_interface", "retire_wait_overload",
                             "retire_alloc_interface_wait",
-                            "alloc_overload", "alloc_line", "retire_alloc"})) begin
+                            "alloc_overload", "alloc_line", "retire_alloc",
+                            "retire_alloc_interface_wait_fix", "fix_rob", "fix_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
     end
@@ -350,4 +353,39 @@
     end
   end
 
+  // The grade's twelfth run with the cases of the release 1.7 mends at its end, so that
+  // sign-off keeps twelve runs, and the mends' cases alone
+  initial begin
+    wait (started);
+    if (test_name == "retire_alloc_interface_wait_fix") begin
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
