  // START AND ACCOUNTING
  int optional_sent [2];

  task automatic power_up();
    #0.001;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_cycles(2);
    checking = 1'b1;
    reg_cycles(6);
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    settle_after_reset();
  endtask

  // Wait out the sweep, learn the queue count and take the counters as they stand.
  task automatic settle_after_reset();
    bit [31:0] value;

    reg_read(ADDR_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
    wait_sweep_done();
    reg_read(ADDR_STATUS, value);
    queue_count = int'(value[11:8]);
    if (queue_count < 4 || queue_count > MAX_QUEUES) begin
      fail($sformatf("STATUS gives %0d queues", queue_count));
      queue_count = 8;
    end
    exchange_state.delete();
    exchange_owner.delete();
    exchange_sequence.delete();
    key_epoch.delete();
    for (int set = 0; set < SETS; set++) set_entries[set] = 0;
    for (int slot = 0; slot < MSLOTS; slot++) migrations[slot].active = 1'b0;
    migration_slot_of.delete();
    statistics_baseline();
    clear_tallies();
    port_open[0] = 1'b1;
    port_open[1] = 1'b1;
  endtask

  function automatic void clear_tallies();
    for (int event_number = 0; event_number < EVENTS; event_number++) expected_events[event_number] = 0;
    events_exact = 1'b1;
    delivered_frames = 0;
    delivered_markers = 0;
    for (int queue = 0; queue < 16; queue++) delivered_per_queue[queue] = 0;
    for (int port = 0; port < 2; port++) begin
      offered[port] = 0;
      optional_sent[port] = 0;
      cut_frames[port] = 0;
      delivered_per_port[port] = 0;
      crc_delivered[port] = 0;
    end
  endfunction

  // Every offered frame is delivered once, dropped and counted, or aborted and counted.
  task automatic check_accounting(input bit drops_expected = 1'b0);
    int admitted = 0;

    read_statistics();
    for (int port = 0; port < 2; port++) begin
      int seen = counted(EV_RX_FRAME0 + port) + counted(EV_DROP_SOF0 + port) + counted(EV_PARK_DROP0 + port);

      admitted += counted(EV_RX_FRAME0 + port);
      if (seen < offered[port] || seen > offered[port] + optional_sent[port]) begin
        fail($sformatf("port %0d: %0d frames offered (%0d more may vanish), counters see %0d (%0d admitted, %0d dropped, %0d park drops)",
                       port, offered[port], optional_sent[port], seen, counted(EV_RX_FRAME0 + port),
                       counted(EV_DROP_SOF0 + port), counted(EV_PARK_DROP0 + port)));
      end
      if (delivered_per_port[port] > counted(EV_RX_FRAME0 + port)) begin
        fail($sformatf("port %0d: %0d frames delivered but %0d admitted", port, delivered_per_port[port],
                       counted(EV_RX_FRAME0 + port)));
      end
      if (!drops_expected && (counted(EV_DROP_SOF0 + port) != 0 || counted(EV_PARK_DROP0 + port) != 0)) begin
        fail($sformatf("port %0d dropped %0d frames at SOF and %0d for a parked ring", port,
                       counted(EV_DROP_SOF0 + port), counted(EV_PARK_DROP0 + port)));
      end
      if (counted(EV_CRC_ERROR0 + port) < crc_delivered[port]) begin
        fail($sformatf("port %0d: %0d CRC errors delivered, %0d counted", port, crc_delivered[port],
                       counted(EV_CRC_ERROR0 + port)));
      end
    end
    if (admitted != counted(EV_TX_FRAME) + counted(EV_TX_ABORTED)) begin
      fail($sformatf("%0d frames admitted, but %0d counted as sent and %0d as aborted", admitted, counted(EV_TX_FRAME),
                     counted(EV_TX_ABORTED)));
    end
    if (counted(EV_TX_FRAME) != delivered_frames) begin
      fail($sformatf("%0d frames delivered, %0d counted as sent", delivered_frames, counted(EV_TX_FRAME)));
    end
    // A frame cut by ring overflow and then at the MAC side is counted in both abort counters.
    begin
      int ring_aborts = counted(EV_ABORT_RING0) + counted(EV_ABORT_RING1);
      int open_aborts = counted(EV_ABORT_OPEN0) + counted(EV_ABORT_OPEN1);

      if (ring_aborts + open_aborts < counted(EV_TX_ABORTED) || open_aborts > counted(EV_TX_ABORTED) ||
          ring_aborts > counted(EV_TX_ABORTED)) begin
        fail($sformatf("ring aborts %0d and %0d and open aborts %0d and %0d do not match %0d popped aborted frames",
                       counted(EV_ABORT_RING0), counted(EV_ABORT_RING1), counted(EV_ABORT_OPEN0),
                       counted(EV_ABORT_OPEN1), counted(EV_TX_ABORTED)));
      end
    end
    if (counted(EV_TX_MARKER) != delivered_markers) begin
      fail($sformatf("%0d drain markers delivered, %0d counted", delivered_markers, counted(EV_TX_MARKER)));
    end
    if (queue_now[15] - queue_base[15] != counted(EV_TX_EXCEPTION)) begin
      fail($sformatf("QUEUE_FRAMES 15 gives %0d, EV_TX_EXCEPTION %0d", queue_now[15] - queue_base[15],
                     counted(EV_TX_EXCEPTION)));
    end
    for (int queue = 0; queue < 16; queue++) begin
      if ((queue < queue_count || queue == 15) && queue_now[queue] - queue_base[queue] != delivered_per_queue[queue]) begin
        fail($sformatf("queue %0d: %0d frames delivered, QUEUE_FRAMES gives %0d", queue, delivered_per_queue[queue],
                       queue_now[queue] - queue_base[queue]));
      end
    end
    if (events_exact && !drops_expected && optional_sent[0] == 0 && optional_sent[1] == 0) begin
      int checked [] = '{EV_CRC_ERROR0, EV_CRC_ERROR1, EV_UNKNOWN, EV_MISS, EV_SET_FULL, EV_ALLOCATE, EV_RETIRE,
                         EV_ACK_REFUSED, EV_MIGRATE, EV_SPLICE};

      foreach (checked[index]) begin
        if (counted(checked[index]) != expected_events[checked[index]]) begin
          fail($sformatf("counter %0d reads %0d, expected %0d", checked[index], counted(checked[index]),
                         expected_events[checked[index]]));
        end
      end
    end
    $display("BENCH counters: admitted %0d %0d, dropped %0d %0d, park drops %0d %0d, ring aborts %0d %0d, open aborts %0d %0d, popped aborted %0d",
             counted(EV_RX_FRAME0), counted(EV_RX_FRAME1), counted(EV_DROP_SOF0), counted(EV_DROP_SOF1),
             counted(EV_PARK_DROP0), counted(EV_PARK_DROP1), counted(EV_ABORT_RING0), counted(EV_ABORT_RING1),
             counted(EV_ABORT_OPEN0), counted(EV_ABORT_OPEN1), counted(EV_TX_ABORTED));
  endtask

  // KEYS
  int key_serial = 0;

  // A new key in a set with room to spare, so that allocations in random traffic never find a full set.
  function automatic bit [39:0] fresh_key(int most_in_set = 2);
    bit [39:0] key;

    do begin
      key_serial++;
      key = {8'h40 + 8'(key_serial >> 16), 16'(key_serial), 16'(mix(64'(key_serial))) };
    end while (set_entries[set_of(key)] > most_in_set - 1 || state_of(key) != XCH_NONE);
    return key;
  endfunction

  // WORKLOAD
  // Both ports at the line-rate envelope: new exchanges by FCP_CMND, then data, transfer-ready
  // and response frames of known exchanges, with a few misses, unknown types and CRC errors.
  bit [39:0] active_keys [$];
  bit [39:0] waiting_keys [$];

  function automatic int workload_length();
    int pick = random_below(100);

    if (pick < 35) return 3;
    if (pick < 60) return random_range(4, 24);
    if (pick < 80) return random_range(25, 200);
    return random_range(201, MOST_WORDS);
  endfunction

  function automatic void workload_frame(bit port);
    int        pick = random_below(1000);
    int        id;
    bit [39:0] key;

    // Exchanges become usable once their FCP_CMND has been delivered.
    for (int index = 0; index < waiting_keys.size(); index++) begin
      if (exchange_owner.exists(waiting_keys[index]) && exchange_owner[waiting_keys[index]] >= 0) begin
        active_keys.push_back(waiting_keys[index]);
        waiting_keys.delete(index);
        break;
      end
    end

    if (active_keys.size() < 8 || pick < 120) begin
      key = fresh_key();
      id = send_command(port, key);
      waiting_keys.push_back(key);
    end else if (pick < 135) begin
      id = send(port, fresh_key(), RCTL_FCP_DATA, TYPE_FCP, workload_length());
    end else if (pick < 150) begin
      key = active_keys[random_below(active_keys.size())];
      id = send(port, key, 8'h22, 8'h01, workload_length());
    end else if (pick < 160) begin
      key = active_keys[random_below(active_keys.size())];
      id = send(port, key, RCTL_FCP_DATA, TYPE_FCP, workload_length(), 1'b0);
    end else if (pick < 165) begin
      key = fresh_key();
      id = send(port, key, RCTL_FCP_CMND, TYPE_FCP, 8, 1'b0);
    end else if (pick < 300) begin
      key = active_keys[random_below(active_keys.size())];
      id = send(port, key, RCTL_FCP_XFER_RDY, TYPE_FCP, 5);
    end else if (pick < 400) begin
      key = active_keys[random_below(active_keys.size())];
      id = send(port, key, RCTL_FCP_RSP, TYPE_FCP, random_range(4, 16));
    end else begin
      key = active_keys[random_below(active_keys.size())];
      id = send(port, key, RCTL_FCP_DATA, TYPE_FCP, workload_length());
    end
    if (chance(10)) frames[id].gap = random_range(5, 12);
    if (chance(3) && frames[id].words > 4) begin
      frames[id].pause_at = random_range(0, frames[id].words - 2);
      frames[id].pause_cycles = random_range(1, 3);
    end
  endfunction

  task automatic run_workload();
    longint start;
    longint workload_words;
    longint workload_cycles;
    int     frames_before;

    run_limit_ns = 1.0e6;
    power_up();
    for (int index = 0; index < 8; index++) begin
      bit [39:0] key = fresh_key();

      install(key, index % queue_count);
      active_keys.push_back(key);
    end
    ready_mode = READY_RANDOM;
    if (!$value$plusargs("ready_low=%d", ready_low_percent)) ready_low_percent = 1;
    start = core_cycle;
    while (core_cycle - start < 40000) begin
      for (int port = 0; port < 2; port++) begin
        if (mac_queue[port].size() < 2) workload_frame(port);
      end
      @(posedge clk_mac);
    end
    wait_drained();
    workload_words = delivered_words;
    workload_cycles = core_cycle - start;
    frames_before = delivered_frames;
    check_rings_empty(active_keys);
    check_all_delivered();
    check_accounting();
    $display("FIGURE workload_frames %0d", frames_before);
    $display("FIGURE workload_words_per_cycle %0.3f", real'(workload_words) / real'(workload_cycles));
  endtask

  // HELPERS
  task automatic wait_delivered(int id, int most_cycles = 20000);
    longint start = core_cycle;

    while (!frames[id].delivered && core_cycle - start < most_cycles) @(posedge clk_core);
    if (!frames[id].delivered) fail($sformatf("%s not delivered within %0d cycles", frame_name(id), most_cycles));
  endtask

  task automatic wait_quiet(int cycles);
    wait_ports_idle();
    while (core_cycle - last_beat_cycle < cycles) @(posedge clk_core);
  endtask

  task automatic wait_marker(int slot, int most_cycles = 5000);
    longint start = core_cycle;

    if (slot < 0) return;
    while (!migrations[slot].marker_seen && core_cycle - start < most_cycles) @(posedge clk_core);
    if (!migrations[slot].marker_seen) fail($sformatf("drain marker of slot %0d never left", slot));
  endtask

  // Both ports start a frame at the same MAC edge, so that their headers meet at the lookup.
  task automatic send_together(int first, int second);
    wait_ports_idle();
    @(negedge clk_mac);
    mac_queue[0].push_back(first);
    mac_queue[1].push_back(second);
  endtask

  function automatic int make_frame(bit port, bit [39:0] key, bit [7:0] r_ctl, int words, bit crc_ok = 1'b1);
    return new_frame(port, key, r_ctl, TYPE_FCP, words, crc_ok);
  endfunction

  bit command_done = 1'b0;

  // Of an equal-hash pair of FCP_CMNDs only the first in lookup order may take the last free way.
  int pair_winners = 0;
  int pair_losers = 0;

  function automatic void pair_outcome(int id, int queue, int reason);
    bit [39:0] key = frames[id].key;

    if (reason == REASON_NONE && queue < queue_count) begin
      pair_winners++;
      exchange_state[key] = XCH_ACTIVE;
      exchange_owner[key] = queue;
    end else if (reason == REASON_FULL && queue == 15) begin
      pair_losers++;
      exchange_state.delete(key);
    end else begin
      fail($sformatf("%s of an equal-hash pair tagged queue %0d reason %0d", frame_name(id), queue, reason));
    end
  endfunction

  // OVERLOAD
  // Header-only frames with no gap on both ports, every exchange already installed.
  task automatic run_overload(bit one_owner);
    bit [39:0] keys [$];
    bit [39:0] misses [$];
    longint    start;
    real       interval;

    run_limit_ns = 1.2e6;
    power_up();
    for (int index = 0; index < 24; index++) begin
      bit [39:0] key = fresh_key();

      install(key, one_owner ? 2 : index % queue_count);
      keys.push_back(key);
    end
    for (int index = 0; index < 4; index++) misses.push_back(fresh_key());
    wait_quiet(50);

    drops_allowed = 1'b1;
    start = core_cycle;
    while (core_cycle - start < 54000) begin
      if (!interval_open && core_cycle - start >= 2000) interval_open = 1'b1;
      for (int port = 0; port < 2; port++) begin
        if (mac_queue[port].size() < 2) begin
          bit [39:0] key = (!one_owner && chance(10)) ? misses[random_below(misses.size())] : keys[random_below(keys.size())];

          void'(send_data(bit'(port), key, 3, 0));
        end
      end
      @(posedge clk_mac);
    end
    interval_open = 1'b0;
    drops_allowed = 1'b0;
    wait_drained();

    check_rings_empty(keys);
    check_all_delivered();
    check_accounting(1'b1);
    if (counted(EV_DROP_SOF0) == 0 || counted(EV_DROP_SOF1) == 0) fail("overload dropped nothing at SOF");

    interval = (interval_frames > 1) ? real'(interval_last - interval_first) / real'(interval_frames - 1) : 0.0;
    $display("BENCH %0d frame starts in the measured window", interval_frames);
    $display("FIGURE frame_interval_cycles %0.4f", interval);
    if (interval_frames < 1000) fail($sformatf("only %0d frames in the measured window", interval_frames));
    if (interval_frames > 1 && interval_last - interval_first > 2 * (interval_frames - 1) + 2) begin
      fail($sformatf("fabric saw a frame every %0.4f cycles under overload, not every 2.0", interval));
    end
  endtask

  // With the fabric held off, 250 frames per port must all find room in rings that are empty.
  task automatic check_rings_empty(bit [39:0] keys [$]);
    ready_mode = READY_LOW;
    for (int index = 0; index < RING_SLOTS - 6; index++) begin
      void'(send_data(1'b0, keys[random_below(keys.size())], 3, 12));
      void'(send_data(1'b1, keys[random_below(keys.size())], 3, 12));
    end
    wait_ports_idle();
    core_cycles(100);
    ready_mode = READY_HIGH;
    wait_drained();
  endtask

  // LATENCY
  // The MAC clock is stretched once before each frame, so that the edge sampling the last header
  // word falls at a chosen phase of the core clock.
  localparam int LATENCY_STEPS = 64;
  localparam int LATENCY_LIMIT = 9;

  task automatic send_at_phase(int id, int step, int partner = -1);
    realtime now;
    realtime sample;
    realtime phase;
    realtime wanted = (real'(step) + 0.5) * core_edge_step / real'(LATENCY_STEPS);
    realtime shift;

    wait_ports_idle();
    @(posedge clk_mac);
    now = $realtime;
    sample = now + 4.0 * mac_period;
    phase = sample - core_edge_time;
    phase = phase - core_edge_step * $floor(phase / core_edge_step);
    shift = wanted - phase;
    if (shift < 0.0) shift += core_edge_step;
    mac_stretch = shift;
    @(negedge clk_mac);
    mac_queue[frames[id].port].push_back(id);
    if (partner >= 0) mac_queue[frames[partner].port].push_back(partner);
  endtask

  // The last header words must have met the core clock at every step of its period.
  function automatic void check_phase_sweep();
    bit covered [LATENCY_STEPS];
    int missing = 0;

    for (int step = 0; step < LATENCY_STEPS; step++) covered[step] = 1'b0;
    for (int id = 0; id < frame_count; id++) begin
      if (frames[id].measure) begin
        int step = int'($floor(frames[id].header_phase / core_edge_step * real'(LATENCY_STEPS)));

        if (step >= 0 && step < LATENCY_STEPS) covered[step] = 1'b1;
      end
    end
    for (int step = 0; step < LATENCY_STEPS; step++) missing += covered[step] ? 0 : 1;
    if (missing > 0) fail($sformatf("the MAC phase sweep missed %0d of %0d steps of the core period", missing, LATENCY_STEPS));
  endfunction

  // DEPARTURE UNDER CONTENTION
  // Edges are counted as for the steering latency, from the frame's last header word or from
  // its EOF word. Queue number queue_count stands for the exception queue.
  bit [39:0] queue_keys [MAX_QUEUES + 1];

  function automatic int lone_length(int step);
    case (step % 6)
      0: return 5;
      1: return 9;
      2: return 16;
      3: return 33;
      4: return 100;
      default: return MOST_WORDS;
    endcase
  endfunction

  function automatic int pair_length(int step);
    case (step % 6)
      0: return 6;
      1: return 7;
      2: return 8;
      3: return 12;
      4: return 20;
      default: return 41;
    endcase
  endfunction

  function automatic int beats_of(int id);
    return (frames[id].words + 1) / 2;
  endfunction

  function automatic void expect_departure(string name, int id, longint origin, int first, int last);
    int seen_first = int'(frames[id].delivered_cycle - origin);
    int seen_last = int'(frames[id].final_cycle - origin);

    if (!frames[id].delivered || seen_first != first || seen_last != last) begin
      fail($sformatf("%s: %s left at edges %0d to %0d, expected %0d to %0d", name, frame_name(id), seen_first,
                     seen_last, first, last));
    end
  endfunction

  task automatic send_departure_pair(int first, int second, int step);
    send_at_phase(first, step, second);
    wait_delivered(first, 2000);
    wait_delivered(second, 2000);
    core_cycles(12);
  endtask

  task automatic departure_cases(int step);
    int        id;
    int        partner;
    int        leader;
    int        words;
    longint    origin;

    // Lone frame of five words or more
    id = make_frame(bit'(step % 2), queue_keys[step % (queue_count + 1)], RCTL_FCP_DATA, lone_length(step));
    send_at_phase(id, step);
    wait_delivered(id, 2000);
    core_cycles(12);
    expect_departure("lone frame", id, frames[id].eof_cycle, 8, 11 + beats_of(id));

    // Header-only frames on both ports, in either lookup order
    id = make_frame(1'b0, queue_keys[step % (queue_count + 1)], RCTL_FCP_DATA, 3);
    partner = make_frame(1'b1, queue_keys[(step + 4) % (queue_count + 1)], RCTL_FCP_DATA, 3);
    send_departure_pair(id, partner, step);
    leader = (frames[partner].delivered_cycle < frames[id].delivered_cycle) ? partner : id;
    origin = frames[id].header_cycle;
    expect_departure("header-only pair, first", leader, origin, 8, 13);
    expect_departure("header-only pair, second", leader == id ? partner : id, origin, 14, 15);

    // Equal frames with their EOFs at one edge, on two queues
    words = pair_length(step);
    id = make_frame(1'b0, queue_keys[step % (queue_count + 1)], RCTL_FCP_DATA, words);
    partner = make_frame(1'b1, queue_keys[(step + 5) % (queue_count + 1)], RCTL_FCP_DATA, words);
    send_departure_pair(id, partner, step);
    origin = frames[id].eof_cycle;
    if (frames[partner].eof_cycle != origin) fail("EOFs of a pair sampled at different edges");
    expect_departure("equal pair, port 0", id, origin, 8, 11 + beats_of(id));
    expect_departure("equal pair, port 1", partner, origin, 12 + beats_of(id), 11 + 2 * beats_of(id));

    // Equal frames on one queue leave in link order
    id = make_frame(1'b0, queue_keys[(step + 2) % (queue_count + 1)], RCTL_FCP_DATA, words);
    partner = make_frame(1'b1, queue_keys[(step + 2) % (queue_count + 1)], RCTL_FCP_DATA, words);
    send_departure_pair(id, partner, step);
    origin = frames[id].eof_cycle;
    if (frames[id].delivered_cycle < frames[partner].delivered_cycle) begin
      expect_departure("one queue, port 0 linked first", id, origin, 8, 11 + beats_of(id));
      expect_departure("one queue, port 1 behind", partner, origin, 12 + beats_of(id), 11 + 2 * beats_of(id));
    end else begin
      expect_departure("one queue, port 1 linked first", partner, origin, 9, 12 + beats_of(id));
      expect_departure("one queue, port 0 behind", id, origin, 13 + beats_of(id), 12 + 2 * beats_of(id));
    end
  endtask

  task automatic run_latency();
    int worst_step = -1;

    run_limit_ns = 4.0e5;
    power_up();
    for (int queue = 0; queue < queue_count; queue++) begin
      queue_keys[queue] = fresh_key();
      install(queue_keys[queue], queue);
    end
    queue_keys[queue_count] = fresh_key();
    wait_quiet(50);

    for (int step = 0; step < LATENCY_STEPS; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int id;
        int largest_before = latency_largest;

        case (kind)
          0: id = make_frame(1'b0, queue_keys[1], RCTL_FCP_DATA, 3);
          1: id = make_frame(1'b1, queue_keys[queue_count - 1], RCTL_FCP_XFER_RDY, 3);
          default: id = make_frame(bit'(step % 2), fresh_key(), RCTL_FCP_CMND, 3);
        endcase
        frames[id].measure = 1'b1;
        send_at_phase(id, step);
        wait_delivered(id, 2000);
        core_cycles(12);
        if (latency_largest > largest_before && latency_largest > LATENCY_LIMIT) worst_step = step;
      end
      departure_cases(step);
    end
    wait_drained();
    check_all_delivered();
    check_accounting();
    check_phase_sweep();
    $display("BENCH %0d frames measured over %0d phase steps, %0d to %0d cycles", latency_samples, LATENCY_STEPS,
             latency_smallest, latency_largest);
    $display("FIGURE steer_latency_cycles %0d", latency_largest);
    if (latency_samples != 3 * LATENCY_STEPS) fail($sformatf("%0d latency samples", latency_samples));
    if (latency_largest > LATENCY_LIMIT) begin
      fail($sformatf("steering latency %0d cycles, first over the limit at phase step %0d", latency_largest, worst_step));
    end
  endtask

  // MIGRATION
  task automatic expect_entry(bit [39:0] key, bit hit, int state, int owner, int target, int pending = -1);
    bit [31:0] result;

    read_entry(key, result);
    if (result[0] != hit || (hit && (int'(result[7:6]) != state || int'(result[11:8]) != owner ||
                                     int'(result[15:12]) != target || (pending >= 0 && int'(result[25:16]) != pending)))) begin
      fail($sformatf("entry %010h reads hit %b state %0d owner %0d target %0d pending %0d, expected %b %0d %0d %0d %0d",
                     key, result[0], result[7:6], result[11:8], result[15:12], result[25:16], hit, state, owner,
                     target, pending));
    end
  endtask

  task automatic run_migrate();
    bit [39:0] key [12];
    int        slot [5];
    int        id [8];
    bit [31:0] status;
    int        refused_before;

    run_limit_ns = 6.0e5;
    power_up();
    for (int index = 0; index < 12; index++) key[index] = fresh_key();

    // Migration from an empty queue
    note("migration from an empty queue");
    install(key[0], 1);
    wait_quiet(50);
    migrate(key[0], 2, slot[0]);
    wait_marker(slot[0]);
    for (int index = 0; index < 3; index++) id[index] = send_data(bit'(index % 2), key[0], 3 + 40 * index);
    wait_ports_idle();
    core_cycles(200);
    expect_entry(key[0], 1'b1, STATE_MIGRATING, 1, 2, 3);
    reg_read(ADDR_STATUS, status);
    if (status[16 + slot[0]] != 1'b1 || status[20 + slot[0]] != 1'b1) fail($sformatf("STATUS %08h during migration", status));
    drain_acknowledge(slot[0]);
    wait_drained();
    migration_done(slot[0]);
    expect_entry(key[0], 1'b1, STATE_ACTIVE, 2, 2);

    // Two migrations behind one tail
    note("two migrations behind one tail");
    install(key[1], 3);
    install(key[2], 3);
    wait_quiet(50);
    ready_mode = READY_LOW;
    id[0] = send_data(1'b0, key[1], 20);
    wait_ports_idle();
    core_cycles(60);
    migrate(key[1], 4, slot[0]);
    migrate(key[2], 5, slot[1]);
    id[1] = send_data(1'b1, key[1]);
    id[2] = send_data(1'b0, key[2]);
    wait_ports_idle();
    core_cycles(60);
    ready_mode = READY_HIGH;
    wait_marker(slot[0]);
    wait_marker(slot[1]);
    if (!frames[id[0]].delivered || migrations[slot[0]].marker_cycle <= frames[id[0]].delivered_cycle ||
        migrations[slot[1]].marker_cycle <= frames[id[0]].delivered_cycle) begin
      fail("the two markers did not follow the frame that carried them");
    end
    if ((slot[0] < slot[1]) != (migrations[slot[0]].marker_cycle < migrations[slot[1]].marker_cycle)) begin
      fail("markers behind one tail did not leave lowest slot first");
    end
    drain_acknowledge(slot[1]);
    drain_acknowledge(slot[0]);
    wait_drained();
    migration_done(slot[0]);
    migration_done(slot[1]);

    // Frame, marker, frame, marker
    note("frame, marker, frame, marker");
    install(key[3], 6 % queue_count);
    install(key[4], 6 % queue_count);
    install(key[5], 6 % queue_count);
    wait_quiet(50);
    ready_mode = READY_LOW;
    id[0] = send_data(1'b0, key[5], 9);
    wait_ports_idle();
    core_cycles(40);
    migrate(key[3], 7 % queue_count, slot[0]);
    id[1] = send_data(1'b1, key[5], 3);
    wait_ports_idle();
    core_cycles(40);
    migrate(key[4], 0, slot[1]);
    core_cycles(40);
    ready_mode = READY_HIGH;
    wait_marker(slot[0]);
    wait_marker(slot[1]);
    wait_drained();
    if (!(frames[id[0]].delivered_cycle < migrations[slot[0]].marker_cycle &&
          migrations[slot[0]].marker_cycle < frames[id[1]].delivered_cycle &&
          frames[id[1]].delivered_cycle < migrations[slot[1]].marker_cycle)) begin
      fail("frame, marker, frame, marker left out of order");
    end
    drain_acknowledge(slot[0]);
    drain_acknowledge(slot[1]);
    wait_drained();
    migration_done(slot[0]);
    migration_done(slot[1]);

    // Four migrations back to back, the fifth refused
    note("four migrations and a fifth refused");
    for (int index = 0; index < 5; index++) install(key[6 + index], 1);
    wait_quiet(50);
    ready_mode = READY_LOW;
    for (int index = 0; index < 4; index++) migrate(key[6 + index], 2 + index % 3, slot[index]);
    migrate(key[10], 3, slot[4], 1'b1);
    reg_read(ADDR_STATUS, status);
    if (status[19:16] != 4'hF || status[23:20] != 4'h0) fail($sformatf("STATUS %08h with four migrations held", status));

    // An acknowledge before the marker has left is refused
    refused_before = counted(EV_ACK_REFUSED);
    drain_acknowledge(slot[0], 1'b1);
    ready_mode = READY_HIGH;
    for (int index = 0; index < 4; index++) wait_marker(slot[index]);
    reg_read(ADDR_STATUS, status);
    if (status[23:20] != 4'hF) fail($sformatf("STATUS %08h after four markers", status));
    for (int index = 0; index < 4; index++) begin
      drain_acknowledge(slot[index]);
      migration_done(slot[index]);
    end
    drain_acknowledge(slot[0], 1'b1);
    wait_drained();
    reg_read(ADDR_STATUS, status);
    if (status[19:16] != 4'h0) fail($sformatf("STATUS %08h after all acknowledges", status));
    read_statistics();
    if (counted(EV_ACK_REFUSED) - refused_before != 2) fail("refused acknowledges not counted");

    // Early acknowledge with frames queued ahead of the marker
    note("early acknowledge with the fabric held");
    ready_mode = READY_LOW;
    id[0] = send_data(1'b0, key[6], 60);
    wait_ports_idle();
    core_cycles(40);
    migrate(key[6], 1, slot[0]);
    id[1] = send_data(1'b1, key[6], 5);
    id[2] = send(1'b0, key[6], RCTL_FCP_DATA, TYPE_FCP, 3, 1'b0);
    wait_ports_idle();
    core_cycles(40);
    drain_acknowledge(slot[0], 1'b1);
    ready_mode = READY_HIGH;
    wait_marker(slot[0]);
    drain_acknowledge(slot[0]);
    wait_drained();
    migration_done(slot[0]);

    // A second migration, an install and a retire of a moving exchange are refused
    note("commands on a moving exchange");
    ready_mode = READY_LOW;
    id[0] = send_data(1'b0, key[7], 4);
    wait_ports_idle();
    core_cycles(40);
    migrate(key[7], 0, slot[0]);
    migrate(key[7], 1, slot[1], 1'b1);
    install(key[7], 1, 1'b1);
    retire(key[7], 1'b1);

    // Two parked frames in one lookup pair raise the pending count by two
    id[1] = make_frame(1'b0, key[7], RCTL_FCP_DATA, 3);
    id[2] = make_frame(1'b1, key[7], RCTL_FCP_DATA, 3);
    send_together(id[1], id[2]);
    wait_ports_idle();
    core_cycles(40);
    expect_entry(key[7], 1'b1, STATE_MIGRATING, 2 + 1 % 3, 0, 2);
    ready_mode = READY_HIGH;
    wait_marker(slot[0]);
    drain_acknowledge(slot[0]);
    wait_drained();
    migration_done(slot[0]);

    // Install of a key whose earlier frames wait in the exception list
    note("install behind missed frames");
    ready_mode = READY_LOW;
    for (int index = 0; index < 3; index++) id[index] = send_data(bit'(index % 2), key[11], 3 + index);
    wait_ports_idle();
    core_cycles(40);
    command_done = 1'b0;
    fork
      begin
        install(key[11], 4 % queue_count);
        command_done = 1'b1;
      end
    join_none
    core_cycles(300);
    exchange_state[key[11]] = XCH_ACTIVE;
    exchange_owner[key[11]] = 4 % queue_count;
    for (int index = 3; index < 6; index++) id[index] = send_data(bit'(index % 2), key[11], 3);
    wait_ports_idle();
    core_cycles(40);
    ready_mode = READY_HIGH;
    while (!command_done) @(posedge clk_reg);
    wait_drained();
    for (int index = 0; index < 3; index++) begin
      if (frames[id[index]].delivered_cycle > frames[id[3]].delivered_cycle) fail("missed frame left after the install");
    end

    // Retire with frames queued
    note("retire with frames queued");
    ready_mode = READY_LOW;
    for (int index = 0; index < 3; index++) id[index] = send_data(1'b0, key[11], 3 + 10 * index);
    wait_ports_idle();
    core_cycles(40);
    command_done = 1'b0;
    fork
      begin
        retire(key[11]);
        command_done = 1'b1;
      end
    join_none
    core_cycles(300);
    exchange_state[key[11]] = XCH_RETIRING;
    for (int index = 3; index < 5; index++) id[index] = send_data(1'b1, key[11], 3);
    wait_ports_idle();
    core_cycles(40);
    ready_mode = READY_HIGH;
    while (!command_done) @(posedge clk_reg);
    wait_drained();
    exchange_state.delete(key[11]);
    id[5] = send_data(1'b0, key[11], 3);
    wait_drained();
    expect_entry(key[11], 1'b0, 0, 0, 0);

    check_all_delivered();
    check_accounting();
  endtask

  // BACKGROUND TRAFFIC
  bit        background_on = 1'b0;
  bit [1:0]  background_ports = 2'b11;
  int        background_words = MOST_WORDS;
  bit [39:0] background_keys [$];

  initial begin
    forever begin
      @(posedge clk_mac);
      if (background_on && background_keys.size() > 0) begin
        for (int port = 0; port < 2; port++) begin
          if (background_ports[port] && mac_queue[port].size() == 0) begin
            void'(send_data(bit'(port), background_keys[random_below(background_keys.size())],
                            (background_words > 0) ? background_words :
                            (background_words < 0) ? random_range(3, MOST_WORDS) : random_range(3, 12)));
          end
        end
      end
    end
  end

  task automatic install_background(int count, int first_queue);
    background_keys.delete();
    for (int index = 0; index < count; index++) begin
      bit [39:0] key = fresh_key();

      install(key, first_queue + index % (queue_count - first_queue));
      background_keys.push_back(key);
    end
  endtask

  // PARKED RING
  // Line-rate traffic on both ports while a parked frame holds port 0's ring, first with full-size
  // and then with header-only frames.
  localparam real DEADLINE_FULL_US = 7.3;
  localparam real DEADLINE_HEADER_US = 16.7;

  task automatic park_once(input real delay_us, input int words, input real deadline_us, inout int owner,
                           input bit [39:0] moving);
    int      slot;
    int      parked;
    int      lost_before [2];
    int      ring_before;
    int      lost;
    realtime acknowledge_at;

    note($sformatf("drain acknowledge %0.1f us after the parked SOF, %0d-word frames", delay_us, words));
    read_statistics();
    for (int port = 0; port < 2; port++) begin
      lost_before[port] = counted(EV_PARK_DROP0 + port) + counted(EV_ABORT_RING0 + port) + counted(EV_DROP_SOF0 + port);
    end
    ring_before = counted(EV_ABORT_RING0);
    drops_allowed = delay_us > deadline_us;
    background_words = words;
    background_on = 1'b1;
    core_cycles(300);
    migrate(moving, 1 - owner, slot);
    wait_marker(slot);
    background_ports[0] = 1'b0;
    wait_port_idle(0);
    parked = send_data(1'b0, moving);
    background_ports[0] = 1'b1;
    while (!frames[parked].sent || frames[parked].sof_time == 0.0) @(posedge clk_mac);
    acknowledge_at = frames[parked].sof_time + delay_us * 1000.0;
    while ($realtime < acknowledge_at) @(posedge clk_reg);
    drain_acknowledge(slot);
    owner = 1 - owner;
    core_cycles(400);
    background_on = 1'b0;
    wait_drained(400, 40000);
    migration_done(slot);
    drops_allowed = 1'b0;

    read_statistics();
    for (int port = 0; port < 2; port++) begin
      lost = counted(EV_PARK_DROP0 + port) + counted(EV_ABORT_RING0 + port) + counted(EV_DROP_SOF0 + port) -
             lost_before[port];
      if (port == 1 && lost != 0) fail($sformatf("port 1 lost %0d frames while port 0 was parked", lost));
    end
    lost = counted(EV_PARK_DROP0) + counted(EV_ABORT_RING0) + counted(EV_DROP_SOF0) - lost_before[0];
    $display("BENCH acknowledge after %0.1f us: %0d frames lost on port 0", delay_us, lost);
    if (delay_us <= deadline_us && lost != 0) begin
      fail($sformatf("port 0 lost %0d frames with the acknowledge %0.1f us after the parked SOF", lost, delay_us));
    end
    if (delay_us > deadline_us && lost == 0) begin
      fail($sformatf("port 0 lost nothing with the acknowledge %0.1f us after the parked SOF", delay_us));
    end
    if (words == 3 && counted(EV_ABORT_RING0) != ring_before) fail("header-only frames lost as ring aborts");
    if (!frames[parked].delivered) fail("parked frame never delivered");
  endtask

  task automatic run_park();
    real       full_us [6] = '{2.0, 5.0, 7.0, 9.0, 12.0, 20.0};
    real       header_us [2] = '{16.0, 19.0};
    bit [39:0] moving;
    int        owner = 0;

    run_limit_ns = 5.0e5;
    power_up();
    install_background(6, 2);
    moving = fresh_key();
    install(moving, owner);
    wait_quiet(50);
    foreach (full_us[step]) park_once(full_us[step], MOST_WORDS, DEADLINE_FULL_US, owner, moving);
    foreach (header_us[step]) park_once(header_us[step], 3, DEADLINE_HEADER_US, owner, moving);

    check_all_delivered();
    check_accounting(1'b1);
    if (counted(EV_PARK_DROP0) == 0) fail("no drop was counted as a park drop");
  endtask

  // ERRORS AND LIMITS
  int event_mark [EVENTS];

  task automatic mark_events();
    read_statistics();
    for (int event_number = 0; event_number < EVENTS; event_number++) event_mark[event_number] = counter_now[event_number];
  endtask

  task automatic expect_events(string name, int event_number, int count);
    read_statistics();
    if (counter_now[event_number] - event_mark[event_number] != count) begin
      fail($sformatf("%s: counter %0d moved by %0d, expected %0d", name, event_number,
                     counter_now[event_number] - event_mark[event_number], count));
      for (int other = 0; other < EVENTS; other++) begin
        if (counter_now[other] != event_mark[other]) begin
          $display("BENCH   counter %0d moved by %0d", other, counter_now[other] - event_mark[other]);
        end
      end
    end
  endtask

  // BLOCK ACCOUNTING
  // Each check reads the counters once and starts the next block from that reading.
  int block_first = 0;
  int block_sent = 0;

  function automatic void block_restart();
    event_mark = counter_now;
    block_first = frame_count;
    block_sent = delivered_frames;
  endfunction

  task automatic block_start();
    read_statistics();
    block_restart();
  endtask

  function automatic int moved(int event_number);
    return counter_now[event_number] - event_mark[event_number];
  endfunction

  task automatic block_check(string name, bit good_may_drop, int drops = -1);
    wait_ports_idle();
    core_cycles(100);
    wait_drained();
    read_statistics();
    for (int port = 0; port < 2; port++) begin
      int offered_here = 0;
      int good = 0;
      int delivered_here = 0;
      int admitted = moved(EV_RX_FRAME0 + port);
      int dropped = moved(EV_DROP_SOF0 + port);
      int aborted = moved(EV_ABORT_OPEN0 + port);

      for (int id = block_first; id < frame_count; id++) begin
        if (frames[id].port == port && frames[id].admitted_surely) begin
          offered_here++;
          if (!frames[id].doomed && frames[id].cut == 0 && frames[id].words >= 3) good++;
          if (frames[id].delivered) delivered_here++;
        end
      end
      if (admitted + dropped != offered_here) begin
        fail($sformatf("%s, port %0d: %0d frames offered, %0d admitted and %0d dropped at SOF", name, port,
                       offered_here, admitted, dropped));
      end
      if (admitted != delivered_here + aborted) begin
        fail($sformatf("%s, port %0d: %0d frames admitted, %0d delivered and %0d aborted while open", name, port,
                       admitted, delivered_here, aborted));
      end
      if (moved(EV_PARK_DROP0 + port) != 0 || moved(EV_ABORT_RING0 + port) != 0) begin
        fail($sformatf("%s, port %0d: %0d park drops and %0d ring aborts", name, port, moved(EV_PARK_DROP0 + port),
                       moved(EV_ABORT_RING0 + port)));
      end
      if (aborted > offered_here - good) begin
        fail($sformatf("%s, port %0d: %0d frames aborted while open, but only %0d were short or cut", name, port,
                       aborted, offered_here - good));
      end
      if (!good_may_drop && delivered_here != good) begin
        fail($sformatf("%s, port %0d: %0d of %0d well-formed frames delivered", name, port, delivered_here, good));
      end
      if (drops >= 0 && offered_here > 0 && dropped != drops) begin
        fail($sformatf("%s, port %0d: %0d frames dropped at SOF, expected %0d", name, port, dropped, drops));
      end
      if (verbose) begin
        note($sformatf("%s, port %0d: %0d offered, %0d admitted, %0d dropped, %0d aborted, %0d delivered", name, port,
                       offered_here, admitted, dropped, aborted, delivered_here));
      end
    end
    if (moved(EV_TX_FRAME) != delivered_frames - block_sent) begin
      fail($sformatf("%s: %0d frames delivered, %0d counted as sent", name, delivered_frames - block_sent,
                     moved(EV_TX_FRAME)));
    end
    if (moved(EV_TX_ABORTED) != moved(EV_ABORT_OPEN0) + moved(EV_ABORT_OPEN1)) begin
      fail($sformatf("%s: %0d aborted frames popped, %0d aborted while open", name, moved(EV_TX_ABORTED),
                     moved(EV_ABORT_OPEN0) + moved(EV_ABORT_OPEN1)));
    end
    block_restart();
  endtask

  // NO-GAP RUNS
  // Whether a short or cut frame is aborted or dropped at SOF depends on the phase of the clocks.
  task automatic no_gap_runs(bit [39:0] key [8]);
    int cuts [4] = '{1, 2, 3, 5};

    block_start();
    for (int ports = 1; ports <= 2; ports++) begin
      for (int kind = 0; kind < 7; kind++) begin
        string name;
        string where = "port 0";

        if (ports == 2) where = "both ports";
        drops_allowed = ports == 2;
        wait_ports_idle();
        @(negedge clk_mac);
        for (int index = 0; index < 100; index++) begin
          for (int port = 0; port < ports; port++) begin
            int id;

            case (kind)
              0: id = send_data(bit'(port), key[port], 1, 0);
              5: id = send_data(bit'(port), key[port], (index % 3 == 0) ? 1 : 4, 0);
              6: begin
                id = send_data(bit'(port), key[port], (index % 2 == 0) ? 5 : 1, 0);
                if (index % 2 == 0) frames[id].cut = 2;
              end
              default: begin
                id = send_data(bit'(port), key[port], cuts[kind - 1] + 3, 0);
                frames[id].cut = cuts[kind - 1];
              end
            endcase
            if (frames[id].words < 3 || frames[id].cut > 0) frames[id].doomed = 1'b1;
          end
        end
        case (kind)
          0: name = "one-word frames";
          5: name = "one-word frames between four-word frames";
          6: name = "frames cut by a one-word frame after word 2";
          default: name = $sformatf("frames cut by an SOF after word %0d", cuts[kind - 1]);
        endcase
        block_check($sformatf("%s with no gap on %s", name, where), ports == 2);
      end
    end
    drops_allowed = 1'b0;
  endtask

  task automatic run_errors();
    bit [39:0] key [8];
    bit [39:0] same_set [6];
    int        id [8];
    int        ids [$];
    bit [8:0]  set;

    run_limit_ns = 1.5e6;
    power_up();
    for (int index = 0; index < 8; index++) key[index] = fresh_key();
    install(key[0], 3);
    install(key[1], 5);
    wait_quiet(50);

    // CRC errors
    note("CRC errors");
    mark_events();
    id[0] = send(1'b0, key[0], RCTL_FCP_DATA, TYPE_FCP, 3, 1'b0);
    id[1] = send(1'b0, key[0], RCTL_FCP_DATA, TYPE_FCP, 200, 1'b0);
    id[2] = send_data(1'b0, key[0], 3);
    id[3] = send(1'b1, key[2], RCTL_FCP_DATA, TYPE_FCP, 9, 1'b0);
    id[4] = send(1'b1, key[3], RCTL_FCP_CMND, TYPE_FCP, 8, 1'b0);
    wait_drained();
    expect_events("CRC errors on port 0", EV_CRC_ERROR0, 2);
    expect_events("CRC errors on port 1", EV_CRC_ERROR1, 2);
    expect_events("entry of a failed FCP_CMND", EV_RETIRE, 1);
    exchange_state.delete(key[3]);
    set_entries[set_of(key[3])]--;
    id[5] = send_data(1'b1, key[3], 3);
    wait_drained();

    // Two failed FCP_CMNDs that end together queue their retires back to back
    note("automatic retires back to back");
    mark_events();
    id[0] = make_frame(1'b0, key[6], RCTL_FCP_CMND, 8, 1'b0);
    id[1] = make_frame(1'b1, key[7], RCTL_FCP_CMND, 8, 1'b0);
    send_together(id[0], id[1]);
    wait_drained();
    expect_events("entries of two failed FCP_CMNDs", EV_RETIRE, 2);
    for (int index = 6; index < 8; index++) begin
      exchange_state.delete(key[index]);
      set_entries[set_of(key[index])]--;
    end
    id[2] = send_data(1'b0, key[6], 3);
    id[3] = send_data(1'b1, key[7], 3);
    wait_drained();
    expect_events("misses after both retires", EV_MISS, 2);

    // A failed FCP_CMND whose exchange is migrating waits with its retire for the splice, and
    // meanwhile line-rate traffic on both ports must lose nothing.
    note("automatic retire waiting for a splice under line-rate traffic");
    begin
      bit [39:0] moving = fresh_key();
      bit        error;
      int        slot;

      id[0] = send(1'b0, moving, RCTL_FCP_CMND, TYPE_FCP, MOST_WORDS, 1'b0);
      while (!frames[id[0]].sent || frames[id[0]].header_time == 0.0) @(posedge clk_mac);
      core_cycles(20);
      command(FW_MIGRATE, moving, 1, error);
      if (error) fail("migration of an exchange whose FCP_CMND is still arriving refused");
      slot = int'(last_result[5:4]);
      open_migration(slot, moving, int'(last_result[11:8]), 1);
      expect_event(EV_MIGRATE);
      wait_marker(slot);
      mark_events();
      background_keys.delete();
      background_keys.push_back(key[0]);
      background_keys.push_back(key[1]);
      background_ports = 2'b11;
      background_words = 3;
      background_on = 1'b1;
      core_cycles(1500);
      background_on = 1'b0;
      wait_ports_idle();
      expect_events("drops at SOF on port 0 while a retire waits", EV_DROP_SOF0, 0);
      expect_events("drops at SOF on port 1 while a retire waits", EV_DROP_SOF1, 0);
      expect_events("retire before the splice", EV_RETIRE, 0);
      drain_acknowledge(slot);
      migration_done(slot);
      wait_drained();
      expect_events("retire after the splice", EV_RETIRE, 1);
      background_words = MOST_WORDS;
    end

    // Unknown R_CTL and TYPE, one kept in order behind a long frame of its exchange
    note("unknown R_CTL and TYPE");
    mark_events();
    id[0] = send_data(1'b0, key[1], MOST_WORDS);
    id[1] = send(1'b0, key[1], 8'h22, 8'h01, 3);
    id[2] = send(1'b1, key[1], RCTL_FCP_DATA, 8'h20, 3);
    id[3] = send(1'b1, key[4], 8'h02, TYPE_FCP, 4);
    id[4] = send(1'b1, key[1], 8'h22, 8'h01, 3, 1'b0);
    wait_drained();
    expect_events("unknown frames", EV_UNKNOWN, 4);
    if (frames[id[1]].delivered_cycle < frames[id[0]].delivered_cycle) fail("unknown frame overtook its exchange");

    // Full set: four FCP_CMNDs take the ways, the fifth finds the set full
    note("full set");
    mark_events();
    set = 9'h0A5;
    for (int index = 0; index < 6; index++) same_set[index] = key_in_set(24'h51_0000 + 24'(index), 7'(index), set);
    for (int index = 0; index < 5; index++) id[index] = send_command(bit'(index % 2), same_set[index]);
    wait_drained();
    id[5] = send_data(1'b0, same_set[4], 3);
    id[6] = send_data(1'b1, same_set[0], 3);
    wait_drained();
    expect_events("allocations in the full set", EV_ALLOCATE, 4);
    expect_events("full set", EV_SET_FULL, 1);
    expect_events("miss after a full set", EV_MISS, 1);

    // An allocating FCP_CMND aborted by ring overflow gives its entry back. The ring is left with
    // 16 free slots, plus whatever the output stage has read ahead, and the command needs 30.
    note("ring overflow of an allocating FCP_CMND");
    mark_events();
    ready_mode = READY_LOW;
    for (int index = 0; index < RING_SLOTS - 16; index++) void'(send_data(1'b0, key[0], 3));
    id[0] = send(1'b0, key[5], RCTL_FCP_CMND, TYPE_FCP, 120);
    frames[id[0]].doomed = 1'b1;
    wait_ports_idle();
    core_cycles(100);
    ready_mode = READY_HIGH;
    wait_drained();
    expect_events("ring overflow", EV_ABORT_RING0, 1);
    expect_events("aborted frame popped", EV_TX_ABORTED, 1);
    expect_events("drops at SOF", EV_DROP_SOF0, 0);
    expect_events("entry of the aborted FCP_CMND", EV_RETIRE, 1);
    exchange_state.delete(key[5]);
    set_entries[set_of(key[5])]--;
    id[1] = send_data(1'b0, key[5], 3);
    wait_drained();
    expect_events("miss after the aborted FCP_CMND", EV_MISS, 1);

    // A full ring drops at SOF, and a ring overflow on port 1 closes the ring until it moves.
    // One-slot frames fill both rings exactly, so none of them may be cut.
    note("full rings on both ports");
    mark_events();
    drops_allowed = 1'b1;
    ready_mode = READY_LOW;
    for (int index = 0; index < 300; index++) begin
      void'(send_data(1'b0, key[0], 4, 12));
      void'(send_data(1'b1, key[1], 4, 12));
    end
    wait_ports_idle();
    core_cycles(100);
    // The last beat is long past here, so the drain must be under way before wait_drained looks.
    ready_mode = READY_HIGH;
    core_cycles(40);
    wait_drained();
    read_statistics();
    for (int port = 0; port < 2; port++) begin
      if (counter_now[EV_DROP_SOF0 + port] + counter_now[EV_PARK_DROP0 + port] - event_mark[EV_DROP_SOF0 + port] -
          event_mark[EV_PARK_DROP0 + port] < 20) begin
        fail($sformatf("300 frames into a held ring of 256 slots on port %0d were not dropped at SOF", port));
      end
      if (counter_now[EV_ABORT_RING0 + port] != event_mark[EV_ABORT_RING0 + port]) begin
        fail($sformatf("one-slot frames into a full ring on port %0d counted %0d ring aborts", port,
                       counter_now[EV_ABORT_RING0 + port] - event_mark[EV_ABORT_RING0 + port]));
      end
    end

    // The reader is held at every word position of a slot while the ring is full, and no slot
    // may be given back to the writer before all its words are read.
    note("full ring with the reader held");
    for (int words = 4; words <= 19; words++) begin
      ready_mode = READY_LOW;
      for (int index = 0; index < RING_SLOTS / ((words + 3) / 4) + 12; index++) void'(send_data(1'b0, key[0], words, 1));
      wait_ports_idle();
      core_cycles(60);
      ready_mode = READY_HIGH;
      core_cycles(40);
      wait_drained();
    end
    mark_events();
    ready_mode = READY_LOW;
    for (int index = 0; index < RING_SLOTS - 16; index++) void'(send_data(1'b1, key[1], 3));
    id[0] = send(1'b1, key[1], RCTL_FCP_DATA, TYPE_FCP, 120, 1'b1, 0);
    frames[id[0]].doomed = 1'b1;
    id[1] = send_data(1'b1, key[1], 3, 0);
    wait_ports_idle();
    core_cycles(100);
    ready_mode = READY_HIGH;
    wait_drained();
    drops_allowed = 1'b0;
    expect_events("ring overflow on port 1", EV_ABORT_RING1, 1);
    id[2] = send_data(1'b1, key[1], 9);
    id[3] = send_data(1'b1, key[1], 3, 0);
    wait_drained();

    // Header queue full: a burst with no gap on both ports
    note("header queues full");
    mark_events();
    drops_allowed = 1'b1;
    for (int index = 0; index < 400; index++) begin
      for (int port = 0; port < 2; port++) begin
        int words = (index % 10 == 5) ? 1 : 3;

        id[port] = send_data(bit'(port), key[port], words, 0);
        if (words == 1) frames[id[port]].doomed = 1'b1;
      end
    end
    wait_ports_idle();
    drops_allowed = 1'b0;
    wait_drained();
    read_statistics();
    if (counter_now[EV_DROP_SOF0] == event_mark[EV_DROP_SOF0] || counter_now[EV_DROP_SOF1] == event_mark[EV_DROP_SOF1]) begin
      fail("a burst with no gap dropped nothing at SOF");
    end

    // Equal-hash pair with one free way: the first in lookup order takes it
    note("equal-hash pair with one free way");
    mark_events();
    set = 9'h133;
    for (int index = 0; index < 5; index++) same_set[index] = key_in_set(24'h62_0000 + 24'(index), 7'(index), set);
    for (int index = 0; index < 3; index++) install(same_set[index], index);
    wait_quiet(50);
    id[0] = make_frame(1'b0, same_set[3], RCTL_FCP_CMND, 3);
    id[1] = make_frame(1'b1, same_set[4], RCTL_FCP_CMND, 3);
    for (int index = 0; index < 2; index++) begin
      frames[id[index]].pair = 1'b1;
      frames[id[index]].queues = core_queue_mask() | EXCEPTION_ONLY;
      frames[id[index]].reasons = 8'b0001_0001;
    end
    set_entries[set] = 3;
    events_exact = 1'b0;
    send_together(id[0], id[1]);
    wait_drained();
    if (pair_winners != 1 || pair_losers != 1) fail($sformatf("equal-hash pair: %0d allocated, %0d found the set full",
                                                            pair_winners, pair_losers));
    set_entries[set] = 4;
    id[2] = send_data(1'b0, same_set[3], 3);
    id[3] = send_data(1'b1, same_set[4], 3);
    wait_drained();
    expect_events("equal-hash pair allocations", EV_ALLOCATE, 1);

    // Frames that break the port rules
    note("idle time-out, SOF before EOF, short and long frames");
    mark_events();
    background_keys.delete();
    background_keys.push_back(key[1]);
    background_ports = 2'b10;
    background_words = 0;
    background_on = 1'b1;
    for (int port = 0; port < 2; port++) begin
      int paused = send_data(bit'(port), key[port], 40);

      frames[paused].pause_every = 8;
      frames[paused].pause_cycles = 12;
      paused = send_data(bit'(port), key[port], 20);
      frames[paused].pause_at = 4;
      frames[paused].pause_cycles = 15;
    end
    wait_port_idle(0);
    id[0] = send_data(1'b0, key[0], 12, 30);
    frames[id[0]].cut = 5;
    id[1] = send_data(1'b0, key[0], 20);
    frames[id[1]].pause_at = 6;
    frames[id[1]].pause_cycles = 15;
    id[2] = send_data(1'b0, key[0], 20, 0);
    frames[id[2]].cut = 9;
    id[3] = send_data(1'b0, key[0], 4);
    id[4] = send_data(1'b0, key[0], 6);
    frames[id[4]].cut = 2;
    id[5] = send_data(1'b0, key[0], 300);
    id[6] = send_data(1'b0, key[0], 2);
    frames[id[6]].doomed = 1'b1;
    id[7] = send_data(1'b0, key[0], 1);
    frames[id[7]].doomed = 1'b1;
    void'(send_data(1'b0, key[0], 3));
    wait_port_idle(0);
    background_on = 1'b0;
    background_ports = 2'b11;
    background_words = MOST_WORDS;
    wait_drained();
    expect_events("open aborts on port 0", EV_ABORT_OPEN0, 5);
    expect_events("open aborts on port 1", EV_ABORT_OPEN1, 0);

    // A frame that loses its EOF before port 1 falls silent must not stop its queue
    mark_events();
    id[0] = send_data(1'b1, key[1], 12, 40);
    frames[id[0]].cut = 6;
    wait_port_idle(1);
    for (int index = 0; index < 4; index++) void'(send_data(1'b0, key[1], 3 + 5 * index));
    wait_drained();
    expect_events("open abort after the silence on port 1", EV_ABORT_OPEN1, 1);

    note("short and cut frames with no gap");
    no_gap_runs(key);

    note("drops at SOF ended by EOF, idle time-out, SOF and MAC reset");
    for (int ending = 0; ending < 4; ending++) drop_then_frame(ending, bit'(ending % 2), key[ending % 2]);

    note("short frames with no gap and pauses on both ports");
    block_start();
    drops_allowed = 1'b1;
    wait_ports_idle();
    @(negedge clk_mac);
    for (int index = 0; index < 150; index++) begin
      for (int port = 0; port < 2; port++) begin
        int paused = send_data(bit'(port), key[port], random_range(1, 5), 0);

        if (frames[paused].words < 3) frames[paused].doomed = 1'b1;
        if (frames[paused].words > 1 && chance(40)) begin
          frames[paused].pause_at = random_range(0, frames[paused].words - 2);
          frames[paused].pause_cycles = random_range(1, 15);
        end
      end
    end
    drops_allowed = 1'b0;
    block_check("short frames with no gap and pauses", 1'b1);

    // An acknowledge before the marker has left is refused, and the order holds
    note("early acknowledge with the fabric held");
    begin
      int slot;

      ready_mode = READY_LOW;
      ids.delete();
      ids.push_back(send_data(1'b0, key[1], 30));
      wait_ports_idle();
      core_cycles(40);
      migrate(key[1], 6 % queue_count, slot);
      drain_acknowledge(slot, 1'b1);
      ids.push_back(send_data(1'b1, key[1], 3));
      wait_ports_idle();
      core_cycles(40);
      ready_mode = READY_HIGH;
      wait_marker(slot);
      drain_acknowledge(slot);
      wait_drained();
      migration_done(slot);
      if (frames[ids[1]].delivered_cycle < frames[ids[0]].delivered_cycle) fail("early acknowledge broke the order");
    end

    // A CRC-bad frame of a migrating exchange under load keeps its place
    note("CRC error of a migrating exchange under load");
    install_background(4, 4);
    background_words = 0;
    background_on = 1'b1;
    core_cycles(200);
    begin
      int slot;

      ready_mode = READY_RANDOM;
      ready_low_percent = 5;
      migrate(key[0], 1, slot);
      ids.delete();
      ids.push_back(send_data(1'b0, key[0], 3));
      ids.push_back(send(1'b0, key[0], RCTL_FCP_DATA, TYPE_FCP, 3, 1'b0));
      ids.push_back(send_data(1'b1, key[0], 40));
      wait_marker(slot);
      drain_acknowledge(slot);
      core_cycles(300);
      background_on = 1'b0;
      background_words = MOST_WORDS;
      ready_mode = READY_HIGH;
      wait_drained();
      migration_done(slot);
    end

    // Line-rate traffic against a fabric that is held off half the time fills both rings, so
    // slots are written as soon as the reader frees them and frames are lost at both ends.
    note("rings full under back-pressure");
    drops_allowed = 1'b1;
    background_words = -1;
    background_ports = 2'b11;
    background_on = 1'b1;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    core_cycles(8000);
    background_on = 1'b0;
    ready_mode = READY_HIGH;
    wait_drained();
    drops_allowed = 1'b0;
    background_words = MOST_WORDS;

    check_all_delivered();
    check_accounting(1'b1);
  endtask

  // REGISTERS
  task automatic expect_refused(bit write, bit [11:0] address, bit [31:0] data = 32'h0);
    bit [31:0] value;
    bit        error;

    register_access(write, address, data, value, error);
    if (!error) fail($sformatf("%s of register %03h not refused", write ? "write" : "read", address));
    if (!write && value != 32'h0) fail($sformatf("refused read of %03h returned %08h", address, value));
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] earlier_value;
    bit        error;
    bit [39:0] key [8];
    int        slot [4];
    bit [11:0] unmapped [$];
    int        id;

    run_limit_ns = 3.0e5;
    power_up();
    answer_timed = 1'b1;
    for (int index = 0; index < 8; index++) key[index] = fresh_key();

    // Read-write registers
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, {12'h0, 4'h0, 4'h0, 4'(queue_count), 8'h00});
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write_value(ADDR_SCRATCH, 32'h1 << bit_index);
      expect_register(ADDR_SCRATCH, 32'h1 << bit_index);
    end
    reg_write_value(ADDR_SCRATCH, 32'hFFFF_FFFF);
    expect_register(ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_write_value(ADDR_SCRATCH, 32'h0);
    expect_register(ADDR_SCRATCH, 32'h0);
    reg_write_value(ADDR_CMD_SID, 32'hFFFF_FFFF);
    expect_register(ADDR_CMD_SID, 32'h00FF_FFFF);
    reg_write_value(ADDR_CMD_OXID, 32'hFFFF_FFFF);
    expect_register(ADDR_CMD_OXID, 32'h0000_FFFF);
    reg_write_value(ADDR_CMD_ARG, 32'hFFFF_FFFF);
    expect_register(ADDR_CMD_ARG, 32'h0000_000F);
    reg_write_value(ADDR_CMD_SID, 32'h0);
    reg_write_value(ADDR_CMD_OXID, 32'h0);
    reg_write_value(ADDR_CMD_ARG, 32'h0);
    expect_register(ADDR_CMD_SID, 32'h0);

    // Refused accesses
    reg_write_value(ADDR_SCRATCH, 32'h5A5A_0001);
    expect_refused(1'b1, ADDR_ID, 32'h1234_5678);
    expect_refused(1'b1, ADDR_STATUS, 32'hFFFF_FFFF);
    expect_refused(1'b1, ADDR_CMD_RESULT, 32'hFFFF_FFFF);
    expect_refused(1'b1, ADDR_COUNTER + 12'd3, 32'h7);
    expect_refused(1'b1, ADDR_QUEUE_FRAMES, 32'h7);
    expect_refused(1'b1, 12'h14F, 32'h7);
    expect_refused(1'b0, ADDR_CMD_OP);
    expect_refused(1'b0, ADDR_DRAIN_ACK);
    unmapped = '{12'h003, 12'h00F, 12'h015, 12'h017, 12'h019, 12'h0FF, 12'h118, 12'h13F, 12'h150, 12'h800, 12'hFFF};
    for (int queue = queue_count; queue < 15; queue++) unmapped.push_back(ADDR_QUEUE_FRAMES + 12'(queue));
    foreach (unmapped[index]) begin
      expect_refused(1'b0, unmapped[index]);
      expect_refused(1'b1, unmapped[index], 32'hFFFF_FFFF);
    end
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_SCRATCH, 32'h5A5A_0001);

    // Commands that are refused
    read_entry(key[0], value);
    if (value != 32'h0) fail($sformatf("read of an absent entry gives %08h", value));
    earlier_value = last_result;
    for (int operation = 5; operation < 8; operation++) begin
      reg_write_value(ADDR_CMD_SID, {8'h00, key[0][39:16]});
      register_access(1'b1, ADDR_CMD_OP, 32'(operation), value, error);
      if (!error) fail($sformatf("command %0d not refused", operation));
    end
    register_access(1'b1, ADDR_CMD_OP, 32'h0, value, error);
    if (!error) fail("command 0 not refused");
    expect_register(ADDR_CMD_RESULT, earlier_value);
    install(key[0], queue_count, 1'b1);
    if (last_result != 32'h2) fail($sformatf("CMD_RESULT %08h after an install to a queue that does not exist", last_result));
    install(key[0], 15, 1'b1);
    if (last_result != 32'h2) fail($sformatf("CMD_RESULT %08h after an install to the exception queue", last_result));
    begin
      int unused;

      migrate(key[0], 1, unused, 1'b1);
    end
    retire(key[0], 1'b1);

    // Install, read back, install again. CMD_RESULT shows hit as the command found the key.
    install(key[0], 2);
    if (last_result[1:0] != 2'b00 || last_result[11:8] != 4'd15 || last_result[15:12] != 4'd2) begin
      fail($sformatf("CMD_RESULT %08h after an install", last_result));
    end
    wait_quiet(20);
    expect_entry(key[0], 1'b1, STATE_ACTIVE, 2, 2);
    install(key[0], 3, 1'b1);
    if (last_result[0] != 1'b1) fail($sformatf("CMD_RESULT %08h after a refused install of a known key", last_result));
    begin
      int unused;

      migrate(key[0], 15, unused, 1'b1);
      migrate(key[0], queue_count, unused, 1'b1);
    end

    // A full set refuses an install
    for (int index = 0; index < 4; index++) install(key_in_set(24'h70_0000 + 24'(index), 7'(index), 9'h044), index);
    install(key_in_set(24'h70_0004, 7'd4, 9'h044), 0, 1'b1);

    // Four busy slots refuse migrate, install and retire
    for (int index = 1; index < 6; index++) install(key[index], 1);
    wait_quiet(20);
    ready_mode = READY_LOW;
    void'(send_data(1'b0, key[1], 3));
    wait_ports_idle();
    core_cycles(40);
    for (int index = 0; index < 4; index++) migrate(key[1 + index], 4, slot[index]);
    begin
      int unused;

      migrate(key[5], 4, unused, 1'b1);
    end
    install(key[6], 4, 1'b1);
    retire(key[5], 1'b1);
    id = send(1'b0, key[7], RCTL_FCP_CMND, TYPE_FCP, 8, 1'b0);
    wait_ports_idle();
    core_cycles(60);
    expect_register(ADDR_STATUS, {8'h00, 4'h0, 4'hF, 4'h0, 4'(queue_count), 8'h00}, 32'h000F_0F01);
    ready_mode = READY_HIGH;
    for (int index = 0; index < 4; index++) wait_marker(slot[index]);
    expect_register(ADDR_STATUS, {8'h00, 4'hF, 4'hF, 4'h0, 4'(queue_count), 8'h00});
    for (int index = 0; index < 4; index++) begin
      drain_acknowledge(slot[index]);
      migration_done(slot[index]);
    end
    drain_acknowledge(slot[0], 1'b1);
    expect_register(ADDR_STATUS, {8'h00, 4'h0, 4'h0, 4'h0, 4'(queue_count), 8'h00});

    // Retire, then the entry is gone. The failed FCP_CMND's own retire has waited for a slot.
    retire(key[5]);
    wait_quiet(40);
    exchange_state.delete(key[5]);
    expect_entry(key[5], 1'b0, 0, 0, 0);
    expect_entry(key[7], 1'b0, 0, 0, 0);
    exchange_state.delete(key[7]);
    set_entries[set_of(key[7])]--;
    id = send_data(1'b1, key[7], 3);
    wait_drained();

    // Counters read twice give one value
    read_statistics();
    earlier_value = counter_now[EV_ALLOCATE];
    expect_register(ADDR_COUNTER + 12'(EV_ALLOCATE), earlier_value);
    wait_drained();
    check_all_delivered();
    check_accounting();
    if (counted(EV_ALLOCATE) != 1 || counted(EV_MIGRATE) != 4 || counted(EV_SPLICE) != 16 || counted(EV_RETIRE) != 2) begin
      fail($sformatf("allocations %0d, migrations %0d, splices %0d, retires %0d after the register run",
                     counted(EV_ALLOCATE), counted(EV_MIGRATE), counted(EV_SPLICE), counted(EV_RETIRE)));
    end
  endtask

  // RESETS
  localparam real MAC_RESET_NS = 30.0;
  localparam real CORE_RESET_NS = 60.0;
  localparam real REG_RESET_NS = 60.0;
  localparam real FIFO_FLIGHT_NS = 60.0;      // a word sampled this long before a MAC reset has left the FIFO

  // Frames that a reset may cut are allowed to vanish. Those cut for sure must not be delivered.
  function automatic void excuse_frame(int id, bit cut_off);
    if (frames[id].admitted_surely) begin
      frames[id].admitted_surely = 1'b0;
      offered[frames[id].port]--;
      optional_sent[frames[id].port]++;
    end
    frames[id].optional = 1'b1;
    if (cut_off) frames[id].doomed = 1'b1;
  endfunction

  // After a MAC reset, frames with an SOF before the third MAC edge after the release are discarded.
  function automatic void excuse_mac_reset(int first_id, realtime asserted, realtime third_edge);
    for (int id = first_id; id < frame_count; id++) begin
      if (!frames[id].sent || frames[id].delivered || frames[id].sof_time == 0.0) continue;
      if (frames[id].sof_time >= third_edge) continue;
      if (frames[id].sof_time >= asserted - FIFO_FLIGHT_NS || frames[id].eof_time >= asserted - FIFO_FLIGHT_NS ||
          frames[id].eof_time == 0.0) begin
        excuse_frame(id, frames[id].sof_time >= asserted || frames[id].eof_time >= asserted || frames[id].eof_time == 0.0);
      end
    end
  endfunction

  task automatic pulse_mac_reset(input real length_ns, output realtime third_edge);
    realtime asserted;
    int      first_id = frame_count;

    for (int port = 0; port < 2; port++) begin
      if (current_frame[port] >= 0 && current_frame[port] < first_id) first_id = current_frame[port];
    end
    first_id = (first_id > 8) ? first_id - 8 : 0;
    asserted = $realtime;
    if (verbose) note($sformatf("MAC reset, frames %0d and %0d on the ports", current_frame[0], current_frame[1]));
    rst_mac_n = 1'b0;
    #(length_ns);
    rst_mac_n = 1'b1;
    repeat (3) @(posedge clk_mac);
    third_edge = $realtime;
    excuse_mac_reset(first_id, asserted, third_edge);
  endtask

  // A core reset loses every frame in the block. Frames before the end of the sweep are discarded.
  task automatic pulse_core_reset(real length_ns);
    for (int id = checked_from; id < frame_count; id++) begin
      if (!frames[id].delivered) excuse_frame(id, 1'b0);
    end
    port_open[0] = 1'b0;
    port_open[1] = 1'b0;
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic after_core_reset();
    for (int id = checked_from; id < frame_count; id++) begin
      if (!frames[id].delivered) excuse_frame(id, frames[id].sent);
    end
    wait_ports_idle();
    settle_after_reset();
    mac_cycles(4);
    check_counters_clear();
  endtask

  task automatic check_counters_clear();
    read_statistics();
    for (int event_number = 0; event_number < EVENTS; event_number++) begin
      if (counter_now[event_number] != 0) fail($sformatf("counter %0d reads %0d after the core reset", event_number,
                                                         counter_now[event_number]));
    end
    for (int queue = 0; queue < 16; queue++) begin
      if (queue_now[queue] != 0) fail($sformatf("QUEUE_FRAMES %0d reads %0d after the core reset", queue, queue_now[queue]));
    end
  endtask

  // Register reset while an access is under way: the access is dropped or completed, never garbled.
  task automatic register_reset_during_access(int offset, bit [31:0] old_value, bit [31:0] new_value);
    bit [31:0] seen;

    fork
      begin
        bit [31:0] ignored;
        bit        error;

        register_access(1'b1, ADDR_SCRATCH, new_value, ignored, error);
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk_reg);
        #(3.0);
        host_reset = 1'b1;
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
    join
    reg_req = 1'b0;
    host_reset = 1'b0;
    register_busy = 1'b0;
    reg_read(ADDR_SCRATCH, seen);
    if (seen != old_value && seen != new_value) begin
      fail($sformatf("SCRATCH reads %08h after a register reset in cycle %0d of a write, expected %08h or %08h", seen,
                     offset, old_value, new_value));
    end
    reg_write_value(ADDR_SCRATCH, new_value ^ 32'hFFFF_0000);
    expect_register(ADDR_SCRATCH, new_value ^ 32'hFFFF_0000);
  endtask

  // Core reset while an access is under way: the access is answered after the reset.
  task automatic core_reset_during_access(int offset, bit [31:0] new_value);
    bit [31:0] seen;
    bit        done = 1'b0;

    fork
      begin
        bit [31:0] ignored;
        bit        error;

        register_access(1'b1, ADDR_SCRATCH, new_value, ignored, error);
        if (error) fail($sformatf("write refused after a core reset in cycle %0d of it", offset));
        done = 1'b1;
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk_reg);
        #(5.0);
        pulse_core_reset(CORE_RESET_NS);
      end
    join
    after_core_reset();
    reg_read(ADDR_SCRATCH, seen);
    if (seen != 32'h0 && seen != new_value) begin
      fail($sformatf("SCRATCH reads %08h after a core reset in cycle %0d of a write, expected 0 or %08h", seen, offset,
                     new_value));
    end
  endtask

  // A register access raised in the first cycle after the register reset ends is answered.
  task automatic register_reset_then_access();
    bit [31:0] seen;

    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    reg_read(ADDR_ID, seen);
    if (seen != ID_VALUE) fail($sformatf("ID reads %08h in the first access after a register reset", seen));
  endtask

  // SOF at MAC edge k after the release: frames at edges 1 and 2 are discarded, from edge 3 they count.
  task automatic mac_reset_then_frame(int edge_number, bit [39:0] key);
    int id [2];

    wait_ports_idle();
    for (int port = 0; port < 2; port++) id[port] = make_frame(bit'(port), key, RCTL_FCP_DATA, 3 + port);
    @(posedge clk_mac);
    #(2.0);
    fork
      begin
        rst_mac_n = 1'b0;
        #(MAC_RESET_NS);
        rst_mac_n = 1'b1;
      end
      begin
        repeat (edge_number + 2) @(negedge clk_mac);
        for (int port = 0; port < 2; port++) begin
          if (edge_number < 3) begin
            frames[id[port]].optional = 1'b1;
            frames[id[port]].doomed = 1'b1;
          end
          mac_queue[port].push_back(id[port]);
        end
      end
    join
    wait_ports_idle();
    for (int port = 0; port < 2; port++) begin
      if (edge_number < 3 && frames[id[port]].admitted_surely) begin
        frames[id[port]].admitted_surely = 1'b0;
        offered[port]--;
        optional_sent[port]++;
      end
    end
    wait_drained(100);
  endtask

  // DROPS THAT END EACH WAY
  // The fabric is held until the dropped SOF has been judged, so that the ring is full for it and
  // has room again for the frame behind it.
  task automatic drop_then_frame(int ending, bit port, bit [39:0] key);
    string   names [4] = '{"EOF", "idle time-out", "SOF", "MAC reset"};
    int      dropped;
    int      next;

    ready_mode = READY_LOW;
    drops_allowed = 1'b1;
    for (int index = 0; index < RING_SLOTS + 24; index++) void'(send_data(port, key, 3, 0));
    drops_allowed = 1'b0;
    wait_port_idle(port);
    core_cycles(60);
    block_start();

    dropped = send_data(port, key, 60, (ending == 1) ? 16 : 0);
    frames[dropped].doomed = 1'b1;
    if (ending != 0) frames[dropped].cut = (ending == 1) ? 20 : 40;
    next = make_frame(port, key, RCTL_FCP_DATA, 5);
    if (ending != 3) mac_queue[port].push_back(next);
    while (frames[dropped].sof_time == 0.0) @(posedge clk_mac);
    core_cycles(12);
    ready_mode = READY_HIGH;

    // The reset falls after the last word of the dropped frame, and the next SOF is sampled at the
    // third MAC edge after the release.
    if (ending == 3) begin
      while (frames[dropped].eof_time == 0.0) @(posedge clk_mac);
      #(2.0);
      fork
        begin
          rst_mac_n = 1'b0;
          #(MAC_RESET_NS);
          rst_mac_n = 1'b1;
        end
        queue_at_edge(next, $realtime + MAC_RESET_NS, 3);
      join
    end
    wait_delivered(next);
    if (ending == 1 && (frames[next].sof_time - frames[dropped].eof_time - 17.0 * mac_period) ** 2 > 1.0) begin
      fail("frame behind the idle time-out was not sampled at the 17th edge after the cut");
    end
    block_check($sformatf("drop at SOF ended by %s on port %0d", names[ending], port), 1'b0, 1);
  endtask

  // Queue a frame on an idle port so that its SOF is sampled at the given MAC edge after a release.
  // The driver takes a frame at the edge before the one that samples its SOF.
  task automatic queue_at_edge(int id, realtime release_at, int edge_number);
    @(posedge clk_mac);
    while ($realtime + real'(3 - edge_number) * mac_period < release_at) @(posedge clk_mac);
    @(negedge clk_mac);
    mac_queue[frames[id].port].push_back(id);
    while (frames[id].sof_time == 0.0) @(posedge clk_mac);
    if (frames[id].sof_time <= release_at + real'(edge_number - 1) * mac_period ||
        frames[id].sof_time > release_at + real'(edge_number) * mac_period) begin
      fail($sformatf("%s sampled %0.3f ns after the release, not at edge %0d", frame_name(id),
                     frames[id].sof_time - release_at, edge_number));
    end
  endtask

  // RESETS IN TRAFFIC
  // A long frame is under way on each port when the chosen resets fall together at their minimum
  // lengths. Frames are queued so that their SOF is sampled at the first MAC edge after a release,
  // and a register access is raised in the first clk_reg cycle after the last release. The resets
  // fall just after a clk_reg edge, placed so that the last release comes 1 ns after one.
  task automatic reset_in_traffic(bit mac, bit core, bit register, bit [39:0] key, int queue);
    string     name = "";
    int        open_frame [2];
    int        first;
    int        other = -1;
    int        behind = -1;
    real       last_length = (core || register) ? CORE_RESET_NS : MAC_RESET_NS;
    realtime   asserted;
    bit [31:0] scratch = 32'h5C0F_0000 + 32'({mac, core, register});
    bit [31:0] value;

    if (mac) name = {name, " MAC"};
    if (core) name = {name, " core"};
    if (register) name = {name, " register"};
    name = $sformatf("reset of%s in traffic", name);
    note(name);
    wait_ports_idle();
    reg_write_value(ADDR_SCRATCH, scratch);
    if (!core) block_start();

    // Open frames, and the frames that follow the releases
    open_frame[0] = make_frame(1'b0, key, RCTL_FCP_DATA, mac ? 60 : 30);
    open_frame[1] = make_frame(1'b1, key, RCTL_FCP_DATA, mac ? 60 : 100);
    for (int port = 0; port < 2; port++) begin
      frames[open_frame[port]].gap = 0;
      if (mac) begin
        frames[open_frame[port]].cut = 30;
        frames[open_frame[port]].doomed = 1'b1;
      end
    end
    first = make_frame(1'b0, key, RCTL_FCP_DATA, 3);
    frames[first].gap = 0;
    if (!core) behind = make_frame(1'b0, key, RCTL_FCP_DATA, 4);
    if (mac) other = make_frame(1'b1, key, RCTL_FCP_DATA, 5);
    if (mac && core) frames[other].doomed = 1'b1;
    send_together(open_frame[0], open_frame[1]);
    while (frames[open_frame[0]].eof_time == 0.0) @(posedge clk_mac);
    @(posedge clk_reg);
    #(1.0 + 20.0 * $ceil(last_length / 20.0) - last_length);

    // An SOF sampled while a reset reaches the ports, or at the first two edges after a MAC
    // reset, is discarded and not counted.
    if (mac || core) begin
      frames[first].optional = 1'b1;
      frames[first].doomed = 1'b1;
    end
    if (core) begin
      for (int id = checked_from; id < frame_count; id++) begin
        if (!frames[id].delivered) excuse_frame(id, 1'b0);
      end
      port_open[0] = 1'b0;
      port_open[1] = 1'b0;
    end

    asserted = $realtime;
    fork
      if (mac) begin
        rst_mac_n = 1'b0;
        #(MAC_RESET_NS);
        rst_mac_n = 1'b1;
      end
      if (core) begin
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
      end
      if (register) begin
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
      begin
        queue_at_edge(first, asserted + (mac ? MAC_RESET_NS : last_length), 1);
        if (behind >= 0) mac_queue[0].push_back(behind);
      end
      if (other >= 0) queue_at_edge(other, asserted + (core ? CORE_RESET_NS : MAC_RESET_NS), core ? 1 : 3);
      begin
        #(last_length);
        reg_read(core ? ADDR_STATUS : ADDR_SCRATCH, value);
        if (core && !value[0]) fail($sformatf("%s: STATUS %08h in the first access, the sweep should be running", name, value));
        if (!core && value != scratch) fail($sformatf("%s: SCRATCH reads %08h in the first access", name, value));
      end
    join

    if (core) begin
      after_core_reset();
      install(key, queue);
    end else begin
      block_check(name, 1'b0, 0);
    end
  endtask

  task automatic run_reset();
    bit [39:0] key [6];
    bit [31:0] value;
    realtime   third_edge;
    int        id;
    int        residues [16];
    int        beats [2];

    run_limit_ns = 8.0e5;

    // Power-up with every reset at its minimum length, together
    #0.001;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        #(MAC_RESET_NS);
        rst_mac_n = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
      end
      begin
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
      begin
        @(posedge clk_core);
        @(posedge clk_core);
        checking = 1'b1;
      end
    join
    reg_read(ADDR_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h in the first access after power-up", value));
    reg_read(ADDR_STATUS, value);
    if (value[0] != 1'b1) fail($sformatf("STATUS %08h right after the core reset, the sweep should be running", value));
    reg_write_value(ADDR_SCRATCH, 32'hC0DE_0001);
    expect_register(ADDR_SCRATCH, 32'hC0DE_0001);
    id = send_data(1'b0, 40'h11_1111_1111, 3);
    frames[id].optional = 1'b1;
    frames[id].doomed = 1'b1;
    settle_after_reset();
    for (int index = 0; index < 6; index++) key[index] = fresh_key();
    install(key[0], 1);
    install(key[1], 2);

    // Core reset during a 267-word frame
    note("core reset during a full-size frame");
    background_keys.delete();
    background_keys.push_back(key[1]);
    background_ports = 2'b10;
    background_words = 0;
    background_on = 1'b1;
    id = send_data(1'b0, key[0], MOST_WORDS);
    while (!frames[id].sent) @(posedge clk_mac);
    mac_cycles(130);
    pulse_core_reset(CORE_RESET_NS);
    mac_cycles(1);
    void'(send_data(1'b0, key[0], 3));
    reg_read(ADDR_STATUS, value);
    if (value[0] != 1'b1) fail($sformatf("STATUS %08h during the sweep", value));
    mac_cycles(200);
    background_on = 1'b0;
    after_core_reset();
    expect_register(ADDR_SCRATCH, 32'h0);
    expect_entry(key[0], 1'b0, 0, 0, 0);
    id = send_data(1'b0, key[0], MOST_WORDS);
    void'(send_data(1'b1, key[1], 5));
    wait_drained();

    // Core reset in each cycle of a register access
    note("core reset during register accesses");
    for (int offset = 0; offset < 8; offset++) core_reset_during_access(offset, 32'hA000_0000 + 32'(offset));

    // All three resets together, in mid-traffic
    note("all resets together");
    install(key[2], 3);
    background_keys.delete();
    background_keys.push_back(key[2]);
    background_ports = 2'b11;
    background_words = 0;
    background_on = 1'b1;
    mac_cycles(300);
    fork
      begin
        realtime unused;

        pulse_mac_reset(MAC_RESET_NS, unused);
      end
      pulse_core_reset(CORE_RESET_NS);
      begin
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
    join
    background_on = 1'b0;
    after_core_reset();

    // First frame after a MAC reset, at the first to fourth MAC edge
    note("frames in the first MAC cycles after a MAC reset");
    install(key[3], 4);
    wait_quiet(20);
    for (int edge_number = 1; edge_number <= 4; edge_number++) mac_reset_then_frame(edge_number, key[3]);

    // MAC resets alone in mid-traffic, mid-frame and at many FIFO pointer values
    note("MAC resets in mid-traffic");
    install(key[4], 5);
    wait_quiet(20);
    background_keys.delete();
    background_keys.push_back(key[3]);
    background_keys.push_back(key[4]);
    background_words = 0;
    background_on = 1'b1;
    for (int index = 0; index < 16; index++) residues[index] = 0;
    for (int step = 0; step < 40; step++) begin
      int waited = 0;

      // Reset when port 0 has written a chosen number of words, modulo 16, since the last reset.
      // The count is read at the falling edge, once the driver has counted the word of the
      // rising edge.
      mac_cycles(20);
      @(negedge clk_mac);
      while ((beats_sent(0) - beats_at_reset[0]) % 16 != step % 16 && waited < 400) begin
        @(negedge clk_mac);
        waited++;
      end
      #(1.0 + 0.37 * real'(step % 8));
      residues[(beats_sent(0) - beats_at_reset[0]) % 16]++;
      pulse_mac_reset(MAC_RESET_NS, third_edge);
      beats_at_reset[0] = beats_sent(0);
    end
    background_on = 1'b0;
    wait_drained();
    begin
      int covered = 0;

      for (int index = 0; index < 16; index++) covered += (residues[index] > 0) ? 1 : 0;
      $display("BENCH MAC resets met %0d of the 16 write-pointer values of port 0", covered);
      if (covered < 16) fail($sformatf("MAC resets met only %0d write-pointer values", covered));
    end
    id = send_data(1'b0, key[3], 40);
    void'(send_data(1'b1, key[4], 3));
    wait_drained();

    // Each reset alone and all three together in traffic
    reset_in_traffic(1'b1, 1'b0, 1'b0, key[3], 4);
    reset_in_traffic(1'b0, 1'b0, 1'b1, key[3], 4);
    reset_in_traffic(1'b0, 1'b1, 1'b0, key[3], 4);
    reset_in_traffic(1'b1, 1'b1, 1'b1, key[3], 4);
    install(key[4], 5);

    // Test mode: the reset synchronizers pass the reset ports straight through. Only the resets
    // are judged there, since the open clock gates leave the counters free.
    note("resets in test mode");
    ready_mode = READY_LOW;
    id = send_data(1'b0, key[3], 3);
    wait_ports_idle();
    core_cycles(40);
    test_mode = 1'b1;
    fork
      begin
        bit [31:0] ignored;
        bit        error;

        register_access(1'b0, ADDR_ID, 32'h0, ignored, error);
      end
      begin
        wait (reg_ack === 1'b1);
        @(negedge clk_reg);
        host_reset = 1'b1;
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
    join
    reg_req = 1'b0;
    host_reset = 1'b0;
    register_busy = 1'b0;
    pulse_core_reset(CORE_RESET_NS);
    core_cycles(4);
    test_mode = 1'b0;
    ready_mode = READY_HIGH;
    fork
      begin
        realtime unused;

        pulse_mac_reset(MAC_RESET_NS, unused);
      end
      pulse_core_reset(CORE_RESET_NS);
      begin
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
    join
    after_core_reset();
    install(key[3], 4);
    install(key[4], 5);

    // Register resets in each cycle of an access, then an access in the first cycle after one
    note("register resets during accesses");
    reg_write_value(ADDR_SCRATCH, 32'h0000_5555);
    for (int offset = 0; offset < 10; offset++) begin
      bit [31:0] old_value;

      reg_read(ADDR_SCRATCH, old_value);
      register_reset_during_access(offset, old_value, 32'h5500_0000 + 32'(offset));
    end
    register_reset_then_access();

    // Frames keep flowing through a register reset
    background_on = 1'b1;
    mac_cycles(100);
    register_reset_then_access();
    mac_cycles(100);
    background_on = 1'b0;
    background_ports = 2'b11;
    background_words = MOST_WORDS;
    wait_drained();
    check_all_delivered();
    check_accounting();
  endtask

  // WRITE-POINTER CENSUS
  int beats_at_reset [2] = '{0, 0};

  function automatic int beats_sent(int port);
    return port_beats[port];
  endfunction

  // PROTOCOL MODEL CASES
  // Each case replays the steps of a trace by which the protocol model fails once a guard is
  // taken out, and checks that the guard holds in the block.
  function automatic void free_tags(int id);
    frames[id].queues = core_queue_mask() | EXCEPTION_ONLY;
    frames[id].reasons = 8'b0011_1111;
    frames[id].follow = 1'b0;
    frames[id].learn = 1'b0;
  endfunction

  // A command whose outcome depends on timing: the bench learns it from CMD_RESULT.
  task automatic command_any(input bit [2:0] operation, input bit [39:0] key, input int argument, output bit accepted);
    bit error;

    if (operation == FW_MIGRATE) begin
      announced_key = key;
      announced_queue = exchange_owner.exists(key) ? exchange_owner[key] : -1;
      announced_target = argument;
      announced = 1'b1;
    end
    command(operation, key, argument, error);
    announced = 1'b0;
    accepted = !error;
    events_exact = 1'b0;
    if (accepted && operation == FW_MIGRATE) begin
      int slot = int'(last_result[5:4]);

      if (!migrations[slot].active) open_migration(slot, key, announced_queue, argument);
    end
    exchange_state[key] = XCH_DEAD;
  endtask

  task automatic run_model();
    bit [39:0] key [8];
    int        id [8];
    int        slot [2];
    bit        accepted;

    run_limit_ns = 4.0e5;
    power_up();
    for (int index = 0; index < 8; index++) key[index] = fresh_key();

    // Acknowledge guard: an FCP_CMND allocates, is migrated before it leaves, and the drain is
    // acknowledged at once.
    note("model case: acknowledge before the marker of an allocated exchange");
    ready_mode = READY_LOW;
    id[0] = send_command(1'b0, key[0]);
    wait_ports_idle();
    core_cycles(40);
    exchange_owner[key[0]] = -1;
    announced_key = key[0];
    announced_queue = -1;
    announced_target = 1;
    announced = 1'b1;
    begin
      bit error;

      command(FW_MIGRATE, key[0], 1, error);
      announced = 1'b0;
      if (error) fail("migration of an allocated exchange refused");
      slot[0] = int'(last_result[5:4]);
      open_migration(slot[0], key[0], int'(last_result[11:8]), 1);
    end
    exchange_state[key[0]] = XCH_MIGRATING;
    exchange_owner[key[0]] = 1;
    drain_acknowledge(slot[0], 1'b1);
    id[1] = send_data(1'b1, key[0], 3);
    wait_ports_idle();
    core_cycles(40);
    ready_mode = READY_HIGH;
    wait_marker(slot[0]);
    drain_acknowledge(slot[0]);
    wait_drained();
    migration_done(slot[0]);

    // Marker mask: two installs on one core, back to back, first behind an empty exception
    // list and then behind missed frames of both keys.
    note("model case: two installs back to back");
    install(key[1], 0);
    install(key[2], 0);
    id[0] = send_data(1'b0, key[1], 3);
    id[1] = send_data(1'b1, key[2], 3);
    wait_drained();
    ready_mode = READY_LOW;
    id[0] = send_data(1'b0, key[3], 3);
    id[1] = send_data(1'b1, key[4], 3);
    wait_ports_idle();
    core_cycles(40);
    command_done = 1'b0;
    fork
      begin
        install(key[3], 1);
        install(key[4], 1);
        command_done = 1'b1;
      end
    join_none
    core_cycles(600);
    exchange_state[key[3]] = XCH_ACTIVE;
    exchange_owner[key[3]] = 1;
    exchange_state[key[4]] = XCH_ACTIVE;
    exchange_owner[key[4]] = 1;
    id[2] = send_data(1'b0, key[3], 3);
    id[3] = send_data(1'b1, key[4], 3);
    wait_ports_idle();
    core_cycles(40);
    ready_mode = READY_HIGH;
    while (!command_done) @(posedge clk_reg);
    wait_drained();

    // Acknowledge guard after a slot is reused: install, splice, migrate, acknowledge at once.
    note("model case: acknowledge of a reused slot");
    install(key[5], 0);
    wait_quiet(20);
    ready_mode = READY_LOW;
    id[0] = send_data(1'b0, key[5], 3);
    wait_ports_idle();
    core_cycles(40);
    migrate(key[5], 1, slot[0]);
    drain_acknowledge(slot[0], 1'b1);
    ready_mode = READY_HIGH;
    wait_marker(slot[0]);
    drain_acknowledge(slot[0]);
    wait_drained();
    migration_done(slot[0]);

    // Marker mask over a long mix of a failed FCP_CMND, installs, migrations and retires of
    // two keys, in the order of the model's trace. Outcomes that depend on timing are free.
    note("model case: installs, migrations and retires of two keys");
    id[0] = send(1'b1, key[7], RCTL_FCP_CMND, TYPE_FCP, 3, 1'b0);
    command_any(FW_INSTALL, key[6], 1, accepted);
    command_any(FW_MIGRATE, key[7], 1, accepted);
    core_cycles(60);
    command_any(FW_RETIRE, key[6], 0, accepted);
    id[1] = send_data(1'b0, key[6], 3);
    free_tags(id[1]);
    id[2] = send_command(1'b1, key[7]);
    free_tags(id[2]);
    command_any(FW_INSTALL, key[6], 1, accepted);
    core_cycles(60);
    command_any(FW_RETIRE, key[7], 0, accepted);
    id[3] = send_data(1'b1, key[7], 3);
    free_tags(id[3]);
    command_any(FW_RETIRE, key[6], 0, accepted);
    core_cycles(60);
    id[4] = send(1'b0, key[6], RCTL_FCP_CMND, TYPE_FCP, 3, 1'b0);
    free_tags(id[4]);
    command_any(FW_MIGRATE, key[6], 0, accepted);
    for (int index = 0; index < MSLOTS; index++) begin
      if (migrations[index].active) begin
        wait_marker(index);
        drain_acknowledge(index);
        migration_done(index);
      end
    end
    wait_drained();

    check_all_delivered();
    check_accounting();
  endtask
