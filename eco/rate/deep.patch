--- /dev/null
+++ b/tb/bench_rate_deep.svh
@@ -0,0 +1,52 @@
+  // OVERLOAD ON A DEEP LIST
+  // Header-only frames with no gap on both ports, every exchange on one core queue. The
+  // fabric holds off for a while first, so that the list is deep when the overload
+  // meets the descriptor RAM's read-ahead. The interval is measured once the list has
+  // drained to its steady depth.
+  localparam real RATE_DEEP_LIMIT = 2.02;
+
+  task automatic run_rate_deep();
+    bit [39:0] keys [$];
+    longint    start;
+    int        hold_cycles = 3000;
+    real       interval;
+
+    void'($value$plusargs("hold=%d", hold_cycles));
+    run_limit_ns = 2.0e6;
+    power_up();
+    for (int index = 0; index < 24; index++) begin
+      bit [39:0] key = fresh_key();
+
+      install(key, 2);
+      keys.push_back(key);
+    end
+    wait_quiet(50);
+
+    drops_allowed = 1'b1;
+    ready_mode = READY_LOW;
+    interval_frames = 0;
+    start = core_cycle;
+    while (core_cycle - start < 54000) begin
+      if (core_cycle - start >= hold_cycles) ready_mode = READY_HIGH;
+      if (!interval_open && core_cycle - start >= hold_cycles + 2000) interval_open = 1'b1;
+      for (int port = 0; port < 2; port++) begin
+        if (mac_queue[port].size() < 2) begin
+          void'(send_data(bit'(port), keys[random_below(keys.size())], 3, 0));
+        end
+      end
+      @(posedge clk_mac);
+    end
+    interval_open = 1'b0;
+
+    interval = (interval_frames > 1) ? real'(interval_last - interval_first) / real'(interval_frames - 1) : 0.0;
+    $display("BENCH %0d frame starts in the measured window after a stall of %0d cycles", interval_frames,
+             hold_cycles);
+    $display("FIGURE rate_deep_interval_cycles %0.4f", interval);
+    if (interval > RATE_DEEP_LIMIT) begin
+      fail($sformatf("overload on a deep list: a frame every %0.4f cycles, over %0.2f", interval, RATE_DEEP_LIMIT));
+    end
+    ready_mode = READY_HIGH;
+    drops_allowed = 1'b0;
+    wait_drained();
+    check_all_delivered();
+  endtask
--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -99,6 +99,7 @@
   `include "bench_fix_rob.svh"
   `include "bench_fix_reset.svh"
   `include "bench_rate.svh"
+  `include "bench_rate_deep.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -141,7 +142,7 @@
     if (!(test_name inside {"workload", "overload", "overload_one", "latency", "migrate", "park", "reset", "errors",
                             "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale",
                             "alloc_overload", "alloc_line", "retire_alloc",
-                            "retire_alloc_fix", "fix_rob", "fix_reset", "retire_alloc_rate", "rate"})) begin
+                            "retire_alloc_fix", "fix_rob", "fix_reset", "retire_alloc_rate", "rate", "rate_deep"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
     end
@@ -347,5 +348,13 @@
       bench_finish();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "rate_deep") begin
+      run_rate_deep();
+      bench_finish();
+    end
+  end
 
 endmodule
