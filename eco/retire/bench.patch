--- a/tb/bench_retire.svh
+++ b/tb/bench_retire.svh
@@ -0,0 +1,388 @@
+  // AUTOMATIC RETIRE CASES
+  bit retire_answered = 1'b0;
+
+  // A command that is still unanswered at four times its limit has stopped for good, and
+  // nothing but a core reset would recover the block, so the run ends here.
+  task automatic bounded_drain_acknowledge(string name, int slot);
+    int waited = 0;
+
+    retire_answered = 1'b0;
+    fork
+      begin
+        drain_acknowledge(slot);
+        retire_answered = 1'b1;
+      end
+    join_none
+    while (!retire_answered && waited < 4 * COMMAND_CYCLES) begin
+      @(posedge clk_reg);
+      waited++;
+    end
+    if (!retire_answered) begin
+      fail($sformatf("%s: drain acknowledge of slot %0d unanswered after %0d clk_reg cycles (limit %0d), the lookup has stopped",
+                     name, slot, waited, COMMAND_CYCLES));
+      for (int id = checked_from; id < frame_count; id++) begin
+        if (frames[id].sent && !frames[id].delivered) note($sformatf("not delivered: %s", frame_name(id)));
+      end
+      bench_finish();
+    end
+  endtask
+
+  // Single counters, for checks repeated many times
+  int counter_mark [EVENTS];
+
+  task automatic mark_counter(int event_number);
+    bit [31:0] value;
+
+    reg_read(ADDR_COUNTER + 12'(event_number), value);
+    counter_mark[event_number] = int'(value);
+  endtask
+
+  task automatic expect_counter(string name, int event_number, int count);
+    bit [31:0] value;
+
+    reg_read(ADDR_COUNTER + 12'(event_number), value);
+    if (int'(value) - counter_mark[event_number] != count) begin
+      fail($sformatf("%s: counter %0d moved by %0d, expected %0d", name, event_number, int'(value) - counter_mark[event_number],
+                     count));
+    end
+  endtask
+
+  // Entry checks through CMD_RESULT
+  task automatic expect_owner(string name, bit [39:0] key, int owner);
+    bit [31:0] result;
+
+    read_entry(key, result);
+    if (result[0] != 1'b1 || result[7:6] != STATE_ACTIVE || int'(result[11:8]) != owner) begin
+      fail($sformatf("%s: entry %010h reads hit %b state %0d owner %0d, expected an active entry owned by %0d", name,
+                     key, result[0], result[7:6], result[11:8], owner));
+    end
+  endtask
+
+  task automatic expect_gone(string name, bit [39:0] key);
+    bit [31:0] result;
+
+    read_entry(key, result);
+    if (result[0] != 1'b0) begin
+      fail($sformatf("%s: entry %010h still there, state %0d owner %0d", name, key, result[7:6], result[11:8]));
+    end
+  endtask
+
+  // The bench learns that an entry has gone only once it has read so.
+  function automatic void forget(bit [39:0] key);
+    if (state_of(key) != XCH_NONE) set_entries[set_of(key)]--;
+    exchange_state.delete(key);
+    exchange_owner.delete(key);
+  endfunction
+
+  // Migrate an FCP_CMND while it arrives. Its owner is only known from CMD_RESULT.
+  task automatic migrate_arriving(bit [39:0] key, int target, output int slot);
+    bit error;
+
+    command(FW_MIGRATE, key, target, error);
+    slot = -1;
+    if (error) begin
+      fail($sformatf("migration of %010h, whose FCP_CMND is still arriving, refused", key));
+      return;
+    end
+    slot = int'(last_result[5:4]);
+    open_migration(slot, key, int'(last_result[11:8]), target);
+    expect_event(EV_MIGRATE);
+  endtask
+
+  // FULL RETIRE QUEUE
+  // Retires that cannot get a slot fill the retire queue, and a later FCP_CMND that allocates
+  // must not stop the lookup. Frames may be dropped at SOF while headers wait.
+  task automatic retire_queue_filled(string name, int slot, bit [39:0] failing [4], bit ports [4],
+                                     bit [39:0] steady);
+    bit [39:0] fresh = fresh_key();
+    int        id;
+    int        good;
+
+    for (int index = 0; index < 4; index++) begin
+      id = send(ports[index], failing[index], RCTL_FCP_CMND, TYPE_FCP, 8, 1'b0);
+      if (index == 0) begin
+        wait_delivered(id);
+        core_cycles(60);
+      end
+    end
+    wait_ports_idle();
+    core_cycles(200);
+    good = send_command(1'b0, fresh);
+    drops_allowed = 1'b1;
+    for (int index = 0; index < 12; index++) void'(send_data(1'b1, steady, 3));
+    drops_allowed = 1'b0;
+    wait_ports_idle();
+    core_cycles(200);
+    read_statistics();
+    note($sformatf("%s: before the acknowledge, %0d allocations, %0d retires, %0d and %0d SOF drops", name,
+                   moved(EV_ALLOCATE), moved(EV_RETIRE), moved(EV_DROP_SOF0), moved(EV_DROP_SOF1)));
+
+    answer_timed = 1'b1;
+    bounded_drain_acknowledge(name, slot);
+    answer_timed = 1'b0;
+    wait_delivered(good, 4000);
+  endtask
+
+  task automatic run_retire_full();
+    bit [39:0] moving [MSLOTS];
+    bit [39:0] failing [4];
+    bit        ports [4];
+    bit [39:0] steady;
+    bit [39:0] arriving;
+    int        slot [MSLOTS];
+    int        id;
+    int        owner;
+
+    run_limit_ns = $realtime + 4.0e5;
+    power_up();
+    steady = fresh_key();
+    install(steady, 0);
+    for (int index = 0; index < MSLOTS; index++) begin
+      moving[index] = fresh_key();
+      install(moving[index], 1 + index);
+    end
+    wait_quiet(50);
+
+    // Every slot held by a migration whose marker has left
+    note("retire queue filled while four migrations hold every slot");
+    for (int index = 0; index < MSLOTS; index++) migrate(moving[index], 5 + index % 3, slot[index]);
+    for (int index = 0; index < MSLOTS; index++) wait_marker(slot[index]);
+    expect_register(ADDR_STATUS, 32'h00FF_0000, 32'h00FF_0001);
+    mark_events();
+    for (int index = 0; index < 4; index++) begin
+      failing[index] = fresh_key();
+      ports[index] = 1'b0;
+    end
+    retire_queue_filled("four migrations", slot[0], failing, ports, steady);
+    for (int index = 1; index < MSLOTS; index++) drain_acknowledge(slot[index]);
+    for (int index = 0; index < MSLOTS; index++) migration_done(slot[index]);
+    wait_drained();
+    expect_events("four migrations: automatic retires", EV_RETIRE, 4);
+    expect_events("four migrations: splices", EV_SPLICE, 8);
+    expect_events("four migrations: allocations", EV_ALLOCATE, 5);
+    foreach (failing[index]) begin
+      expect_gone("four migrations", failing[index]);
+      forget(failing[index]);
+      void'(send_data(bit'(index % 2), failing[index], 3));
+    end
+    for (int index = 0; index < MSLOTS; index++) void'(send_data(1'b1, moving[index], 4));
+    wait_drained();
+    expect_events("four migrations: later frames of the failed FCP_CMNDs", EV_MISS, 4);
+
+    // One retire waits for its migrating entry, and failed FCP_CMNDs on both ports fill the queue
+    note("retire queue filled behind a retire that waits for its migrating entry");
+    arriving = fresh_key();
+    id = send(1'b0, arriving, RCTL_FCP_CMND, TYPE_FCP, MOST_WORDS, 1'b0);
+    while (!frames[id].sent || frames[id].header_time == 0.0) @(posedge clk_mac);
+    core_cycles(20);
+    migrate_arriving(arriving, 2, slot[0]);
+    wait_marker(slot[0]);
+    wait_delivered(id);
+    core_cycles(100);
+    mark_events();
+    for (int index = 0; index < 4; index++) begin
+      failing[index] = fresh_key();
+      ports[index] = bit'(index % 2);
+    end
+    retire_queue_filled("one migration", slot[0], failing, ports, steady);
+    migration_done(slot[0]);
+    wait_drained();
+    expect_events("one migration: automatic retires", EV_RETIRE, 5);
+    expect_gone("one migration", arriving);
+    forget(arriving);
+    void'(send_data(1'b1, arriving, 3));
+    foreach (failing[index]) begin
+      expect_gone("one migration", failing[index]);
+      forget(failing[index]);
+      void'(send_data(bit'(index % 2), failing[index], 3));
+    end
+    wait_drained();
+    expect_events("one migration: later frames of the failed FCP_CMNDs", EV_MISS, 5);
+
+    // Owners of the migrated keys
+    for (int index = 0; index < MSLOTS; index++) begin
+      owner = exchange_owner[moving[index]];
+      expect_owner("after the migrations", moving[index], owner);
+    end
+    check_all_delivered();
+    check_accounting(1'b1);
+  endtask
+
+  // RETIRE IN THE SPLICE CYCLE
+  // Two failed FCP_CMNDs on different keys. The second one's EOF is swept behind the first's,
+  // so that its retire reaches the lookup in every cycle around the first retire's splice. The
+  // clocks are lined up at three phases, so that each MAC offset meets more than one core cycle.
+  localparam int RACE_STEPS = 48;
+  localparam int RACE_PHASES = 3;
+
+  task automatic align_eof(int words, real wanted);
+    realtime sample;
+    realtime phase;
+    realtime shift;
+
+    wait_ports_idle();
+    @(posedge clk_mac);
+    sample = $realtime + real'(words + 1) * mac_period;
+    phase = sample - core_edge_time;
+    phase = phase - core_edge_step * $floor(phase / core_edge_step);
+    shift = wanted - phase;
+    if (shift < 0.0) shift += core_edge_step;
+    mac_stretch = shift;
+  endtask
+
+  task automatic run_retire_race();
+    int lost = 0;
+    int steps = 0;
+
+    run_limit_ns = $realtime + 1.5e6;
+    power_up();
+    for (int phase = 0; phase < RACE_PHASES; phase++) begin
+      for (int step = 0; step < RACE_STEPS; step++) begin
+        bit        first_port;
+        bit [39:0] first_key;
+        bit [39:0] second_key;
+        int        first;
+        int        second;
+        int        offset;
+        int        errors_before;
+        bit [31:0] result;
+        string     name;
+
+        first_port = bit'(phase % 2);
+        first_key = fresh_key();
+        second_key = fresh_key();
+        errors_before = error_count;
+        name = $sformatf("phase %0d, EOF %0d MAC cycles apart", phase, step);
+        mark_counter(EV_RETIRE);
+        mark_counter(EV_SPLICE);
+        mark_counter(EV_MISS);
+        first = make_frame(first_port, first_key, RCTL_FCP_CMND, 8, 1'b0);
+        second = make_frame(!first_port, second_key, RCTL_FCP_CMND, 8, 1'b0);
+        align_eof(8, (real'(phase) + 0.5) * core_edge_step / real'(RACE_PHASES));
+        @(negedge clk_mac);
+        mac_queue[first_port].push_back(first);
+        repeat (step) @(negedge clk_mac);
+        mac_queue[!first_port].push_back(second);
+        wait_delivered(first, 2000);
+        wait_delivered(second, 2000);
+        offset = int'($floor((frames[second].eof_time - frames[first].eof_time) / mac_period + 0.5));
+        if (offset != step) fail($sformatf("%s: EOFs sampled %0d MAC cycles apart", name, offset));
+        core_cycles(150);
+
+        // Both entries given back
+        expect_counter({name, ": retires"}, EV_RETIRE, 2);
+        expect_counter({name, ": splices"}, EV_SPLICE, 2);
+        expect_gone(name, first_key);
+        read_entry(second_key, result);
+        if (result[0]) begin
+          fail($sformatf("%s: entry %010h of the second FCP_CMND is still %s, owner %0d", name, second_key,
+                         result[7:6] == STATE_ACTIVE ? "active" : "there", result[11:8]));
+        end
+
+        // Later frames of both keys miss
+        forget(first_key);
+        forget(second_key);
+        void'(send_data(first_port, first_key, 3));
+        void'(send_data(!first_port, second_key, 3));
+        wait_drained(60);
+        expect_counter({name, ": later frames"}, EV_MISS, 2);
+
+        // A lost retire leaves its entry behind. Firmware takes it back, so that the next step
+        // starts from an empty table.
+        if (result[0] && result[7:6] == STATE_ACTIVE) begin
+          bit error;
+
+          command(FW_RETIRE, second_key, 0, error);
+          if (!error) begin
+            expect_event(EV_RETIRE);
+            expect_event(EV_SPLICE);
+          end
+          wait_quiet(40);
+          lost++;
+        end
+        if (error_count != errors_before) begin
+          $display("BENCH retire_race %s: FAIL, EOF offset %0d MAC cycles (%0.3f ns)", name, offset,
+                   frames[second].eof_time - frames[first].eof_time);
+        end
+        steps++;
+      end
+    end
+    $display("BENCH retire_race: %0d steps, %0d retires lost", steps, lost);
+    check_all_delivered();
+    check_accounting();
+  endtask
+
+  // STALE RETIRE AFTER A RETIRE SPLICE
+  // A retire that waits for a migrating entry holds the retire of a failed FCP_CMND in the
+  // queue. Firmware retires that key first, and a new FCP_CMND of the key takes the same way.
+  // The queued retire belonged to the old exchange and must not retire the new one.
+  task automatic run_retire_stale();
+    bit [39:0] waiting_key;
+    bit [39:0] key;
+    int        slot;
+    int        id;
+    int        failed;
+    int        renewed;
+    int        owner;
+    bit [31:0] result;
+
+    run_limit_ns = $realtime + 3.0e5;
+    power_up();
+    waiting_key = fresh_key();
+    key = fresh_key(1);
+
+    // A failed FCP_CMND that is migrated while it arrives, so its retire waits
+    note("retire of a migrating FCP_CMND waits");
+    id = send(1'b0, waiting_key, RCTL_FCP_CMND, TYPE_FCP, MOST_WORDS, 1'b0);
+    while (!frames[id].sent || frames[id].header_time == 0.0) @(posedge clk_mac);
+    core_cycles(20);
+    migrate_arriving(waiting_key, 3, slot);
+    wait_marker(slot);
+    wait_delivered(id);
+    core_cycles(100);
+    mark_events();
+
+    // A failed FCP_CMND of the key queues its own retire behind it
+    note("failed FCP_CMND of a second key, its retire queued");
+    failed = send(1'b1, key, RCTL_FCP_CMND, TYPE_FCP, 8, 1'b0);
+    wait_delivered(failed);
+    core_cycles(100);
+    read_entry(key, result);
+    if (result[0] != 1'b1 || result[3:2] != 2'd0 || result[7:6] != STATE_ACTIVE) begin
+      fail($sformatf("entry of the failed FCP_CMND reads %08h, expected active in way 0 while its retire waits", result));
+    end
+    expect_events("retire of the failed FCP_CMND while the first one waits", EV_RETIRE, 0);
+
+    // Firmware retires the key first. Its splice must cancel the queued retire.
+    note("firmware retire of the key, then a new FCP_CMND of it");
+    retire(key);
+    expected_events[EV_RETIRE]--;
+    expected_events[EV_SPLICE]--;
+    wait_quiet(40);
+    expect_gone("after the firmware retire", key);
+    forget(key);
+    renewed = send_command(1'b1, key);
+    wait_delivered(renewed);
+    owner = exchange_owner[key];
+    read_entry(key, result);
+    if (result[0] != 1'b1 || result[3:2] != 2'd0 || result[7:6] != STATE_ACTIVE || int'(result[11:8]) != owner) begin
+      fail($sformatf("entry of the new exchange reads %08h, expected active in way 0 owned by %0d", result, owner));
+    end
+
+    // The waiting retire goes once its entry is active, and the queued one must not follow
+    note("drain acknowledge releases the waiting retire");
+    drain_acknowledge(slot);
+    migration_done(slot);
+    wait_drained();
+    core_cycles(100);
+    expect_events("retires: firmware and the migrated FCP_CMND's", EV_RETIRE, 2);
+    expect_owner("new exchange after the waiting retire", key, owner);
+    expect_gone("migrated FCP_CMND after its retire", waiting_key);
+    forget(waiting_key);
+    for (int index = 0; index < 3; index++) void'(send_data(bit'(index % 2), key, 3 + 10 * index));
+    void'(send_data(1'b0, waiting_key, 3));
+    wait_drained();
+    expect_events("frames of the new exchange and of the retired key", EV_MISS, 1);
+    check_all_delivered();
+    check_accounting();
+  endtask
--- a/tb/fcrx_tb.sv
+++ b/tb/fcrx_tb.sv
@@ -94,6 +94,7 @@
   `include "bench_registers.svh"
   `include "bench_cases.svh"
   `include "bench_vectors.svh"
+  `include "bench_retire.svh"
 
   // CLOCK GENERATORS
   // The MAC clock starts a third of a period late so that its edges never meet the core's at the start.
@@ -134,7 +135,7 @@
     $display("BENCH run %s, core period %.3f ns", test_name, core_period);
     started = 1'b1;
     if (!(test_name inside {"workload", "overload", "overload_one", "latency", "migrate", "park", "reset", "errors",
-                            "registers", "model", "vectors"})) begin
+                            "registers", "model", "vectors", "retire", "retire_full", "retire_race", "retire_stale"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench_finish();
     end
@@ -219,5 +220,39 @@
       bench_finish();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "retire") begin
+      run_retire_full();
+      run_retire_race();
+      run_retire_stale();
+      bench_finish();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "retire_full") begin
+      run_retire_full();
+      bench_finish();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "retire_race") begin
+      run_retire_race();
+      bench_finish();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "retire_stale") begin
+      run_retire_stale();
+      bench_finish();
+    end
+  end
 
 endmodule
