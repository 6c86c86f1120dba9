  // START AND ACCOUNTING
  int optional_sent [2];

  task automatic power_up();
    bit [31:0] value;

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
    if (admitted - delivered_frames != counted(EV_TX_ABORTED)) begin
      fail($sformatf("%0d frames admitted, %0d delivered, but %0d counted as popped after an abort", admitted,
                     delivered_frames, counted(EV_TX_ABORTED)));
    end
    if (counted(EV_TX_MARKER) != delivered_markers) begin
      fail($sformatf("%0d drain markers delivered, %0d counted", delivered_markers, counted(EV_TX_MARKER)));
    end
    if (counted(EV_TX_FRAME) != delivered_frames && counted(EV_TX_FRAME) + counted(EV_TX_EXCEPTION) != delivered_frames) begin
      fail($sformatf("%0d frames delivered, counters give %0d frames and %0d exceptions", delivered_frames,
                     counted(EV_TX_FRAME), counted(EV_TX_EXCEPTION)));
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
    ready_low_percent = 1;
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
  endtask

  // OVERLOAD
  task automatic run_overload(bit one_owner);
  endtask

  // LATENCY
  task automatic run_latency();
  endtask

  task automatic run_migrate();
  endtask

  task automatic run_park();
  endtask

  task automatic run_reset();
  endtask

  task automatic run_errors();
  endtask

  task automatic run_registers();
  endtask
