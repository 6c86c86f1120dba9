  // FABRIC READY
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,                              // low bursts of 1 to 8 cycles
    READY_LOW
  } ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_low_percent = 0;
  int          ready_hold = 0;

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH: fab_ready = 1'b1;
      READY_LOW: fab_ready = 1'b0;
      default: begin
        if (ready_hold > 0) begin
          ready_hold = ready_hold - 1;
          fab_ready = 1'b0;
        end else if (chance(ready_low_percent)) begin
          ready_hold = random_range(0, 7);
          fab_ready = 1'b0;
        end else begin
          fab_ready = 1'b1;
        end
      end
    endcase
  end

  // MIGRATIONS SEEN BY THE SCOREBOARD
  typedef struct {
    bit        active;
    bit [39:0] key;
    int        old_queue;
    int        target;
    bit        beat;                           // a marker beat is expected on the old queue
    bit        marker_seen;
    longint    marker_cycle;
    bit        acknowledged;
  } migration_t;

  migration_t migrations [MSLOTS];
  int         migration_slot_of [bit [39:0]];

  // SCOREBOARD STATE
  localparam int ORDER_MARGIN = 40;           // core cycles by which a header must lead to be looked up first

  bit          capture_open = 1'b0;
  bit [63:0]   capture_words [$];
  bit [7:0]    capture_keep [$];
  bit [3:0]    capture_queue;
  bit [2:0]    capture_error;
  longint      capture_cycle;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  bit          previous_reset_n = 1'b0;
  logic [127:0] previous_data;
  logic [15:0] previous_keep;
  logic [9:0]  previous_tags;
  logic [127:0] idle_data = '0;                // last beat offered, zero after a core reset
  logic [15:0] idle_keep = '0;
  logic [9:0]  idle_tags = '0;
  int          delivered_frames = 0;
  int          delivered_markers = 0;
  longint      delivered_words = 0;
  int          delivered_per_queue [16];
  int          delivered_per_port [2];
  int          crc_delivered [2];
  longint      last_beat_cycle = 0;
  longint      ordered_serial [bit [56:0]];
  longint      ordered_cycle [bit [56:0]];
  bit          drops_allowed = 1'b0;
  bit          vector_mode = 1'b0;             // expectations come from the reference vectors

  // LATENCY AND INTERVAL FIGURES
  int          latency_largest = -1;
  int          latency_smallest = -1;
  int          latency_samples = 0;
  bit          interval_open = 1'b0;
  longint      interval_first = 0;
  longint      interval_last = 0;
  int          interval_frames = 0;

  // FABRIC MONITOR
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    core_edge_step = $realtime - core_edge_time;
    core_edge_time = $realtime;

    if (checking) begin
      if ($isunknown(fab_valid) || (fab_valid && $isunknown({fab_first, fab_last, fab_marker, fab_queue, fab_error}))) begin
        fail("fabric control output unknown");
      end
      if (!rst_core_n && !previous_reset_n && fab_valid) begin
        fail("fab_valid high while the core is in reset");
      end
      if (!rst_core_n && !previous_reset_n &&
          (fab_data !== '0 || fab_keep !== '0 || {fab_first, fab_last, fab_marker, fab_queue, fab_error} !== '0)) begin
        fail("fabric outputs not zero while the core is in reset");
      end
      if (rst_core_n && previous_reset_n && fab_valid === 1'b0 &&
          (fab_data !== idle_data || fab_keep !== idle_keep ||
           {fab_first, fab_last, fab_marker, fab_queue, fab_error} !== idle_tags)) begin
        fail($sformatf("fabric outputs moved while fab_valid was low: data %032h keep %04h tags %03h, last beat %032h %04h %03h",
                       fab_data, fab_keep, {fab_first, fab_last, fab_marker, fab_queue, fab_error}, idle_data,
                       idle_keep, idle_tags));
      end
      if (rst_core_n && previous_reset_n && previous_valid && !previous_ready) begin
        if (!fab_valid) begin
          fail("fab_valid dropped before the beat was accepted");
        end else if (fab_data !== previous_data || fab_keep !== previous_keep ||
                     {fab_first, fab_last, fab_marker, fab_queue, fab_error} !== previous_tags) begin
          fail("fabric beat changed while fab_valid was high and fab_ready low");
        end
      end
      if (fab_valid && fab_ready && rst_core_n) accept_beat();

      // A core reset cuts off the frame on the stream, whose rest is lost with the block's contents.
      if (!rst_core_n && capture_open) begin
        note("core reset cut off the frame on the fabric");
        capture_open = 1'b0;
      end
    end

    if (!rst_core_n) begin
      idle_data = '0;
      idle_keep = '0;
      idle_tags = '0;
    end else if (fab_valid === 1'b1) begin
      idle_data = fab_data;
      idle_keep = fab_keep;
      idle_tags = {fab_first, fab_last, fab_marker, fab_queue, fab_error};
    end
    previous_valid = fab_valid === 1'b1;
    previous_ready = fab_ready;
    previous_reset_n = rst_core_n;
    previous_data = fab_data;
    previous_keep = fab_keep;
    previous_tags = {fab_first, fab_last, fab_marker, fab_queue, fab_error};
  end

  function automatic void accept_beat();
    last_beat_cycle = core_cycle;
    if (fab_marker) begin
      if (!fab_first || !fab_last || fab_keep != 16'hFFFF || fab_error != REASON_NONE) begin
        fail($sformatf("marker beat malformed: first %b last %b keep %04h error %0d", fab_first, fab_last, fab_keep,
                       fab_error));
      end
      if (capture_open) fail("marker beat inside a frame");
      if (fab_data[127:42] != '0) fail($sformatf("marker beat has stray data bits %032h", fab_data));
      if (vector_mode) begin
        vector_marker_arrived(int'(fab_queue), int'(fab_data[41:40]), fab_data[39:0]);
      end else begin
        marker_arrived(int'(fab_queue), int'(fab_data[41:40]), fab_data[39:0]);
      end
      return;
    end

    if (fab_first) begin
      if (capture_open) fail("first beat of a frame inside another frame");
      capture_open = 1'b1;
      capture_words.delete();
      capture_keep.delete();
      capture_queue = fab_queue;
      capture_error = fab_error;
      capture_cycle = core_cycle;
      if (interval_open) begin
        if (interval_frames == 0) interval_first = core_cycle;
        interval_last = core_cycle;
        interval_frames++;
      end
    end else if (!capture_open) begin
      fail("fabric beat outside a frame");
      return;
    end else if (fab_queue != capture_queue || fab_error != capture_error) begin
      fail($sformatf("tags changed inside a frame: queue %0d error %0d, first beat had %0d and %0d", fab_queue,
                     fab_error, capture_queue, capture_error));
    end

    capture_words.push_back(fab_data[127:64]);
    capture_words.push_back(fab_data[63:0]);
    capture_keep.push_back(fab_keep[15:8]);
    capture_keep.push_back(fab_keep[7:0]);
    if (fab_last) begin
      capture_open = 1'b0;
      frame_arrived();
    end
    if (capture_words.size() > 2 * MOST_WORDS + 2) begin
      fail("frame over twice the longest frame on the fabric");
      capture_open = 1'b0;
    end
  endfunction

  // FRAME CHECKS
  int stray_bytes = 0;                         // frames with data in bytes that are not kept
  function automatic bit [63:0] byte_mask(bit [7:0] keep);
    bit [63:0] mask;

    for (int index = 0; index < 8; index++) mask[8 * index +: 8] = {8{keep[index]}};
    return mask;
  endfunction

  function automatic void frame_arrived();
    int        id = int'(capture_words[0][55:32]);
    int        queue = int'(capture_queue);
    bit [39:0] key;
    bit [15:0] queues;
    bit [56:0] same_port;
    bit [56:0] other_port;

    if (id >= frame_count || !frames[id].sent) begin
      fail($sformatf("unknown frame on the fabric, first words %016h %016h, queue %0d", capture_words[0],
                     capture_words[1], queue));
      return;
    end
    if (frames[id].delivered) begin
      fail($sformatf("%s delivered twice", frame_name(id)));
      return;
    end
    if (verbose) begin
      $display("BENCH %0.3f ns: %s delivered on queue %0d with error %0d", $realtime, frame_name(id), queue,
               capture_error);
    end
    frames[id].delivered = 1'b1;
    frames[id].delivered_cycle = capture_cycle;
    frames[id].final_cycle = core_cycle;
    frames[id].delivered_queue = queue;
    delivered_frames++;
    delivered_words += frames[id].words;
    delivered_per_queue[queue]++;
    delivered_per_port[frames[id].port]++;
    if (!frames[id].crc_ok) crc_delivered[frames[id].port]++;
    key = frames[id].key;

    // Contents
    if (frames[id].cut > 0) fail($sformatf("%s was cut off at the port but delivered", frame_name(id)));
    if (frames[id].doomed) fail($sformatf("%s should have been aborted but was delivered", frame_name(id)));
    if (capture_words.size() != 2 * ((frames[id].words + 1) / 2)) begin
      fail($sformatf("%s delivered with %0d beats", frame_name(id), capture_words.size() / 2));
    end else begin
      for (int index = 0; index < capture_words.size(); index++) begin
        bit [7:0] keep = word_keep(id, index);

        if (capture_keep[index] != keep) begin
          fail($sformatf("%s word %0d keep %02h, expected %02h", frame_name(id), index, capture_keep[index], keep));
          break;
        end
        if ((capture_words[index] & byte_mask(keep)) != (frame_word(id, index) & byte_mask(keep))) begin
          fail($sformatf("%s word %0d is %016h, expected %016h", frame_name(id), index, capture_words[index],
                         frame_word(id, index)));
          break;
        end
        if ((capture_words[index] & ~byte_mask(keep)) != 64'h0) begin
          if (stray_bytes == 0) begin
            fail($sformatf("%s word %0d has bytes set outside keep %02h: %016h (later cases counted at the end)",
                           frame_name(id), index, keep, capture_words[index]));
          end
          stray_bytes++;
          break;
        end
      end
    end

    // Tags
    queues = allowed_queues(id);
    if (!queues[queue]) begin
      fail($sformatf("%s tagged queue %0d, expected mask %04h", frame_name(id), queue, queues));
    end
    if ((queue == 15) != (capture_error != REASON_NONE)) begin
      fail($sformatf("%s tagged queue %0d with error %0d", frame_name(id), queue, capture_error));
    end
    if (!frames[id].reasons[capture_error]) begin
      fail($sformatf("%s tagged error %0d, expected mask %02h", frame_name(id), capture_error, frames[id].reasons));
    end
    if (frames[id].pair) begin
      pair_outcome(id, queue, int'(capture_error));
    end else if (frames[id].learn && queue < queue_count && state_of(key) == XCH_ALLOCATING) begin
      exchange_owner[key] = queue;
      exchange_state[key] = XCH_ACTIVE;
    end

    // Exchange order
    same_port = {16'(frames[id].epoch), frames[id].port, key};
    other_port = {16'(frames[id].epoch), ~frames[id].port, key};
    if (ordered_serial.exists(same_port) && ordered_serial[same_port] > frames[id].port_serial) begin
      fail($sformatf("%s overtook a later frame of its exchange from its own port", frame_name(id)));
    end
    if (ordered_cycle.exists(other_port) && ordered_cycle[other_port] > frames[id].header_cycle + ORDER_MARGIN) begin
      fail($sformatf("%s overtook a later frame of its exchange from the other port", frame_name(id)));
    end
    ordered_serial[same_port] = frames[id].port_serial;
    if (!ordered_cycle.exists(same_port) || ordered_cycle[same_port] < frames[id].header_cycle) begin
      ordered_cycle[same_port] = frames[id].header_cycle;
    end

    // Drain markers
    if (migration_slot_of.exists(key)) begin
      int slot = migration_slot_of[key];

      if (migrations[slot].active && migrations[slot].beat) begin
        if (queue == migrations[slot].old_queue && migrations[slot].marker_seen) begin
          fail($sformatf("%s left on its old queue %0d after its drain marker", frame_name(id), queue));
        end
        if (queue == migrations[slot].target && !migrations[slot].acknowledged) begin
          fail($sformatf("%s left on its new queue %0d before the drain acknowledge", frame_name(id), queue));
        end
      end
    end

    vector_frame_arrived(id, queue, int'(capture_error));

    // Latency
    if (frames[id].measure) begin
      int latency = int'(capture_cycle - frames[id].header_cycle);

      latency_samples++;
      if (latency > latency_largest) latency_largest = latency;
      if (latency_smallest < 0 || latency < latency_smallest) latency_smallest = latency;
    end
  endfunction

  // A marker can leave before the migrate command's acknowledge, so the command is announced first.
  bit [39:0] announced_key = '0;
  int        announced_queue = -1;
  int        announced_target = -1;
  bit        announced = 1'b0;

  function automatic void open_migration(int slot, bit [39:0] key, int old_queue, int target);
    migrations[slot].active = 1'b1;
    migrations[slot].key = key;
    migrations[slot].old_queue = old_queue;
    migrations[slot].target = target;
    migrations[slot].beat = 1'b1;
    migrations[slot].marker_seen = 1'b0;
    migrations[slot].marker_cycle = 0;
    migrations[slot].acknowledged = 1'b0;
    migration_slot_of[key] = slot;
  endfunction

  function automatic void marker_arrived(int queue, int slot, bit [39:0] key);
    if (announced && !migrations[slot].active && key == announced_key) begin
      open_migration(slot, key, announced_queue, announced_target);
      announced = 1'b0;
    end
    if (verbose) $display("BENCH %0.3f ns: marker of slot %0d, key %010h, on queue %0d", $realtime, slot, key, queue);
    delivered_markers++;
    if (!migrations[slot].active || !migrations[slot].beat || migrations[slot].marker_seen) begin
      fail($sformatf("unexpected drain marker for slot %0d, key %010h, queue %0d", slot, key, queue));
      return;
    end
    if (key != migrations[slot].key || queue != migrations[slot].old_queue) begin
      fail($sformatf("drain marker of slot %0d carries key %010h on queue %0d, expected %010h on %0d", slot, key,
                     queue, migrations[slot].key, migrations[slot].old_queue));
    end
    migrations[slot].marker_seen = 1'b1;
    migrations[slot].marker_cycle = core_cycle;
  endfunction

  // DRAIN
  // Wait for the ports to finish and the fabric to fall quiet, then list what never arrived.
  task automatic wait_drained(int quiet_cycles = 400, int most_cycles = 200000);
    longint start = core_cycle;

    wait_ports_idle();
    while (core_cycle - last_beat_cycle < quiet_cycles || outstanding() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > most_cycles) begin
        fail("fabric did not drain");
        break;
      end
      if (outstanding() > 0 && core_cycle - last_beat_cycle > 4 * quiet_cycles && core_cycle - start > 4 * quiet_cycles &&
          fab_ready_expected()) break;
    end
  endtask

  function automatic bit fab_ready_expected();
    return ready_mode != READY_LOW;
  endfunction

  int drain_scan = 0;
  int checked_from = 0;

  function automatic bit awaited(int id);
    return frames[id].sent && !frames[id].delivered && !frames[id].optional && frames[id].cut == 0 &&
           !frames[id].droppable && !frames[id].doomed;
  endfunction

  // Frames below drain_scan are delivered or may vanish, and stay so.
  function automatic int outstanding();
    while (drain_scan < frame_count && !awaited(drain_scan)) drain_scan++;
    return (drain_scan < frame_count) ? 1 : 0;
  endfunction

  function automatic void check_all_delivered();
    int missing = 0;

    for (int id = checked_from; id < frame_count; id++) begin
      if (awaited(id)) begin
        if (missing < 10) fail($sformatf("%s never delivered", frame_name(id)));
        missing++;
      end
      if (!frames[id].sent) fail($sformatf("%s never sent", frame_name(id)));
    end
    if (missing >= 10) fail($sformatf("%0d frames never delivered in all", missing));
    checked_from = frame_count;
  endfunction
