--- a/tb/bench_rate.svh
+++ b/tb/bench_rate.svh
@@ -389,6 +389,86 @@
                                  frame_count - first));
   endtask
 
+  // OVERLOAD ON A DEEP LIST
+  // The overload on one list, with the fabric held for the first cycles so that the list grows
+  // deep, where without the hold it stays one or two deep. A deep list must still be popped
+  // every two cycles, which is measured once the list has settled after the release. After a
+  // shorter hold the list can still grow by a few frames long after the release, and the cycles
+  // lost to that may fall in the window.
+  localparam int RATE_DEEP_PHASES = 2;
+  localparam int RATE_DEEP_HOLD = 100;         // core cycles
+  localparam int RATE_DEEP_SETTLE = 500;       // from the release to the window
+  localparam int RATE_DEEP_WINDOW = 300;
+
+  task automatic rate_deep_case();
+    string     name = "overload on a deep list";
+    string     variants [3] = '{"one exchange", "24 exchanges of one queue", "misses"};
+    bit [39:0] keys [3][$];
+    string     intervals = "";
+    int        first = frame_count;
+    int        wrong = 0;
+
+    rob_case_start(name, 64'h5EA5_0A11_0000_0205, 2.0e5);
+    keys[0].push_back(fresh_key());
+    install(keys[0][0], 6);
+    for (int index = 0; index < 24; index++) begin
+      keys[1].push_back(fresh_key());
+      install(keys[1][index], 7);
+      keys[2].push_back(fresh_key());
+    end
+    wait_quiet(30);
+
+    foreach (variants[variant]) begin
+      intervals = {intervals, variant == 0 ? " " : ", ", variants[variant]};
+      for (int phase = 0; phase < RATE_DEEP_PHASES; phase++) begin
+        longint start;
+        real    interval;
+        int     sent = frame_count;
+
+        // Both rings at a slot in bank 0
+        for (int port = 0; port < 2; port++) begin
+          for (int slot = delivered_per_port[port]; slot % 4 != 0; slot++) begin
+            void'(send_data(bit'(port), keys[variant][0], 3, 4));
+          end
+        end
+        wait_quiet(20);
+
+        // Hold, release and window
+        drops_allowed = 1'b1;
+        interval_frames = 0;
+        ready_mode = READY_LOW;
+        rob_align(phase, RATE_DEEP_PHASES);
+        start = core_cycle;
+        while (core_cycle - start < RATE_DEEP_HOLD + RATE_DEEP_SETTLE + RATE_DEEP_WINDOW) begin
+          if (core_cycle - start >= RATE_DEEP_HOLD) ready_mode = READY_HIGH;
+          interval_open = core_cycle - start >= RATE_DEEP_HOLD + RATE_DEEP_SETTLE;
+          for (int port = 0; port < 2; port++) begin
+            if (mac_queue[port].size() < 2) begin
+              void'(send_data(bit'(port), keys[variant][(frame_count - sent) % keys[variant].size()], 3, 0));
+            end
+          end
+          @(posedge clk_mac);
+        end
+        interval_open = 1'b0;
+        drops_allowed = 1'b0;
+        wait_drained(30, 20000);
+
+        interval = (interval_frames > 1) ? real'(interval_last - interval_first) / real'(interval_frames - 1) : 0.0;
+        intervals = {intervals, $sformatf(" %0.3f", interval)};
+        if (interval_frames < RATE_DEEP_WINDOW / 4 || interval > RATE_INTERVAL_LIMIT) begin
+          fail($sformatf("%s, %s, phase %0d of %0d: %0d frames in the window, a frame every %0.3f cycles, limit %0.2f",
+                         name, variants[variant], phase, RATE_DEEP_PHASES, interval_frames, interval,
+                         RATE_INTERVAL_LIMIT));
+          wrong++;
+        end
+      end
+    end
+    note($sformatf("%s, cycles a frame by phase:%s", name, intervals));
+    rob_case_end(name, $sformatf("%0d of %0d runs over %0.2f cycles a frame, %0d frames sent", wrong,
+                                 $size(variants) * RATE_DEEP_PHASES, RATE_INTERVAL_LIMIT, frame_count - first),
+                 1'b1);
+  endtask
+
   // ALL CASES
   // The writers case follows the line and overload cases, because a simulator that stops at
   // the RTL's own assertion on the write queue ends the run there.
@@ -397,4 +477,5 @@
     rate_overload_case();
     rate_queue_case();
     rate_head_case();
+    rate_deep_case();
   endtask
