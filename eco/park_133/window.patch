--- a/tb/bench_park_window.svh
+++ b/tb/bench_park_window.svh
@@ -0,0 +1,77 @@
+  // LOSS WINDOW OF THE PARKED RING
+  // The park run's step, repeated every +window_step_us from +window_from_us to +window_to_us with
+  // +window_words per frame. A loss at or before +window_deadline_us fails as in the park run, and
+  // later the outcome is printed only. Delivery of the parked frame, port 1's zero loss, order and
+  // counters stay checked at every step.
+  // The probes read the design's ring by hierarchical name, which sign-off's bench never does, so
+  // this run stays outside sign-off.
+  realtime probe_request = 0.0;
+  realtime probe_retire = 0.0;
+  realtime probe_abort = 0.0;
+  bit      probe_armed = 1'b0;
+  logic [8:0] probe_retire_seen;
+
+  // drain acknowledge taken at the register port
+  always @(posedge clk_reg) begin
+    if (reg_req === 1'b1 && reg_write === 1'b1 && reg_addr === ADDR_DRAIN_ACK && !probe_armed) begin
+      probe_request = $realtime;
+      probe_retire = 0.0;
+      probe_armed = 1'b1;
+    end
+  end
+
+  // first retire step of port 0 after it, and port 0's first ring abort
+  always @(posedge clk_core) begin
+    if (probe_armed && probe_retire == 0.0 && dut.u_rob.retire[0] !== probe_retire_seen) probe_retire = $realtime;
+    probe_retire_seen <= dut.u_rob.retire[0];
+    if (dut.u_rob.abort_ring[0] === 1'b1 && probe_abort == 0.0) probe_abort = $realtime;
+  end
+
+  task automatic run_park_window();
+    real       from_us = 7.3;
+    real       to_us = 12.0;
+    real       step_us = 0.1;
+    real       deadline_us = 7.3;
+    int        words = MOST_WORDS;
+    int        steps;
+    bit [39:0] moving;
+    int        owner = 0;
+
+    void'($value$plusargs("window_from_us=%f", from_us));
+    void'($value$plusargs("window_to_us=%f", to_us));
+    void'($value$plusargs("window_step_us=%f", step_us));
+    void'($value$plusargs("window_deadline_us=%f", deadline_us));
+    void'($value$plusargs("window_words=%d", words));
+    steps = $rtoi((to_us - from_us) / step_us + 0.5) + 1;
+    $display("BENCH WINDOW words %0d deadline %0.2f from %0.2f to %0.2f step %0.2f steps %0d", words,
+             deadline_us, from_us, to_us, step_us, steps);
+
+    run_limit_ns = 1.0e9;
+    power_up();
+    install_background(6, 2);
+    moving = fresh_key();
+    install(moving, owner);
+    wait_quiet(50);
+    for (int step = 0; step < steps; step++) begin
+      real     delay_us = from_us + step * step_us;
+      int      lost_so_far = counted(EV_PARK_DROP0) + counted(EV_ABORT_RING0) + counted(EV_DROP_SOF0);
+      realtime sof = 0.0;
+
+      probe_armed = 1'b0;
+      probe_abort = 0.0;
+      park_once(delay_us, words, deadline_us, to_us + step_us, owner, moving);
+      for (int id = frame_count - 1; id >= 0; id--) begin
+        if (frames[id].key == moving && frames[id].port == 1'b0) begin
+          sof = frames[id].sof_time;
+          break;
+        end
+      end
+      read_statistics();
+      $display("BENCH WINDOW %0.2f us: %0d lost, request %0.1f ns after the parked SOF, retire %0.1f ns after the request, first ring abort %0.1f ns after the parked SOF",
+               delay_us, counted(EV_PARK_DROP0) + counted(EV_ABORT_RING0) + counted(EV_DROP_SOF0) - lost_so_far,
+               probe_request - sof, probe_retire - probe_request, (probe_abort > sof) ? probe_abort - sof : -1.0);
+    end
+
+    check_all_delivered();
+    check_accounting(1'b1);
+  endtask
--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -97,6 +97,7 @@
   `include "bench_retire.svh"
   `include "bench_alloc.svh"
   `include "bench_interface.svh"
+  `include "bench_park_window.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -138,7 +139,7 @@
     started = 1'b1;
     if (!(test_name inside {"workload", "overload", "overload_one", "latency", "migrate", "park", "reset", "errors",
                             "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale",
-                            "reset_window", "retire_order", "retire_alloc_interface",
+                            "reset_window", "retire_order", "retire_alloc_interface", "park_window",
                             "alloc_overload", "alloc_line", "retire_alloc"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
@@ -322,5 +323,14 @@
       bench_finish();
     end
   end
+
+  // Loss window of the parked ring, a measurement outside sign-off
+  initial begin
+    wait (started);
+    if (test_name == "park_window") begin
+      run_park_window();
+      bench_finish();
+    end
+  end
 
 endmodule
