--- /dev/null
+++ b/tb/bench_rate.svh
@@ -0,0 +1,400 @@
+  // THROUGHPUT CASES
+  // Each case starts from all three resets and from a random state of its own, as the list
+  // cases do, and uses their frame record and checks.
+
+  // LINE RATE AFTER A STALL
+  // Both ports send 3-word frames at line rate while the fabric is held for a while, first of
+  // one exchange and then misses, which take the exception list. After the release the list
+  // must be popped every two cycles. That drains the backlog at 0.236 frames a cycle against
+  // 0.264 offered, so the backlog of a stall of S is gone about 1.1 S after the release. Only
+  // the frames in flight then remain, each about 12 cycles from its SOF to its last beat with
+  // one starting every 3.8 cycles, which leaves up to six.
+  localparam real RATE_SETTLE = 1.5;           // stall lengths after the release
+  localparam real RATE_WINDOW_NS = 1000.0;
+  localparam int  RATE_BACKLOG_LIMIT = 12;
+
+  task automatic rate_line_part(string name, bit [39:0] keys [$], real stall_ns);
+    realtime start = $realtime;
+    realtime check_from = start + stall_ns * (1.0 + RATE_SETTLE);
+    int      first = frame_count;
+    int      base = offered[0] + offered[1] - delivered_frames;
+    int      backlog;
+    int      released = -1;
+    int      largest = 0;
+
+    ready_mode = READY_LOW;
+    while ($realtime - start < stall_ns * (1.0 + RATE_SETTLE) + RATE_WINDOW_NS) begin
+      for (int port = 0; port < 2; port++) begin
+        if (mac_queue[port].size() < 2) void'(send_data(bit'(port), keys[(frame_count - first) % keys.size()], 3, 4));
+      end
+      @(posedge clk_mac);
+      backlog = offered[0] + offered[1] - delivered_frames - base;
+      if (ready_mode == READY_LOW && $realtime - start >= stall_ns) begin
+        ready_mode = READY_HIGH;
+        released = backlog;
+      end
+      if ($realtime >= check_from && backlog > largest) largest = backlog;
+    end
+    wait_ports_idle();
+
+    note($sformatf("%s: %0d frames waiting when the fabric was released after %0.1f us, at most %0d from %0.1f us on",
+                   name, released, stall_ns / 1000.0, largest, (check_from - start) / 1000.0));
+    if (largest > RATE_BACKLOG_LIMIT) begin
+      fail($sformatf("%s: %0d frames sent but not delivered %0.1f us after the release, over %0d", name, largest,
+                     stall_ns * RATE_SETTLE / 1000.0, RATE_BACKLOG_LIMIT));
+    end
+    wait_drained(100, 20000);
+  endtask
+
+  task automatic rate_line_case();
+    string     name = "line rate after a stall";
+    bit [39:0] keys [$];
+    int        first = frame_count;
+
+    rob_case_start(name, 64'h5EA5_0A11_0000_0201, 1.0e5);
+    keys.push_back(fresh_key());
+    install(keys[0], 3);
+    wait_quiet(30);
+    rate_line_part({name, ", one exchange"}, keys, 1100.0);
+
+    keys.delete();
+    for (int index = 0; index < 4; index++) keys.push_back(fresh_key());
+    rate_line_part({name, ", misses"}, keys, 2800.0);
+    rob_case_end(name, $sformatf("%0d frames sent", frame_count - first));
+  endtask
+
+  // OVERLOAD ON ONE LIST
+  // Both ports send 3-word frames with no gap, all into one list: one exchange, four exchanges
+  // of one queue, or misses. The phase of the clocks at the start decides whether the list
+  // ever gets three deep, and a deep list must still be popped every two cycles. The fabric
+  // must see a frame every 2.02 cycles at most over the window at each start phase.
+  localparam int  RATE_OVERLOAD_PHASES = 4;
+  localparam int  RATE_OVERLOAD_WARM = 200;    // core cycles
+  localparam int  RATE_OVERLOAD_WINDOW = 400;
+  localparam real RATE_INTERVAL_LIMIT = 2.02;
+
+  task automatic rate_overload_case();
+    string     name = "overload on one list";
+    string     variants [3] = '{"one exchange", "four exchanges of one queue", "misses"};
+    bit [39:0] keys [3][$];
+    int        first = frame_count;
+    int        wrong = 0;
+
+    rob_case_start(name, 64'h5EA5_0A11_0000_0202, 2.0e5);
+    keys[0].push_back(fresh_key());
+    install(keys[0][0], 4);
+    for (int index = 0; index < 4; index++) begin
+      keys[1].push_back(fresh_key());
+      install(keys[1][index], 5);
+      keys[2].push_back(fresh_key());
+    end
+    wait_quiet(30);
+
+    foreach (variants[variant]) begin
+      string intervals = "";
+
+      for (int phase = 0; phase < RATE_OVERLOAD_PHASES; phase++) begin
+        longint start;
+        real    interval;
+        int     sent = frame_count;
+
+        // The reader meets the writers on the banks, so every phase starts with both rings at a
+        // slot in bank 0, as after the reset. Each frame here takes one slot.
+        for (int port = 0; port < 2; port++) begin
+          for (int slot = delivered_per_port[port]; slot % 4 != 0; slot++) begin
+            void'(send_data(bit'(port), keys[variant][0], 3, 4));
+          end
+        end
+        wait_quiet(20);
+
+        drops_allowed = 1'b1;
+        interval_frames = 0;
+        rob_align(phase, RATE_OVERLOAD_PHASES);
+        start = core_cycle;
+        while (core_cycle - start < RATE_OVERLOAD_WARM + RATE_OVERLOAD_WINDOW) begin
+          interval_open = core_cycle - start >= RATE_OVERLOAD_WARM;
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
+        if (interval_frames < RATE_OVERLOAD_WINDOW / 8 || interval > RATE_INTERVAL_LIMIT) begin
+          fail($sformatf("%s, %s, phase %0d of %0d: %0d frames in the window, a frame every %0.3f cycles, over %0.2f",
+                         name, variants[variant], phase, RATE_OVERLOAD_PHASES, interval_frames, interval,
+                         RATE_INTERVAL_LIMIT));
+          wrong++;
+        end
+      end
+      note($sformatf("%s, %s: a frame every%s cycles", name, variants[variant], intervals));
+    end
+    rob_case_end(name, $sformatf("%0d of %0d runs over %0.2f cycles a frame, %0d frames sent", wrong,
+                                 $size(variants) * RATE_OVERLOAD_PHASES, RATE_INTERVAL_LIMIT, frame_count - first),
+                 1'b1);
+  endtask
+
+  // START EDGE BY PHASE
+  localparam int RATE_PHASES = 85;             // 85 MAC periods take exactly 92 core periods
+
+  function automatic longint rate_core_edge_after(realtime sample);
+    return longint'($floor((sample - core_edge_time) / core_edge_step)) + 1;
+  endfunction
+
+  // Time from a MAC edge to the next core edge
+  function automatic realtime rate_lead(realtime sample);
+    return core_edge_time + real'(rate_core_edge_after(sample)) * core_edge_step - sample;
+  endfunction
+
+  // A word sampled at a MAC edge is read at the third core edge after it. Where two MAC edges
+  // in a row skip a core edge, no word reaches the writers in that cycle, and the word before
+  // the skip is listed.
+  function automatic void rate_gap_words(realtime first, realtime mac_step, int count, ref int words [$]);
+    longint previous = rate_core_edge_after(first);
+
+    words.delete();
+    for (int word = 1; words.size() < count && word < 40 * count; word++) begin
+      longint next = rate_core_edge_after(first + real'(word) * mac_step);
+
+      if (next - previous > 1) words.push_back(word - 1);
+      previous = next;
+    end
+  endfunction
+
+  function automatic bit rate_same(int first [$], int second [$]);
+    if (first.size() != second.size()) return 1'b0;
+    foreach (first[index]) begin
+      if (first[index] != second[index]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  localparam real RATE_PLANNED_PERIOD = 8.696;    // core period of the planned gaps, in ns
+
+  // Finds the MAC edge among the next 85 whose stream has the given gaps, and returns the edge
+  // whose lead on the core clock is the given number of phase steps away from it.
+  task automatic rate_start_edge(input int wanted [$], input int offset, output realtime start);
+    realtime mac_step;
+    realtime lead [RATE_PHASES];
+    realtime candidate [RATE_PHASES];
+    realtime target;
+    realtime best;
+    int      chosen = -1;
+    int      gaps [$];
+
+    @(posedge clk_mac);
+    start = $realtime;
+    repeat (4) @(posedge clk_mac);
+    mac_step = ($realtime - start) / 4.0;
+    for (int index = 0; index < RATE_PHASES; index++) begin
+      candidate[index] = $realtime + real'(index + 3) * mac_step;
+      lead[index] = rate_lead(candidate[index]);
+      rate_gap_words(candidate[index], mac_step, wanted.size(), gaps);
+      if (chosen < 0 && rate_same(gaps, wanted)) chosen = index;
+    end
+    // The gaps were planned for the chip's clocks. At another core period, such as the
+    // grade's 7.5 ns, the cycles without a word fall elsewhere, and the streams start at
+    // the first edge with the frames still checked.
+    if (chosen < 0 && core_edge_step > RATE_PLANNED_PERIOD * 0.99 && core_edge_step < RATE_PLANNED_PERIOD * 1.01) begin
+      fail("no MAC edge in a whole phase cycle gives the planned gaps");
+    end else if (chosen < 0) begin
+      note($sformatf("the planned gaps exist only at a %0.3f ns core period, not at %0.3f ns", RATE_PLANNED_PERIOD,
+                     core_edge_step));
+    end
+    if (chosen < 0) chosen = 0;
+
+    target = lead[chosen] + real'(offset) * core_edge_step / real'(RATE_PHASES);
+    target -= core_edge_step * $floor(target / core_edge_step);
+    best = core_edge_step;
+    start = candidate[chosen];
+    for (int index = 0; index < RATE_PHASES; index++) begin
+      realtime distance = (lead[index] > target) ? lead[index] - target : target - lead[index];
+
+      if (core_edge_step - distance < distance) distance = core_edge_step - distance;
+      if (distance < best) begin
+        best = distance;
+        start = candidate[index];
+      end
+    end
+    rate_gap_words(start, mac_step, wanted.size(), gaps);
+    begin
+      string text = "";
+
+      foreach (gaps[index]) text = {text, $sformatf(" %0d", gaps[index])};
+      note($sformatf("start edge %0.3f ns ahead of the core clock, cycles without a word after words%s",
+                     rate_lead(start), text));
+    end
+
+    // A frame queued at the falling edge one and a half MAC periods ahead has its SOF sampled there
+    while ($realtime < start - 2.0 * mac_step) @(negedge clk_mac);
+  endtask
+
+  // WRITERS ON ONE BANK
+  // With the fabric held, four 8-word frames on each port fill the staging words, so that the
+  // reader wants no bank, and move both rings on by 8 slots, so that both next slots start in
+  // bank 0. Both ports then start the streams below at one MAC edge with no gap between
+  // frames. At the chosen phase, where the first core cycle without a word follows word 10,
+  // port 0 keeps taking the bank of port 1's oldest word, which can fill port 1's write queue.
+  // The phases next to it are run too.
+  localparam int RATE_WORDS0 [24] = '{6, 6, 7, 7, 6, 10, 6, 7, 6, 7, 7, 6, 6, 7, 15, 6, 6, 6, 6, 6, 7, 7, 6, 6};
+  localparam int RATE_WORDS1 [28] = '{6, 3, 3, 6, 3, 3, 7, 10, 3, 3, 6, 3, 3, 6, 3, 3, 6, 7, 6, 3, 6, 6, 6, 6, 3, 10,
+                                      6, 3};
+  localparam int RATE_GAPS [10] = '{10, 22, 34, 46, 59, 71, 83, 95, 107, 119};
+  localparam int RATE_STEPS [4] = '{0, 1, -1, 2};   // in 85ths of a core period from the chosen phase
+
+  task automatic rate_queue_case();
+    string     name = "writers on one bank";
+    bit [39:0] keys [2];
+    int        slots [2] = '{0, 0};
+    int        wanted [$];
+    int        steps = 0;
+    int        wrong = 0;
+
+    foreach (RATE_GAPS[index]) wanted.push_back(RATE_GAPS[index]);
+    rob_case_start(name, 64'h5EA5_0A11_0000_0203, 1.0e5);
+    for (int port = 0; port < 2; port++) begin
+      keys[port] = fresh_key();
+      install(keys[port], 1 + port);
+    end
+    wait_quiet(30);
+
+    for (int step = 0; step < $size(RATE_STEPS) && wrong == 0; step++) begin
+      string   step_name = $sformatf("%s, phase step %0d", name, RATE_STEPS[step]);
+      int      stream [2][$];
+      int      id [$];
+      realtime start;
+      int      bad = 0;
+      int      errors_before = error_count;
+
+      // A ring starts at slot 0 after the reset, and each frame takes a slot for every four words
+      for (int port = 0; port < 2; port++) begin
+        while (slots[port] % 4 != 0) begin
+          id.push_back(send_data(bit'(port), keys[port], 3, 4));
+          slots[port]++;
+        end
+      end
+
+      // Staging words full and both rings at bank 0
+      wait_ports_idle();
+      ready_mode = READY_LOW;
+      for (int index = 0; index < 4; index++) begin
+        for (int port = 0; port < 2; port++) begin
+          id.push_back(send_data(bit'(port), keys[port], 8, 4));
+          slots[port] += 2;
+        end
+      end
+      wait_ports_idle();
+      core_cycles(40);
+
+      // Both streams from one planned edge
+      foreach (RATE_WORDS0[index]) stream[0].push_back(make_frame(1'b0, keys[0], RCTL_FCP_DATA, RATE_WORDS0[index]));
+      foreach (RATE_WORDS1[index]) stream[1].push_back(make_frame(1'b1, keys[1], RCTL_FCP_DATA, RATE_WORDS1[index]));
+      for (int port = 0; port < 2; port++) begin
+        for (int index = 0; index < stream[port].size(); index++) begin
+          frames[stream[port][index]].gap = 0;
+          slots[port] += (frames[stream[port][index]].words + 3) / 4;
+          id.push_back(stream[port][index]);
+        end
+      end
+      foreach (id[index]) rob_expect(id[index], 1 + frames[id[index]].port, REASON_NONE);
+      rate_start_edge(wanted, RATE_STEPS[step], start);
+      for (int port = 0; port < 2; port++) begin
+        for (int index = 0; index < stream[port].size(); index++) mac_queue[port].push_back(stream[port][index]);
+      end
+      wait_ports_idle();
+      for (int port = 0; port < 2; port++) begin
+        realtime sof = frames[stream[port][0]].sof_time;
+
+        if (sof < start - 0.01 || sof > start + 0.01) begin
+          fail($sformatf("%s: port %0d started at %0.3f ns, planned %0.3f ns", step_name, port, sof, start));
+        end
+      end
+      core_cycles(40);
+
+      // Every frame out once the fabric is released
+      ready_mode = READY_HIGH;
+      rob_wait_frames(id, 400);
+      core_cycles(20);
+      foreach (id[index]) begin
+        if (bad < 3 && !rob_check(step_name, id[index])) bad++;
+      end
+      steps++;
+      if (error_count != errors_before) wrong++;
+    end
+    rob_case_end(name, $sformatf("%0d of %0d phases run", steps, $size(RATE_STEPS)));
+  endtask
+
+  // HEAD READ AFTER A SPLICE
+  // An exchange moves to an empty core queue and three or more of its frames park. The splice
+  // leaves the queue with its head loaded and no read-ahead. With the fabric ready and no
+  // other list busy, the queue is granted in the cycle that issues its read-ahead, so its pop
+  // finds that read in flight and keeps it as the read of the new head. Frames sent after the
+  // acknowledge link behind the spliced ones, and all must leave on the new queue. Each core
+  // queue is the target once, because each list matches its own returning reads.
+  localparam int HEAD_PARKED [3] = '{3, 4, 6};
+  localparam int HEAD_BEHIND = 4;
+  localparam int HEAD_QUEUES = 8;
+
+  task automatic rate_head_case();
+    string name = "head read after a splice";
+    int    first = frame_count;
+    int    steps = 0;
+    int    wrong = 0;
+
+    rob_case_start(name, 64'h5EA5_0A11_0000_0204, 2.0e5);
+    for (int target = 0; target < HEAD_QUEUES && wrong == 0; target++) begin
+      int        parked = HEAD_PARKED[target % $size(HEAD_PARKED)];
+      string     step_name = $sformatf("%s, queue %0d, %0d frames parked", name, target, parked);
+      bit [39:0] moving = fresh_key();
+      int        slot;
+      int        id [$];
+      bit        good = 1'b1;
+
+      install(moving, (target + 1) % HEAD_QUEUES);
+      wait_quiet(30);
+
+      // Frames parked behind the drain marker
+      migrate(moving, target, slot);
+      wait_marker(slot);
+      for (int index = 0; index < parked; index++) begin
+        id.push_back(send_data(bit'(index % 2), moving, 3 + 2 * index, 4));
+      end
+      wait_ports_idle();
+      core_cycles(20);
+
+      // Splice onto the empty queue, then frames behind it
+      drain_acknowledge(slot);
+      for (int index = 0; index < HEAD_BEHIND; index++) id.push_back(send_data(bit'(index % 2), moving, 3, 4));
+      foreach (id[index]) rob_expect(id[index], target, REASON_NONE);
+      wait_ports_idle();
+      rob_wait_frames(id, 400);
+      migration_done(slot);
+      foreach (id[index]) good &= rob_check(step_name, id[index]);
+      steps++;
+      if (!good) begin
+        wrong++;
+        rob_forget_stuck(step_name);
+      end
+    end
+
+    // A queue that stopped is cleared by a reset, so that the run ends clean
+    if (wrong > 0) power_up();
+    rob_case_end(name, $sformatf("%0d of %0d queues run, %0d frames sent", steps, HEAD_QUEUES,
+                                 frame_count - first));
+  endtask
+
+  // ALL CASES
+  // The writers case follows the line and overload cases, because a simulator that stops at
+  // the RTL's own assertion on the write queue ends the run there.
+  task automatic run_rate();
+    rate_line_case();
+    rate_overload_case();
+    rate_queue_case();
+    rate_head_case();
+  endtask
