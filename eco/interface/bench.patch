--- a/tb/bench_interface.svh
+++ b/tb/bench_interface.svh
@@ -0,0 +1,293 @@
+  // MAC RESET WINDOW
+  // A MAC reset clears the write side of the port's FIFO at once, so a word that the parser has
+  // not read yet is lost with it. The reset is put at each core cycle between the MAC edge that
+  // samples a word and the parser's read of it, after an SOF word and after the EOF word of a
+  // header-only frame. Simulation has no metastable synchronizer stage, so the read is the third
+  // core edge after the sampling edge and the bench expects each outcome exactly.
+  localparam int WINDOW_PHASES = 8;
+  localparam int WINDOW_POSITIONS = 6;
+  localparam int WINDOW_READ_EDGE = 3;
+
+  typedef enum int {
+    WINDOW_LOST,                               // SOF not read, nothing counted
+    WINDOW_ABORTED,                            // SOF read, EOF not, counted in EV_ABORT_OPEN
+    WINDOW_DELIVERED
+  } window_outcome_t;
+
+  realtime window_reference;
+  realtime window_step;
+  realtime window_unread_largest = 0.0;        // reset after sampling, word not read
+  int      window_unread_edges = 0;
+  realtime window_read_smallest = 1.0e9;       // reset after sampling, word read
+  int      window_read_edges = 99;
+  int      window_lost = 0;
+  int      window_offered [2];
+  int      window_outcomes [3];
+
+  function automatic realtime read_edge(realtime sampled);
+    return window_reference + window_step * ($floor((sampled - window_reference) / window_step) + WINDOW_READ_EDGE);
+  endfunction
+
+  function automatic int edges_between(realtime sampled, realtime asserted);
+    return int'($floor((asserted - window_reference) / window_step) - $floor((sampled - window_reference) / window_step));
+  endfunction
+
+  function automatic void window_sample(realtime sampled, realtime asserted, bit read);
+    if (!read && asserted - sampled > window_unread_largest) begin
+      window_unread_largest = asserted - sampled;
+      window_unread_edges = edges_between(sampled, asserted);
+    end
+    if (read && asserted - sampled < window_read_smallest) begin
+      window_read_smallest = asserted - sampled;
+      window_read_edges = edges_between(sampled, asserted);
+    end
+  endfunction
+
+  // Positions: 1 ns after the sampling edge, 1 ns after core edges 1 and 2, 0.25 ns before and
+  // after core edge 3, and 1 ns after core edge 4.
+  task automatic window_position(bit port, bit [39:0] key, bit eof_word, int phase, int position);
+    string           names [WINDOW_POSITIONS] = '{"edge + 1 ns", "core 1 + 1 ns", "core 2 + 1 ns", "core 3 - 0.25 ns",
+                                                  "core 3 + 0.25 ns", "core 4 + 1 ns"};
+    string           outcomes [3] = '{"lost", "aborted", "delivered"};
+    int              watched [6] = '{EV_RX_FRAME0, EV_DROP_SOF0, EV_PARK_DROP0, EV_ABORT_OPEN0, EV_TX_FRAME, EV_TX_ABORTED};
+    int              marked [6];
+    int              change [6];
+    int              id;
+    realtime         sampled;
+    realtime         asserted;
+    window_outcome_t expected;
+    window_outcome_t seen;
+    string           name;
+
+    for (int index = 0; index < 4; index++) watched[index] += port;
+    for (int index = 0; index < 6; index++) begin
+      bit [31:0] value;
+
+      reg_read(ADDR_COUNTER + 12'(watched[index]), value);
+      marked[index] = int'(value);
+    end
+
+    // The chosen word is sampled at the wanted phase after a core edge
+    id = make_frame(port, key, RCTL_FCP_DATA, 3);
+    align_eof(eof_word ? 3 : 1, 0.1 + real'(phase) * core_edge_step / real'(WINDOW_PHASES));
+    @(negedge clk_mac);
+    mac_queue[port].push_back(id);
+    window_offered[port]++;
+    repeat (eof_word ? 4 : 2) @(posedge clk_mac);
+    sampled = $realtime;
+    window_reference = core_edge_time;
+    window_step = core_edge_step;
+
+    case (position)
+      0: #(1.0);
+      1, 2: begin
+        repeat (position) @(posedge clk_core);
+        #(1.0);
+      end
+      3: begin
+        repeat (2) @(posedge clk_core);
+        #(window_step - 0.25);
+      end
+      4: begin
+        repeat (3) @(posedge clk_core);
+        #(0.25);
+      end
+      default: begin
+        repeat (position - 1) @(posedge clk_core);
+        #(1.0);
+      end
+    endcase
+    asserted = $realtime;
+    rst_mac_n = 1'b0;
+    #(MAC_RESET_NS);
+    rst_mac_n = 1'b1;
+
+    // The driver goes on through the reset, so the EOF edge is known for every position
+    while (frames[id].eof_time == 0.0) @(posedge clk_mac);
+    if ((eof_word ? frames[id].eof_time : frames[id].sof_time) != sampled) begin
+      fail($sformatf("%s sampled at %0.3f ns, expected %0.3f ns", frame_name(id),
+                     eof_word ? frames[id].eof_time : frames[id].sof_time, sampled));
+    end
+    if (asserted < read_edge(frames[id].sof_time)) begin
+      expected = WINDOW_LOST;
+      excuse_frame(id, 1'b1);
+    end else if (asserted < read_edge(frames[id].eof_time)) begin
+      expected = WINDOW_ABORTED;
+      frames[id].doomed = 1'b1;
+    end else begin
+      expected = WINDOW_DELIVERED;
+    end
+    wait_drained(60);
+    core_cycles(40);
+
+    for (int index = 0; index < 6; index++) begin
+      bit [31:0] value;
+
+      reg_read(ADDR_COUNTER + 12'(watched[index]), value);
+      change[index] = int'(value) - marked[index];
+    end
+    if (change[0] == 0) seen = WINDOW_LOST;
+    else if (frames[id].delivered) seen = WINDOW_DELIVERED;
+    else seen = WINDOW_ABORTED;
+    window_outcomes[seen]++;
+    if (seen == WINDOW_LOST) window_lost++;
+    window_sample(frames[id].sof_time, asserted, seen != WINDOW_LOST);
+    window_sample(frames[id].eof_time, asserted, seen == WINDOW_DELIVERED);
+
+    name = $sformatf("port %0d, %s word, phase %0d, reset at %s", port, eof_word ? "EOF" : "SOF", phase, names[position]);
+    $display("BENCH reset_window %s: %0.3f ns (%0d core edges, %0.2f MAC cycles) after the sampling edge, %s", name,
+             asserted - sampled, edges_between(sampled, asserted), (asserted - sampled) / mac_period, outcomes[seen]);
+    if (seen != expected) fail($sformatf("%s: frame %s, expected %s", name, outcomes[seen], outcomes[expected]));
+
+    // Offered frames equal admitted, dropped and park drops, apart from a frame lost in the window
+    if (change[0] + change[1] + change[2] + (seen == WINDOW_LOST ? 1 : 0) != 1 || change[1] != 0 || change[2] != 0) begin
+      fail($sformatf("%s: %0d admitted, %0d dropped, %0d park drops for one frame %s", name, change[0], change[1],
+                     change[2], outcomes[seen]));
+    end
+    if (change[3] != (seen == WINDOW_ABORTED ? 1 : 0) || change[5] != change[3] || change[4] != (seen == WINDOW_DELIVERED ? 1 : 0)) begin
+      fail($sformatf("%s: %0d open aborts, %0d popped aborted, %0d sent for one frame %s", name, change[3], change[5],
+                     change[4], outcomes[seen]));
+    end
+  endtask
+
+  task automatic run_reset_window();
+    bit [39:0] key [2];
+
+    run_limit_ns = $realtime + 1.0e6;
+    power_up();
+    for (int port = 0; port < 2; port++) begin
+      key[port] = fresh_key();
+      install(key[port], 1 + port);
+      window_offered[port] = 0;
+    end
+    for (int outcome = 0; outcome < 3; outcome++) window_outcomes[outcome] = 0;
+    window_unread_largest = 0.0;
+    window_read_smallest = 1.0e9;
+    window_lost = 0;
+    wait_quiet(40);
+    statistics_baseline();
+
+    for (int phase = 0; phase < WINDOW_PHASES; phase++) begin
+      for (int eof_word = 0; eof_word < 2; eof_word++) begin
+        for (int position = 0; position < WINDOW_POSITIONS; position++) begin
+          window_position(bit'(phase % 2), key[phase % 2], bit'(eof_word), phase, position);
+        end
+      end
+    end
+
+    // The largest time with the word unread is the window, and the bench excuses 60 ns
+    $display("BENCH reset_window: unread up to %0.3f ns (%0d core edges, %0.2f MAC cycles), read from %0.3f ns (%0d core edges)",
+             window_unread_largest, window_unread_edges, window_unread_largest / mac_period, window_read_smallest,
+             window_read_edges);
+    read_statistics();
+    $display("BENCH reset_window: %0d lost, %0d aborted, %0d delivered, %0d misses and %0d unknown types counted",
+             window_outcomes[WINDOW_LOST], window_outcomes[WINDOW_ABORTED], window_outcomes[WINDOW_DELIVERED],
+             counted(EV_MISS), counted(EV_UNKNOWN));
+    $display("FIGURE reset_window_unread_ns %0.3f", window_unread_largest);
+    if (window_unread_edges >= WINDOW_READ_EDGE || window_read_edges < WINDOW_READ_EDGE) begin
+      fail("a word was read before the third core edge after its MAC edge, or unread after it");
+    end
+    if (window_unread_largest >= FIFO_FLIGHT_NS || real'(WINDOW_READ_EDGE + 1) * core_edge_step >= FIFO_FLIGHT_NS) begin
+      fail($sformatf("the reset window (%0.3f ns, %0.3f ns with a metastable stage) reaches the bench's %0.1f ns",
+                     window_unread_largest, real'(WINDOW_READ_EDGE + 1) * core_edge_step, FIFO_FLIGHT_NS));
+    end
+    for (int outcome = 0; outcome < 3; outcome++) begin
+      if (window_outcomes[outcome] == 0) fail($sformatf("no reset position gave outcome %0d", outcome));
+    end
+
+    // Counter identity over the case, with the window's losses as its exception
+    for (int port = 0; port < 2; port++) begin
+      $display("BENCH reset_window port %0d: %0d offered, %0d admitted, %0d dropped, %0d park drops", port,
+               window_offered[port], counted(EV_RX_FRAME0 + port), counted(EV_DROP_SOF0 + port),
+               counted(EV_PARK_DROP0 + port));
+    end
+    if (window_offered[0] + window_offered[1] != counted(EV_RX_FRAME0) + counted(EV_RX_FRAME1) + counted(EV_DROP_SOF0)
+        + counted(EV_DROP_SOF1) + counted(EV_PARK_DROP0) + counted(EV_PARK_DROP1) + window_lost) begin
+      fail($sformatf("%0d frames offered, %0d lost in the window, not the counted total", window_offered[0] +
+                     window_offered[1], window_lost));
+    end
+    check_all_delivered();
+    check_accounting();
+  endtask
+
+  // RETIRE SPLICE AGAINST A NEW EXCHANGE OF THE KEY
+  // An open miss holds the exception list's head while a retired exchange's parked frame is
+  // spliced behind it. A header-only FCP_CMND of the key then allocates on a core queue and
+  // may leave first, since it starts a new exchange. The parked frame must still follow the
+  // owner's frames and lead the key's later misses.
+  localparam int ORDER_PAUSE = 12;
+
+  task automatic run_retire_order();
+    bit [39:0] retired = fresh_key();
+    bit [39:0] missing = fresh_key();
+    int        owner = 3;
+    int        held;
+    int        parked;
+    int        blocking;
+    int        later;
+    int        command_id;
+    int        follower;
+    int        polls = 0;
+    bit [31:0] splices;
+    bit [31:0] start_splices;
+
+    run_limit_ns = $realtime + 3.0e5;
+    power_up();
+    install(retired, owner);
+    wait_quiet(40);
+    mark_events();
+
+    // A long frame of the exchange keeps the retire's marker behind it
+    held = send_data(1'b1, retired, 40);
+    frames[held].pause_every = 1;
+    frames[held].pause_cycles = ORDER_PAUSE;
+    while (frames[held].header_time == 0.0) @(posedge clk_mac);
+    core_cycles(20);
+    retire(retired);
+    reg_read(ADDR_COUNTER + 12'(EV_SPLICE), start_splices);
+
+    // The parked frame, then a miss that stays open at the exception list's head
+    parked = send_data(1'b0, retired, 3);
+    frames[parked].reasons = 8'(1) << REASON_RETIRED;
+    blocking = send_data(1'b0, missing, 50);
+    frames[blocking].pause_every = 1;
+    frames[blocking].pause_cycles = ORDER_PAUSE;
+
+    // After the splice, a later miss of the key and a new exchange of it
+    do begin
+      reg_read(ADDR_COUNTER + 12'(EV_SPLICE), splices);
+      polls++;
+    end while (splices == start_splices && polls < 200);
+    if (splices == start_splices) fail("retire splice never counted");
+    if (frames[blocking].header_time == 0.0 || frames[blocking].header_time > frames[held].eof_time) begin
+      fail("the open miss was not linked before the retire's marker was reached");
+    end
+    forget(retired);
+    later = send_data(1'b1, retired, 3);
+    command_id = send(1'b1, retired, RCTL_FCP_CMND, TYPE_FCP, 3);
+    follower = send_data(1'b1, retired, 3);
+    wait_delivered(command_id);
+    if (frames[blocking].eof_time != 0.0) fail("the open miss ended before the new exchange's FCP_CMND left");
+    expect_owner("new exchange of the retired key", retired, exchange_owner[retired]);
+    wait_drained();
+
+    // The parked frame after the owner's frame and before the later miss, the new exchange in order
+    if (frames[parked].delivered_queue != 15) fail($sformatf("parked frame left on queue %0d", frames[parked].delivered_queue));
+    if (frames[parked].delivered_cycle <= frames[held].final_cycle) fail("parked frame left before the owner's frame");
+    if (frames[later].delivered_cycle <= frames[parked].final_cycle) fail("later miss of the key left before the parked frame");
+    if (frames[follower].delivered_queue != frames[command_id].delivered_queue ||
+        frames[follower].delivered_cycle <= frames[command_id].final_cycle) begin
+      fail("frames of the new exchange out of order or on two queues");
+    end
+    $display("BENCH retire_order: owner's frame at %0d, new FCP_CMND at %0d on queue %0d, parked frame at %0d, later miss at %0d",
+             frames[held].delivered_cycle, frames[command_id].delivered_cycle, frames[command_id].delivered_queue,
+             frames[parked].delivered_cycle, frames[later].delivered_cycle);
+    $display("BENCH retire_order: the new exchange left %s the parked frame",
+             frames[command_id].delivered_cycle < frames[parked].delivered_cycle ? "before" : "after");
+    expect_events("retire order: retires", EV_RETIRE, 1);
+    expect_events("retire order: splices", EV_SPLICE, 1);
+    expect_events("retire order: allocations", EV_ALLOCATE, 1);
+    expect_events("retire order: misses", EV_MISS, 2);
+    check_all_delivered();
+    check_accounting();
+  endtask
--- a/tb/fcrx_claim_bound.sv
+++ b/tb/fcrx_claim_bound.sv
@@ -0,0 +1,27 @@
+module fcrx_claim_bound (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [2:0] retire_claims,
+  input logic [2:0] allocating
+);
+
+  // RETIRE CLAIM BOUND
+  // One place of the four-entry retire queue must stay free for the frame at the head of the
+  // link queue. The registered hold stops header issue at 3, so the claims and the allocating
+  // lookups together may never pass 3.
+  int largest = 0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && int'(retire_claims) + int'(allocating) > largest) largest = int'(retire_claims) + int'(allocating);
+  end
+
+  claims_bounded : assert property (@(posedge clk) disable iff (!rst_n) 4'(retire_claims) + 4'(allocating) <= 4'd3)
+    else $error("fcrx_claim_bound: %0d retire claims and %0d allocating lookups", retire_claims, allocating);
+
+  final $display("FIGURE retire_claims_largest %0d", largest);
+
+endmodule
+
+// The frozen lookup has neither signal, so this file goes only with a patched RTL. On the
+// frozen RTL the implicit connection fails to compile instead of binding an undriven net.
+bind fcrx_xlookup fcrx_claim_bound u_claim_bound (.*);
--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -96,6 +96,7 @@
   `include "bench_vectors.svh"
   `include "bench_retire.svh"
   `include "bench_alloc.svh"
+  `include "bench_interface.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -137,6 +138,7 @@
     started = 1'b1;
     if (!(test_name inside {"workload", "overload", "overload_one", "latency", "migrate", "park", "reset", "errors",
                             "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale",
+                            "reset_window", "retire_order", "retire_alloc_interface",
                             "alloc_overload", "alloc_line", "retire_alloc"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
@@ -287,5 +289,38 @@
       bench_finish();
     end
   end
+
+  // Corrected interface rules, one case at a time
+  initial begin
+    wait (started);
+    if (test_name == "reset_window") begin
+      run_reset_window();
+      bench_finish();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "retire_order") begin
+      run_retire_order();
+      bench_finish();
+    end
+  end
+
+  // The twelfth run takes the retire and allocating cases and then these, so that sign-off
+  // keeps twelve runs
+  initial begin
+    wait (started);
+    if (test_name == "retire_alloc_interface") begin
+      run_retire_full();
+      run_retire_race();
+      run_retire_stale();
+      run_alloc_overload();
+      run_alloc_line();
+      run_reset_window();
+      run_retire_order();
+      bench_finish();
+    end
+  end
 
 endmodule
