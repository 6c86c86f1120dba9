--- a/tb/bench_alloc.svh
+++ b/tb/bench_alloc.svh
@@ -0,0 +1,111 @@
+  // ALLOCATING TRAFFIC CASES
+  // Every frame here is a header-only FCP_CMND of a new key, so every frame that is looked up
+  // allocates an entry and holds a claim on the retire queue until its completion.
+  localparam int ALLOC_WARM_CYCLES = 300;
+  localparam int ALLOC_WINDOW_CYCLES = 2200;
+  localparam int ALLOC_LINE_CYCLES = 4000;
+
+  // Keys go round the sets in turn. Up to 2,048 keys in a row then put at most four into any
+  // set, so no FCP_CMND finds its set full and no exchange has to be retired during a case.
+  int spread_serial = 0;
+
+  function automatic bit [39:0] spread_key();
+    bit [39:0] key = key_in_set(24'h7A_0000 + 24'(spread_serial / SETS), 7'h00, 9'(spread_serial % SETS));
+
+    spread_serial++;
+    return key;
+  endfunction
+
+  // ALLOCATING OVERLOAD
+  // The overload run sends data frames of installed exchanges, which allocate nothing. Here
+  // both ports send FCP_CMNDs with no gap, and the fabric must still see a frame every two
+  // cycles. The excess is dropped at SOF.
+  task automatic run_alloc_overload();
+    bit [39:0] keys [$];
+    longint    start;
+    real       interval;
+    int        first;
+    int        commands;
+    int        allocations = 0;
+
+    run_limit_ns = $realtime + 3.0e5;
+    power_up();
+    ready_mode = READY_HIGH;
+    interval_frames = 0;
+    first = frame_count;
+
+    drops_allowed = 1'b1;
+    start = core_cycle;
+    while (core_cycle - start < ALLOC_WARM_CYCLES + ALLOC_WINDOW_CYCLES) begin
+      if (!interval_open && core_cycle - start >= ALLOC_WARM_CYCLES) interval_open = 1'b1;
+      for (int port = 0; port < 2; port++) begin
+        if (mac_queue[port].size() < 2) void'(send(bit'(port), spread_key(), RCTL_FCP_CMND, TYPE_FCP, 3, 1'b1, 0));
+      end
+      @(posedge clk_mac);
+    end
+    interval_open = 1'b0;
+    drops_allowed = 1'b0;
+    wait_drained();
+    commands = frame_count - first;
+
+    // Rings empty, checked with exchanges that the FCP_CMNDs created
+    for (int id = first; id < first + commands; id++) begin
+      if (frames[id].delivered) begin
+        allocations++;
+        if (keys.size() < 24) keys.push_back(frames[id].key);
+      end
+    end
+    check_rings_empty(keys);
+    check_all_delivered();
+    check_accounting(1'b1);
+    if (counted(EV_DROP_SOF0) == 0 || counted(EV_DROP_SOF1) == 0) fail("allocating overload dropped nothing at SOF");
+
+    // Every delivered FCP_CMND was tagged for a core queue, so each one took a way
+    if (counted(EV_ALLOCATE) != allocations) begin
+      fail($sformatf("%0d FCP_CMNDs delivered to core queues, %0d allocations counted", allocations,
+                     counted(EV_ALLOCATE)));
+    end
+
+    interval = (interval_frames > 1) ? real'(interval_last - interval_first) / real'(interval_frames - 1) : 0.0;
+    $display("BENCH %0d frame starts in the measured window", interval_frames);
+    $display("BENCH allocating overload: %0d FCP_CMNDs offered, %0d allocated, %0d and %0d dropped at SOF", commands,
+             allocations, counted(EV_DROP_SOF0), counted(EV_DROP_SOF1));
+    $display("FIGURE alloc_frame_interval_cycles %0.4f", interval);
+    $display("FIGURE alloc_sof_drops %0d", counted(EV_DROP_SOF0) + counted(EV_DROP_SOF1));
+    if (interval_frames < 1000) fail($sformatf("only %0d frames in the measured window", interval_frames));
+    if (interval_frames > 1 && interval_last - interval_first > 2 * (interval_frames - 1) + 2) begin
+      fail($sformatf("fabric saw a frame every %0.4f cycles under allocating overload, not every 2.0", interval));
+    end
+  endtask
+
+  // ALLOCATING LINE RATE
+  // The workload mixes FCP_CMNDs with data frames. Here every frame allocates, with the
+  // workload's gaps, and the ports must lose nothing at SOF.
+  task automatic run_alloc_line();
+    longint start;
+    int     first;
+
+    run_limit_ns = $realtime + 3.0e5;
+    power_up();
+    ready_mode = READY_HIGH;
+    first = frame_count;
+
+    start = core_cycle;
+    while (core_cycle - start < ALLOC_LINE_CYCLES) begin
+      for (int port = 0; port < 2; port++) begin
+        if (mac_queue[port].size() < 2) begin
+          int id = send(bit'(port), spread_key(), RCTL_FCP_CMND, TYPE_FCP, 3);
+
+          if (chance(10)) frames[id].gap = random_range(5, 12);
+        end
+      end
+      @(posedge clk_mac);
+    end
+    wait_drained();
+
+    check_all_delivered();
+    check_accounting();
+    $display("BENCH allocating line rate: %0d FCP_CMNDs offered, %0d and %0d dropped at SOF", frame_count - first,
+             counted(EV_DROP_SOF0), counted(EV_DROP_SOF1));
+    $display("FIGURE alloc_line_sof_drops %0d", counted(EV_DROP_SOF0) + counted(EV_DROP_SOF1));
+  endtask
--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -95,6 +95,7 @@
   `include "bench_cases.svh"
   `include "bench_vectors.svh"
   `include "bench_retire.svh"
+  `include "bench_alloc.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -135,7 +136,8 @@
     $display("BENCH run %s, core period %.3f ns", test_name, core_period);
     started = 1'b1;
     if (!(test_name inside {"workload", "overload", "overload_one", "latency", "migrate", "park", "reset", "errors",
-                            "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale"})) begin
+                            "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale",
+                            "alloc_overload", "alloc_line", "retire_alloc"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
     end
@@ -254,5 +256,36 @@
       bench_finish();
     end
   end
+
+  // Allocating traffic behind the retire hold, one case at a time
+  initial begin
+    wait (started);
+    if (test_name == "alloc_overload") begin
+      run_alloc_overload();
+      bench_finish();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "alloc_line") begin
+      run_alloc_line();
+      bench_finish();
+    end
+  end
+
+  // The retire cases and then the allocating cases, as one run, so that sign-off keeps
+  // twelve runs
+  initial begin
+    wait (started);
+    if (test_name == "retire_alloc") begin
+      run_retire_full();
+      run_retire_race();
+      run_retire_stale();
+      run_alloc_overload();
+      run_alloc_line();
+      bench_finish();
+    end
+  end
 
 endmodule
