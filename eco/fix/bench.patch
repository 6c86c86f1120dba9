--- a/tb/bench_fix_rob.svh
+++ b/tb/bench_fix_rob.svh
@@ -0,0 +1,588 @@
+  // REORDER BUFFER LIST CASES
+  // Each case starts from all three resets and from a random state of its own, so that it
+  // sends the same traffic whatever ran before it.
+  bit        rob_watch = 1'b0;
+  bit [63:0] rob_words [$];
+  bit [7:0]  rob_keeps [$];
+  bit [3:0]  rob_queue_seen;
+  bit [2:0]  rob_error_seen;
+  bit        rob_left [int];
+  int        rob_left_queue [int];
+  int        rob_left_error [int];
+  int        rob_left_bytes [int];
+  string     rob_left_fault [int];
+  int        rob_expect_queue [int];
+  int        rob_expect_error [int];
+  bit [63:0] rob_saved_random;
+  int        rob_errors_before;
+
+  // FABRIC RECORD
+  always @(posedge clk_core) begin
+    if (rob_watch && rst_core_n && fab_valid === 1'b1 && fab_ready && !fab_marker) begin
+      if (fab_first) begin
+        rob_words.delete();
+        rob_keeps.delete();
+        rob_queue_seen = fab_queue;
+        rob_error_seen = fab_error;
+      end
+      rob_words.push_back(fab_data[127:64]);
+      rob_words.push_back(fab_data[63:0]);
+      rob_keeps.push_back(fab_keep[15:8]);
+      rob_keeps.push_back(fab_keep[7:0]);
+      if (fab_last) rob_frame_left();
+    end
+  end
+
+  function automatic int kept_bytes(bit [7:0] keep);
+    int count = 0;
+
+    for (int index = 0; index < 8; index++) count += keep[index];
+    return count;
+  endfunction
+
+  function automatic int frame_bytes(int id);
+    return 8 * (frames[id].words - 1) + kept_bytes(frames[id].last_keep);
+  endfunction
+
+  // Bytes that are not kept must be zero, and a frame of an odd word count ends with an empty word.
+  function automatic void rob_frame_left();
+    int    id = int'(rob_words[0][55:32]);
+    int    bytes = 0;
+    string fault = "";
+
+    if (id >= frame_count) return;
+    foreach (rob_keeps[index]) bytes += kept_bytes(rob_keeps[index]);
+    for (int index = 0; index < rob_words.size() && fault == ""; index++) begin
+      bit [7:0]  keep = word_keep(id, index);
+      bit [63:0] word = (index < frames[id].words) ? frame_word(id, index) & byte_mask(keep) : 64'h0;
+
+      if (rob_keeps[index] != keep || rob_words[index] != word) begin
+        fault = $sformatf("beat %0d word %0d is %016h with keep %02h, expected %016h with keep %02h", index / 2,
+                          index % 2, rob_words[index], rob_keeps[index], word, keep);
+      end
+    end
+    if (fault == "" && rob_words.size() != 2 * ((frames[id].words + 1) / 2)) begin
+      fault = $sformatf("%0d beats, expected %0d", rob_words.size() / 2, (frames[id].words + 1) / 2);
+    end
+    rob_left[id] = 1'b1;
+    rob_left_queue[id] = int'(rob_queue_seen);
+    rob_left_error[id] = int'(rob_error_seen);
+    rob_left_bytes[id] = bytes;
+    rob_left_fault[id] = fault;
+  endfunction
+
+  // FRAME CHECKS
+  function automatic void rob_expect(int id, int queue, int error);
+    rob_expect_queue[id] = queue;
+    rob_expect_error[id] = error;
+  endfunction
+
+  // A frame without an expected tag was cut before its third word and must not leave.
+  function automatic bit rob_check(string name, int id);
+    if (!rob_expect_queue.exists(id)) begin
+      if (rob_left.exists(id)) begin
+        fail($sformatf("%s: %s left the block, but it was cut before its third word", name, frame_name(id)));
+        return 1'b0;
+      end
+      return 1'b1;
+    end
+    if (!rob_left.exists(id)) begin
+      fail($sformatf("%s: %s never left the block", name, frame_name(id)));
+      return 1'b0;
+    end
+    if (rob_left_queue[id] != rob_expect_queue[id] || rob_left_error[id] != rob_expect_error[id]) begin
+      fail($sformatf("%s: %s left with queue %0d and reason %0d, expected queue %0d and reason %0d", name,
+                     frame_name(id), rob_left_queue[id], rob_left_error[id], rob_expect_queue[id],
+                     rob_expect_error[id]));
+      return 1'b0;
+    end
+    if (rob_left_bytes[id] != frame_bytes(id)) begin
+      fail($sformatf("%s: %s left with %0d bytes, expected %0d (%s)", name, frame_name(id), rob_left_bytes[id],
+                     frame_bytes(id), rob_left_fault[id]));
+      return 1'b0;
+    end
+    if (rob_left_fault[id] != "") begin
+      fail($sformatf("%s: %s left with wrong contents, %s", name, frame_name(id), rob_left_fault[id]));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Waits until every frame that is due has left, or until nothing has left for the given
+  // number of cycles.
+  task automatic rob_wait_frames(int id [$], int quiet_cycles);
+    longint last = core_cycle;
+    int     waiting;
+
+    do begin
+      @(posedge clk_core);
+      waiting = 0;
+      foreach (id[index]) begin
+        if (rob_expect_queue.exists(id[index]) && !frames[id[index]].delivered) waiting++;
+      end
+      if (last_beat_cycle > last) last = last_beat_cycle;
+    end while (waiting > 0 && core_cycle - last < quiet_cycles);
+  endtask
+
+  // CASE START AND END
+  task automatic rob_case_start(string name, bit [63:0] seed, real length_ns);
+    background_on = 1'b0;
+    wait_ports_idle();
+    rob_saved_random = random_state;
+    random_state = seed;
+    run_limit_ns = $realtime + length_ns;
+    drops_allowed = 1'b0;
+    ready_mode = READY_HIGH;
+    power_up();
+    rob_watch = 1'b1;
+    rob_errors_before = error_count;
+    note(name);
+  endtask
+
+  // Frames that a failed step left in the block are named once and then no longer awaited.
+  task automatic rob_forget_stuck(string name);
+    for (int id = checked_from; id < frame_count; id++) begin
+      if (awaited(id)) begin
+        note($sformatf("%s: %s still in the block", name, frame_name(id)));
+        frames[id].optional = 1'b1;
+      end
+    end
+  endtask
+
+  task automatic rob_case_end(string name, string summary, bit drops_expected = 1'b0);
+    wait_ports_idle();
+    wait_drained(100, 20000);
+    check_all_delivered();
+    check_accounting(drops_expected);
+    rob_watch = 1'b0;
+    random_state = rob_saved_random;
+    $display("BENCH %s: %s, %s", name, error_count == rob_errors_before ? "PASS" : "FAIL", summary);
+  endtask
+
+  // CLOCK PLANNING
+  // The MAC clock is stretched once, so that a word queued at the next falling edge is sampled
+  // at the given step of the core period, two MAC edges from here.
+  task automatic rob_align(int step, int steps);
+    realtime sample;
+    realtime phase;
+    realtime wanted = (real'(step) + 0.5) * core_edge_step / real'(steps);
+    realtime shift;
+
+    @(posedge clk_mac);
+    sample = $realtime + 2.0 * mac_period;
+    phase = sample - core_edge_time;
+    phase = phase - core_edge_step * $floor(phase / core_edge_step);
+    shift = wanted - phase;
+    if (shift < 0.0) shift += core_edge_step;
+    mac_stretch = shift;
+    @(negedge clk_mac);
+  endtask
+
+  // Queues a frame on an idle port so that its third word, the end of its header, is sampled
+  // at the given time.
+  task automatic rob_header_at(int id, realtime sample);
+    realtime shift;
+
+    @(posedge clk_mac);
+    shift = sample - ($realtime + 4.0 * mac_period);
+    if (shift < 0.0) begin
+      fail($sformatf("%s cannot be sent in time for its header at %0.3f ns", frame_name(id), sample));
+      shift = 0.0;
+    end
+    mac_stretch = shift;
+    @(negedge clk_mac);
+    mac_queue[frames[id].port].push_back(id);
+  endtask
+
+  // The host raises a request at the first clk_reg falling edge after its call. This finds a
+  // later falling edge that comes at the given step of the core period, so that the request
+  // crosses into the core in a known cycle.
+  realtime rob_reg_fall = 0.0;
+
+  always @(negedge clk_reg) rob_reg_fall = $realtime;
+
+  function automatic realtime rob_request_time(realtime earliest, int step, int steps);
+    realtime wanted = (real'(step) + 0.5) * core_edge_step / real'(steps);
+    realtime fall = rob_reg_fall;
+
+    forever begin
+      realtime phase;
+      realtime distance;
+
+      fall += reg_period;
+      phase = fall - core_edge_time;
+      phase = phase - core_edge_step * $floor(phase / core_edge_step);
+      distance = (phase > wanted) ? phase - wanted : wanted - phase;
+      if (fall >= earliest && (distance <= 1.5 || distance >= core_edge_step - 1.5)) return fall;
+    end
+  endfunction
+
+  // REASON OF ANOTHER FRAME
+  // Misses of both ports meet on the exception list. Port 1 sends a 28-word frame of an R_CTL
+  // outside the steered list, port 0 two FCP_DATA misses 9 and 18 MAC cycles later and a
+  // 14-word frame of that R_CTL at 26, and port 1 then a frame cut after two words. The steps
+  // sweep the phase of the clocks and the SOF of the cut frame over 32 to 34.
+  localparam int REASON_PHASES = 8;
+  localparam int REASON_SPACINGS = 3;
+
+  task automatic rob_reason_case();
+    string name = "list reason";
+    int    id [$];
+    int    steps = 0;
+    int    wrong = 0;
+
+    rob_case_start(name, 64'h5EA5_0A11_0000_0001, 2.0e5);
+    for (int phase = 0; phase < REASON_PHASES && wrong == 0; phase++) begin
+      for (int spacing = 32; spacing < 32 + REASON_SPACINGS && wrong == 0; spacing++) begin
+        bit    good = 1'b1;
+        string step_name = $sformatf("%s, phase %0d of %0d, cut frame at +%0d", name, phase, REASON_PHASES, spacing);
+
+        id.delete();
+        id.push_back(make_frame(1'b1, fresh_key(), 8'h33, 28));
+        id.push_back(make_frame(1'b1, fresh_key(), RCTL_FCP_DATA, 2));
+        id.push_back(make_frame(1'b0, fresh_key(), RCTL_FCP_DATA, 3));
+        id.push_back(make_frame(1'b0, fresh_key(), RCTL_FCP_DATA, 3));
+        id.push_back(make_frame(1'b0, fresh_key(), 8'h33, 14));
+        foreach (id[index]) frames[id[index]].last_keep = 8'hFF;
+        frames[id[0]].gap = spacing - 28;
+        frames[id[1]].doomed = 1'b1;
+        frames[id[2]].gap = 6;
+        frames[id[3]].gap = 5;
+        rob_expect(id[0], 15, REASON_UNKNOWN);
+        rob_expect(id[2], 15, REASON_MISS);
+        rob_expect(id[3], 15, REASON_MISS);
+        rob_expect(id[4], 15, REASON_UNKNOWN);
+        events_exact = 1'b0;
+
+        rob_align(phase, REASON_PHASES);
+        mac_queue[1].push_back(id[0]);
+        mac_queue[1].push_back(id[1]);
+        repeat (9) @(negedge clk_mac);
+        mac_queue[0].push_back(id[2]);
+        mac_queue[0].push_back(id[3]);
+        mac_queue[0].push_back(id[4]);
+        wait_ports_idle();
+        rob_wait_frames(id, 400);
+        core_cycles(20);
+        foreach (id[index]) good &= rob_check(step_name, id[index]);
+        steps++;
+        if (!good) wrong++;
+      end
+    end
+    rob_case_end(name, $sformatf("%0d of %0d steps run", steps, REASON_PHASES * REASON_SPACINGS));
+  endtask
+
+  // LENGTH OF ANOTHER FRAME
+  // While the fabric is held, the exception list takes a 5-word miss, a 3-word miss, a 23-word
+  // miss that is still arriving and two more 3-word misses. The fabric is released at a swept
+  // cycle after the SOF of the 23-word frame, so that this frame ends while its descriptor is
+  // read ahead, and a sixth miss is linked in the cycle in which it is granted. The window of
+  // release cycles moves with the SOF of the sixth miss. The 3-word frame behind the 23-word
+  // frame must keep its own length.
+  localparam int LENGTH_FIRST_LATE = 6;
+  localparam int LENGTH_LATE_STEPS = 3;
+  localparam int LENGTH_RELEASE_STEPS = 5;
+
+  task automatic rob_length_case();
+    string     name = "list length";
+    bit [39:0] owned;
+    int        id [$];
+    int        steps = 0;
+    int        wrong = 0;
+
+    rob_case_start(name, 64'h5EA5_0A11_0000_0002, 2.0e5);
+    owned = fresh_key();
+    install(owned, 0);
+    wait_quiet(50);
+    for (int late = LENGTH_FIRST_LATE; late < LENGTH_FIRST_LATE + LENGTH_LATE_STEPS && wrong == 0; late++) begin
+      for (int release_cycle = late + 11; release_cycle < late + 11 + LENGTH_RELEASE_STEPS && wrong == 0;
+           release_cycle++) begin
+        longint start;
+        bit     good = 1'b1;
+        string  step_name = $sformatf("%s, sixth miss %0d MAC cycles late, fabric released at +%0d", name, late,
+                                      release_cycle);
+
+        id.delete();
+        id.push_back(make_frame(1'b0, owned, RCTL_FCP_DATA, 30));
+        id.push_back(make_frame(1'b0, fresh_key(), RCTL_FCP_DATA, 5));
+        id.push_back(make_frame(1'b0, fresh_key(), RCTL_FCP_DATA, 3));
+        id.push_back(make_frame(1'b1, fresh_key(), RCTL_FCP_DATA, 23));
+        id.push_back(make_frame(1'b0, fresh_key(), RCTL_FCP_DATA, 3));
+        id.push_back(make_frame(1'b0, fresh_key(), RCTL_FCP_DATA, 3));
+        id.push_back(make_frame(1'b0, fresh_key(), RCTL_FCP_DATA, 3));
+        foreach (id[index]) frames[id[index]].last_keep = 8'hFF;
+        frames[id[3]].last_keep = 8'hF0;
+        frames[id[0]].gap = 4;
+        frames[id[1]].gap = 2;
+        frames[id[2]].gap = 6;
+        frames[id[4]].gap = 2;
+        frames[id[5]].gap = 2 + late;
+        rob_expect(id[0], 0, REASON_NONE);
+        for (int index = 1; index < 7; index++) rob_expect(id[index], 15, REASON_MISS);
+
+        // The 30-word frame fills the output stage while the fabric is held
+        ready_mode = READY_LOW;
+        rob_align(0, 1);
+        mac_queue[0].push_back(id[0]);
+        mac_queue[0].push_back(id[1]);
+        mac_queue[0].push_back(id[2]);
+        mac_queue[0].push_back(id[4]);
+        mac_queue[0].push_back(id[5]);
+        mac_queue[0].push_back(id[6]);
+        while (!frames[id[2]].sent) @(negedge clk_mac);
+        repeat (2) @(negedge clk_mac);
+        mac_queue[1].push_back(id[3]);
+        while (frames[id[3]].sof_time == 0.0) @(posedge clk_core);
+        start = core_cycle;
+        while (core_cycle < start + release_cycle) @(posedge clk_core);
+        ready_mode = READY_HIGH;
+
+        wait_ports_idle();
+        rob_wait_frames(id, 400);
+        core_cycles(20);
+        foreach (id[index]) good &= rob_check(step_name, id[index]);
+        steps++;
+        if (!good) wrong++;
+      end
+    end
+    rob_case_end(name, $sformatf("%0d of %0d steps run", steps, LENGTH_LATE_STEPS * LENGTH_RELEASE_STEPS));
+  endtask
+
+  // SPLICE IN THE GRANT CYCLE
+  // An exchange of queue 7 is migrated onto a queue whose head frame waits for room in the
+  // output stage, and frames of it park. The drain acknowledge is raised at a planned clk_reg
+  // edge, the fabric is released a swept number of cycles after it, and a frame of the queue's
+  // own exchange is looked up at a swept cycle behind the splice. The grant of the head then
+  // meets the splice while the descriptor RAM is busy. With two items the second one is still
+  // arriving. Every frame must leave, and the port that parked them must go on admitting frames.
+  localparam int SPLICE_RELEASE_STEPS = 3;
+  localparam int SPLICE_FIRST_HEADER = 2;
+  localparam int SPLICE_HEADER_STEPS = 4;
+  localparam int SPLICE_REQUEST_PHASE = 2;     // of four, away from the core clock edge
+  localparam int SPLICE_REQUEST_PHASES = 4;
+  localparam int SPLICE_QUIET_CYCLES = 1500;
+  localparam int SPLICE_RING_FRAMES = 5;      // 335 slots, more than a ring
+  localparam int SPLICE_LOST_EVENTS [3] = '{EV_DROP_SOF0, EV_PARK_DROP0, EV_ABORT_RING0};
+
+  task automatic rob_splice_case(bit two_items);
+    string     name = two_items ? "splice in the grant cycle, two frames" : "splice in the grant cycle, one frame";
+    int        queue = two_items ? 6 : 2;
+    bit        parked_port = two_items ? 1'b1 : 1'b0;
+    int        parked_words [$];
+    bit [39:0] current;
+    bit [39:0] filler;
+    int        id [$];
+    int        later [$];
+    int        steps = 0;
+    int        wrong = 0;
+
+    if (two_items) parked_words = '{12, 6, 9};
+    else parked_words = '{3, 3, 3, 3};
+    rob_case_start(name, two_items ? 64'h5EA5_0A11_0000_0004 : 64'h5EA5_0A11_0000_0003, 4.0e5);
+    for (int release_cycle = 0; release_cycle < SPLICE_RELEASE_STEPS && wrong == 0; release_cycle++) begin
+      for (int header = SPLICE_FIRST_HEADER; header < SPLICE_FIRST_HEADER + SPLICE_HEADER_STEPS && wrong == 0;
+           header++) begin
+        bit [39:0] moving;
+        int        slot;
+        int        head;
+        int        behind;
+        int        stuck = 0;
+        int        missing = 0;
+        bit [31:0] lost [2];
+        bit [31:0] count;
+        longint    request;
+        realtime   request_time;
+        bit        good = 1'b1;
+        int        errors_before = error_count;
+        string     step_name = $sformatf("%s, header at +%0d and fabric released at +%0d", name, header, release_cycle);
+
+        if (steps == 0) begin
+          current = fresh_key();
+          filler = fresh_key();
+          install(current, queue);
+          install(filler, 3);
+        end
+        moving = fresh_key();
+        install(moving, 7);
+        wait_quiet(30);
+        id.delete();
+        later.delete();
+
+        // Migration onto the queue, frames parked
+        migrate(moving, queue, slot);
+        wait_marker(slot);
+        foreach (parked_words[index]) begin
+          id.push_back(send_data(parked_port, moving, parked_words[index], 4));
+          rob_expect(id[$], queue, REASON_NONE);
+        end
+        wait_ports_idle();
+
+        // The 30-word frame fills the output stage, and the head of the queue waits behind it
+        ready_mode = READY_LOW;
+        id.push_back(send_data(1'b0, filler, 30, 4));
+        rob_expect(id[$], 3, REASON_NONE);
+        head = send_data(1'b0, current, 3, 4);
+        id.push_back(head);
+        rob_expect(head, queue, REASON_NONE);
+        if (two_items) begin
+          while (!frames[head].sent || frames[head].header_time == 0.0) @(posedge clk_core);
+          core_cycles(12);
+          id.push_back(send_data(1'b1, current, 120, 4));
+          rob_expect(id[$], queue, REASON_NONE);
+          while (frames[id[$]].header_time == 0.0) @(posedge clk_core);
+        end
+        wait_port_idle(1'b0);
+        core_cycles(20);
+
+        // Acknowledge at a planned edge, a frame of the queue behind it, and the fabric released
+        behind = make_frame(1'b0, current, RCTL_FCP_DATA, 3);
+        id.push_back(behind);
+        rob_expect(behind, queue, REASON_NONE);
+        @(posedge clk_mac);
+        request_time = rob_request_time($realtime + 60.0, SPLICE_REQUEST_PHASE, SPLICE_REQUEST_PHASES);
+        rob_header_at(behind, request_time + real'(header) * core_edge_step);
+        while ($realtime < request_time - 0.6 * reg_period) @(posedge clk_core);
+        fork
+          drain_acknowledge(slot);
+        join_none
+        @(negedge clk_reg);
+        request = core_cycle;
+        while (core_cycle < request + release_cycle) @(posedge clk_core);
+        ready_mode = READY_HIGH;
+
+        // Every frame out, with a watchdog
+        wait_ports_idle();
+        rob_wait_frames(id, SPLICE_QUIET_CYCLES);
+        while (register_busy) @(posedge clk_reg);
+        migration_done(slot);
+        foreach (id[index]) begin
+          if (frames[id[index]].delivered) good &= rob_check(step_name, id[index]);
+          else stuck++;
+        end
+        if (stuck > 0) begin
+          fail($sformatf("%s: queue %0d stopped sending after the splice, %0d of %0d frames still in the block after %0d quiet cycles",
+                         step_name, queue, stuck, id.size(), SPLICE_QUIET_CYCLES));
+          good = 1'b0;
+        end
+
+        // The port that parked still admits frames, at line rate and past a whole ring
+        for (int reading = 0; reading < 2; reading++) begin
+          lost[reading] = 0;
+          foreach (SPLICE_LOST_EVENTS[index]) begin
+            reg_read(ADDR_COUNTER + 12'(SPLICE_LOST_EVENTS[index] + parked_port), count);
+            lost[reading] += count;
+          end
+          if (reading == 0) begin
+            for (int index = 0; index < SPLICE_RING_FRAMES; index++) begin
+              later.push_back(send_data(parked_port, filler, MOST_WORDS, 4));
+              rob_expect(later[$], 3, REASON_NONE);
+            end
+            wait_ports_idle();
+            rob_wait_frames(later, 400);
+          end
+        end
+        foreach (later[index]) begin
+          if (frames[later[index]].delivered) good &= rob_check(step_name, later[index]);
+          else missing++;
+        end
+        if (missing > 0 || lost[1] != lost[0]) begin
+          fail($sformatf("%s: port %0d no longer admits frames, %0d of %0d full-size frames lost, %0d dropped or aborted",
+                         step_name, parked_port, missing, SPLICE_RING_FRAMES, lost[1] - lost[0]));
+          good = 1'b0;
+        end
+
+        steps++;
+        if (!good || error_count != errors_before) begin
+          wrong++;
+          rob_forget_stuck(step_name);
+        end
+      end
+    end
+
+    // A block that stopped is reset, so that the next case starts clean
+    if (wrong > 0) power_up();
+    rob_case_end(name, $sformatf("%0d of %0d steps run", steps, SPLICE_RELEASE_STEPS * SPLICE_HEADER_STEPS));
+  endtask
+
+  // WRITERS WITH NO GAP
+  // Both ports send data frames of installed exchanges with no gap, so that each frame writer
+  // takes a word in 12 of about 13 core cycles and the two meet on the banks. Most frames have
+  // 6 words, which puts the last word of a frame and the first word of the next one in the
+  // same bank. Each run starts from a reset, the same MAC phase and a random state of its own.
+  // The lengths and keys come from a generator of their own, because the MAC drivers draw
+  // from the bench's generator in an order that the simulator chooses. The two random states
+  // give traffic in which port 0 takes the bank of port 1's oldest queued word in several
+  // cycles close together, early in the run. Every word must reach the fabric, and frames
+  // dropped at SOF must be counted.
+  localparam int  WRITERS_RUNS = 2;
+  localparam real WRITERS_US = 20.0;
+  localparam int  WRITERS_SIX_WORDS = 70;     // percent
+  localparam bit [63:0] WRITERS_SEEDS [WRITERS_RUNS] = '{64'h5EA5_0A11_0000_0065, 64'h5EA5_0A11_0000_0029};
+
+  bit [63:0] rob_writers_random;
+
+  function automatic int rob_writers_below(int limit);
+    rob_writers_random ^= rob_writers_random << 13;
+    rob_writers_random ^= rob_writers_random >> 7;
+    rob_writers_random ^= rob_writers_random << 17;
+    return int'(rob_writers_random % 64'(limit));
+  endfunction
+
+  task automatic rob_writers_case();
+    string name = "writers with no gap";
+    int    sent = 0;
+    int    wrong = 0;
+
+    rob_case_start(name, 64'h5EA5_0A11_0000_0006, 2.0e5 + real'(WRITERS_RUNS) * WRITERS_US * 1.0e3);
+    for (int run = 0; run < WRITERS_RUNS && error_count == rob_errors_before; run++) begin
+      bit [39:0] keys [4];
+      realtime   start;
+      int        first;
+
+      if (run > 0) power_up();
+      for (int index = 0; index < 4; index++) begin
+        keys[index] = fresh_key();
+        install(keys[index], 2 * index);
+      end
+      wait_quiet(30);
+
+      drops_allowed = 1'b1;
+      rob_align(0, 1);
+      rob_writers_random = WRITERS_SEEDS[run];
+      first = frame_count;
+      start = $realtime;
+      while ($realtime - start < WRITERS_US * 1.0e3 && error_count == rob_errors_before) begin
+        for (int port = 0; port < 2; port++) begin
+          if (mac_queue[port].size() < 2) begin
+            int key = rob_writers_below(4);
+            int words = (rob_writers_below(100) < WRITERS_SIX_WORDS) ? 6 : 3 + rob_writers_below(10);
+            int id = send_data(bit'(port), keys[key], words, 0);
+
+            rob_expect(id, exchange_owner[frames[id].key], REASON_NONE);
+          end
+        end
+        @(posedge clk_mac);
+      end
+      drops_allowed = 1'b0;
+      wait_ports_idle();
+      wait_drained(100, 5000);
+      for (int id = first; id < frame_count && wrong == 0; id++) begin
+        if (rob_left.exists(id) && !rob_check($sformatf("%s, run %0d", name, run), id)) wrong++;
+      end
+      sent += frame_count - first;
+      check_all_delivered();
+      check_accounting(1'b1);
+    end
+    rob_case_end(name, $sformatf("%0d frames sent%s", sent, wrong > 0 ? ", the first wrong one is named above" : ""),
+                 1'b1);
+  endtask
+
+  // ALL CASES
+  // The writers case goes last, because the RTL's own assertion on the write queue ends the run.
+  task automatic run_fix_rob();
+    rob_reason_case();
+    rob_length_case();
+    rob_splice_case(1'b0);
+    rob_splice_case(1'b1);
+    rob_writers_case();
+  endtask
--- a/tb/bench_fix_reset.svh
+++ b/tb/bench_fix_reset.svh
@@ -0,0 +1,284 @@
+  // RESETS OF ONE DOMAIN DURING A CROSSING
+  localparam int HEADER_PHASES = 4;            // core phases of the SOF edge
+  localparam int HEADER_OFFSETS = 4;           // reset 29 to 36 ns after the SOF edge
+  localparam real HEADER_SPAN_NS = 7.0;
+  localparam int START_LEADS = 11;             // 17 ns before to 3 ns after the start edge
+  localparam int ANSWER_OFFSETS = 20;          // 21.5 to 78.5 ns after the request edge
+  localparam int SPARE_QUEUE = 5;
+
+  // Frames and accesses left over from earlier runs are lost with the resets.
+  task automatic fix_reset_start();
+    for (int id = checked_from; id < frame_count; id++) begin
+      if (!frames[id].delivered) excuse_frame(id, 1'b0);
+    end
+    background_on = 1'b0;
+    wait_ports_idle();
+    ready_mode = READY_HIGH;
+    drops_allowed = 1'b0;
+    test_mode = 1'b0;
+    answer_timed = 1'b0;
+    host_reset = 1'b0;
+    power_up();
+  endtask
+
+  function automatic string entry_text(bit [31:0] result);
+    return $sformatf("%08h (hit %b, refused %b, state %0d, owner %0d, target %0d)", result, result[0], result[1],
+                     result[7:6], result[11:8], result[15:12]);
+  endfunction
+
+  task automatic expect_slots_free(string name);
+    bit [31:0] status;
+
+    reg_read(ADDR_STATUS, status);
+    if (status[19:16] != 4'h0) fail($sformatf("%s: STATUS %08h, migration slots %04b still busy", name, status, status[19:16]));
+  endtask
+
+  // Take back an entry that a case created, whatever state the block left it in.
+  task automatic clear_entry(bit [39:0] key);
+    bit [31:0] result;
+    bit        error;
+
+    read_entry(key, result);
+    if (result[0] && result[7:6] == STATE_ACTIVE) begin
+      command(FW_RETIRE, key, 0, error);
+      wait_quiet(40);
+      core_cycles(40);
+    end
+    forget(key);
+  endtask
+
+  // MAC RESET WHILE A HEADER CROSSES
+  // The EOF word of a header-only FCP_CMND is taken two MAC cycles after its SOF and read by the
+  // parser more than two core cycles later, so a MAC reset that falls up to 36.0 ns after the SOF
+  // (at 115 MHz) always loses it. The parser has read the SOF by then and aborts the frame, and a
+  // frame lost without a count is also accepted. Whatever the parser took of the header, the
+  // frame allocates nothing. A real FCP_CMND of the key with OX_ID 0 follows, and it must allocate.
+  task automatic mac_reset_in_header(bit [39:0] key, int owner, int phase, real offset, output bit hit);
+    bit [39:0] stray = {key[39:16], 16'h0000};
+    int        errors_before = error_count;
+    int        cut;
+    int        renewed;
+    int        aborted;
+    string     name = $sformatf("MAC reset %0.1f ns after the SOF of an FCP_CMND header, phase %0d", offset, phase);
+
+    read_statistics();
+    block_restart();
+    cut = make_frame(1'b1, key, RCTL_FCP_CMND, 3);
+    frames[cut].optional = 1'b1;
+    frames[cut].doomed = 1'b1;
+    align_eof(1, (real'(phase) + 0.5) * core_edge_step / real'(HEADER_PHASES));
+    @(negedge clk_mac);
+    mac_queue[1].push_back(cut);
+    while (frames[cut].sof_time == 0.0) @(negedge clk_mac);
+    #(frames[cut].sof_time + offset - $realtime);
+    rst_mac_n = 1'b0;
+    #(MAC_RESET_NS);
+    rst_mac_n = 1'b1;
+
+    // First SOF that the port must take is at the third MAC edge after the release
+    repeat (2) @(posedge clk_mac);
+    renewed = make_frame(1'b1, stray, RCTL_FCP_CMND, 3);
+    mac_queue[1].push_back(renewed);
+    wait_delivered(renewed, 2000);
+    wait_quiet(100);
+
+    read_statistics();
+    aborted = moved(EV_ABORT_OPEN1);
+    if (moved(EV_ALLOCATE) != 1) begin
+      fail($sformatf("%s: EV_ALLOCATE moved by %0d, expected 1 for the FCP_CMND of %010h alone", name,
+                     moved(EV_ALLOCATE), stray));
+    end
+    if (moved(EV_RETIRE) != 0 || moved(EV_SPLICE) != 0) begin
+      fail($sformatf("%s: EV_RETIRE moved by %0d and EV_SPLICE by %0d, expected 0", name, moved(EV_RETIRE),
+                     moved(EV_SPLICE)));
+    end
+    if (aborted > 1 || moved(EV_RX_FRAME1) != 1 + aborted || moved(EV_TX_ABORTED) != aborted ||
+        moved(EV_TX_FRAME) != 1 || moved(EV_DROP_SOF1) != 0) begin
+      fail($sformatf("%s: port 1 admitted %0d, aborted %0d, dropped %0d, and %0d sent, %0d aborted popped", name,
+                     moved(EV_RX_FRAME1), aborted, moved(EV_DROP_SOF1), moved(EV_TX_FRAME), moved(EV_TX_ABORTED)));
+    end
+    expect_owner(name, key, owner);
+    expect_slots_free(name);
+    clear_entry(stray);
+    hit = error_count != errors_before;
+    if (hit) $display("BENCH FAIL %s: the cut header allocated or retired an entry", name);
+  endtask
+
+  task automatic run_mac_reset_in_header();
+    bit [39:0] key = fresh_key();
+    int        hits = 0;
+
+    note("MAC resets while an FCP_CMND header crosses the FIFO");
+    while (key[15:0] == 16'h0000 || set_entries[set_of({key[39:16], 16'h0000})] > 1) key = fresh_key();
+    install(key, 3);
+    for (int phase = 0; phase < HEADER_PHASES; phase++) begin
+      for (int step = 0; step < HEADER_OFFSETS; step++) begin
+        bit  hit;
+        real latest = 2.0 * mac_period + 2.0 * core_period - 0.2;
+
+        mac_reset_in_header(key, 3, phase, latest - HEADER_SPAN_NS * real'(HEADER_OFFSETS - 1 - step) /
+                            real'(HEADER_OFFSETS - 1), hit);
+        hits += hit ? 1 : 0;
+      end
+    end
+    $display("BENCH MAC reset in an FCP_CMND header: %0d of %0d placements failed", hits,
+             HEADER_PHASES * HEADER_OFFSETS);
+  endtask
+
+  // REGISTER RESET AT THE START OF A COMMAND
+  // The retire is written to CMD_OP, and rst_reg_n falls shortly before the core edge that would
+  // start it, the third core edge after the clk_reg edge that takes the request. The core either
+  // drops the access or carries out the retire as written. Nothing else may change.
+  task automatic register_reset_at_start(bit [39:0] key, int owner, real lead, output bit carried_out);
+    bit [31:0] scratch = 32'hA5C3_0000 + 32'($rtoi(lead * 10.0) & 16'hFFFF);
+    bit [31:0] earlier;
+    bit [31:0] later;
+    bit        error;
+    int        errors_before = error_count;
+    string     name = $sformatf("register reset %0.1f ns before the start of a retire", lead);
+
+    reg_write_value(ADDR_SCRATCH, scratch);
+    command(FW_READ, key, SPARE_QUEUE, error);
+    earlier = last_result;
+    read_statistics();
+    block_restart();
+    reg_cycles(8);
+
+    fork
+      begin
+        bit [31:0] ignored;
+
+        register_access(1'b1, ADDR_CMD_OP, {29'h0, FW_RETIRE}, ignored, error);
+      end
+      begin
+        @(posedge reg_req);
+        @(posedge clk_reg);
+        @(posedge clk_core);
+        #(2.0 * core_edge_step - lead);
+        host_reset = 1'b1;
+        rst_reg_n = 1'b0;
+        #(REG_RESET_NS);
+        rst_reg_n = 1'b1;
+      end
+    join
+    reg_req = 1'b0;
+    host_reset = 1'b0;
+    register_busy = 1'b0;
+
+    // The first access after the release
+    reg_read(ADDR_CMD_RESULT, later);
+    wait_quiet(100);
+    read_statistics();
+    carried_out = later != earlier;
+    if (carried_out && (later[1:0] != 2'b01 || later[7:6] != STATE_RETIRING || int'(later[11:8]) != owner ||
+                        later[15:12] != QUEUE_EXCEPTION)) begin
+      fail($sformatf("%s: CMD_RESULT %s, expected %08h as before or the retire of %010h", name, entry_text(later),
+                     earlier, key));
+    end
+    if (moved(EV_RETIRE) != int'(carried_out) || moved(EV_SPLICE) != int'(carried_out)) begin
+      fail($sformatf("%s: EV_RETIRE moved by %0d and EV_SPLICE by %0d, CMD_RESULT %08h", name, moved(EV_RETIRE),
+                     moved(EV_SPLICE), later));
+    end
+    if (moved(EV_MIGRATE) != 0 || moved(EV_ALLOCATE) != 0 || moved(EV_ACK_REFUSED) != 0) begin
+      fail($sformatf("%s: EV_MIGRATE moved by %0d, EV_ALLOCATE by %0d, EV_ACK_REFUSED by %0d", name,
+                     moved(EV_MIGRATE), moved(EV_ALLOCATE), moved(EV_ACK_REFUSED)));
+    end
+
+    // Registers that a write with a cleared address or data would reach
+    expect_register(ADDR_SCRATCH, scratch);
+    expect_register(ADDR_CMD_SID, {8'h00, key[39:16]});
+    expect_register(ADDR_CMD_OXID, {16'h0000, key[15:0]});
+    expect_register(ADDR_CMD_ARG, SPARE_QUEUE);
+    expect_slots_free(name);
+    if (carried_out) begin
+      expect_gone(name, key);
+      forget(key);
+      install(key, owner);
+    end else begin
+      expect_owner(name, key, owner);
+    end
+    if (error_count != errors_before) $display("BENCH FAIL %s: the access changed more than the retire written", name);
+  endtask
+
+  task automatic run_register_reset_at_start();
+    bit [39:0] key = fresh_key();
+    int        carried = 0;
+
+    note("register resets at the start of a retire command");
+    install(key, 2);
+    for (int step = 0; step < START_LEADS; step++) begin
+      bit  carried_out;
+      real lead = 2.0 * core_edge_step - 0.4 - real'(step) * (2.0 * core_edge_step + 2.6) / real'(START_LEADS - 1);
+
+      register_reset_at_start(key, 2, lead, carried_out);
+      carried += carried_out ? 1 : 0;
+    end
+    $display("BENCH register reset at a command start: %0d of %0d retires carried out, the rest dropped", carried,
+             START_LEADS);
+  endtask
+
+  // CORE RESET WHILE AN ANSWER CROSSES
+  realtime ack_rise_time = 0.0;
+
+  always @(posedge reg_ack) ack_rise_time = $realtime;
+
+  // An ID read is in flight when rst_core_n falls. Its answer either reached the register side
+  // before, or the read is carried out again after the core reset, so it returns the ID in
+  // every placement. The offsets stay clear of the clk_reg edges, because a reset in the same
+  // time step as the edge that takes the answer leaves the outcome to the order of events.
+  task automatic core_reset_at_answer(real offset, output bit repeated);
+    bit [31:0] value;
+    bit        error;
+    realtime   asserted = 0.0;
+
+    reg_cycles(8);
+    fork
+      register_access(1'b0, ADDR_ID, 32'h0, value, error);
+      begin
+        @(posedge reg_req);
+        @(posedge clk_reg);
+        #(offset);
+        asserted = $realtime;
+        rst_core_n = 1'b0;
+        #(CORE_RESET_NS);
+        rst_core_n = 1'b1;
+      end
+    join
+    repeated = ack_rise_time > asserted;
+    if (value != ID_VALUE || error) begin
+      fail($sformatf("core reset %0.1f ns after the request edge: ID read answered %08h with reg_error %b%s", offset,
+                     value, error, repeated ? " after the reset" : ""));
+      $display("BENCH FAIL core reset %0.1f ns after the request edge: a read answer was lost or cleared", offset);
+    end
+    wait_sweep_done();
+  endtask
+
+  task automatic run_core_reset_at_answer();
+    int repeats = 0;
+
+    note("core resets while a read answer crosses");
+    for (int id = checked_from; id < frame_count; id++) begin
+      if (!frames[id].delivered) excuse_frame(id, 1'b0);
+    end
+    port_open[0] = 1'b0;
+    port_open[1] = 1'b0;
+    for (int step = 0; step < ANSWER_OFFSETS; step++) begin
+      bit repeated;
+
+      core_reset_at_answer(21.5 + 3.0 * real'(step), repeated);
+      repeats += repeated ? 1 : 0;
+    end
+    after_core_reset();
+    $display("BENCH core reset at a read answer: %0d of %0d reads carried out again", repeats, ANSWER_OFFSETS);
+  endtask
+
+  task automatic run_fix_reset();
+    run_limit_ns = $realtime + 1.5e6;
+    fix_reset_start();
+    run_mac_reset_in_header();
+    run_register_reset_at_start();
+    run_core_reset_at_answer();
+    wait_drained(100);
+    check_all_delivered();
+    check_accounting();
+  endtask
