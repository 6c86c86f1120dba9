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
    for (int set = 0; set < SETS; set++) set_entries[set] = 0;
    for (int slot = 0; slot < MSLOTS; slot++) migrations[slot].active = 1'b0;
    migration_slot_of.delete();
    statistics_baseline();
    clear_tallies();
    port_open[0] = 1'b1;
    port_open[1] = 1'b1;
  endtask

  function automatic void clear_tallies();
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
    if (counted(EV_ABORT_RING0) + counted(EV_ABORT_RING1) + counted(EV_ABORT_OPEN0) + counted(EV_ABORT_OPEN1) !=
        counted(EV_TX_ABORTED)) begin
      fail($sformatf("ring aborts %0d and %0d and open aborts %0d and %0d do not add up to %0d popped aborted frames",
                     counted(EV_ABORT_RING0), counted(EV_ABORT_RING1), counted(EV_ABORT_OPEN0), counted(EV_ABORT_OPEN1),
                     counted(EV_TX_ABORTED)));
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
    longint words_before;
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
    check_all_delivered();
    check_accounting();
    $display("FIGURE workload_frames %0d", delivered_frames);
    $display("FIGURE workload_words_per_cycle %0.3f", real'(delivered_words) / real'(core_cycle - start));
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
  // Header-only frames with four idles on both ports, every exchange already installed.
  task automatic run_overload(bit one_owner);
    bit [39:0] keys [$];
    bit [39:0] misses [$];
    longint    start;
    real       interval;

    run_limit_ns = 1.2e6;
    power_up();
    for (int index = 0; index < 24; index++) begin
      bit [39:0] key = fresh_key();

      install(key, one_owner ? 0 : index % queue_count);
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

    // With the fabric held off, 200 frames per port must all find room in an empty ring.
    ready_mode = READY_LOW;
    for (int index = 0; index < 200; index++) begin
      void'(send_data(1'b0, keys[random_below(keys.size())], 3, 12));
      void'(send_data(1'b1, keys[random_below(keys.size())], 3, 12));
    end
    wait_ports_idle();
    core_cycles(100);
    ready_mode = READY_HIGH;
    wait_drained();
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

  // LATENCY
  // The MAC clock is stretched once before each frame, so that the edge sampling the last header
  // word falls at a chosen phase of the core clock.
  localparam int LATENCY_STEPS = 64;
  localparam int LATENCY_LIMIT = 9;

  task automatic send_at_phase(int id, int step);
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
    frames[id].measure = 1'b1;
    mac_queue[frames[id].port].push_back(id);
  endtask

  task automatic run_latency();
    bit [39:0] hit_keys [2];
    int        worst_step = -1;

    run_limit_ns = 4.0e5;
    power_up();
    hit_keys[0] = fresh_key();
    hit_keys[1] = fresh_key();
    install(hit_keys[0], 1);
    install(hit_keys[1], queue_count - 1);
    wait_quiet(50);

    for (int step = 0; step < LATENCY_STEPS; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int id;
        int largest_before = latency_largest;

        case (kind)
          0: id = make_frame(1'b0, hit_keys[0], RCTL_FCP_DATA, 3);
          1: id = make_frame(1'b1, hit_keys[1], RCTL_FCP_XFER_RDY, 3);
          default: id = make_frame(bit'(step % 2), fresh_key(), RCTL_FCP_CMND, 3);
        endcase
        send_at_phase(id, step);
        wait_delivered(id, 2000);
        core_cycles(12);
        if (latency_largest > largest_before && latency_largest > LATENCY_LIMIT) worst_step = step;
      end
    end
    wait_drained();
    check_all_delivered();
    check_accounting();
    $display("BENCH %0d frames measured over %0d phase steps", latency_samples, LATENCY_STEPS);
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

  // PARKED RING
  task automatic run_park();
  endtask

  // RESETS
  task automatic run_reset();
  endtask

  // ERRORS AND LIMITS
  task automatic run_errors();
  endtask

  // REGISTERS
  task automatic run_registers();
  endtask
