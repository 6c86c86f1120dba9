  // REFERENCE VECTORS
  // The directed cases of the reference model, one file per case, each on a block fresh out of
  // core reset. Every input line is applied once the one before has taken effect.
  localparam int VECTOR_LINES = 1024;
  localparam int VECTOR_SETTLE = 80;           // core cycles for a lookup, a splice or a frame to leave

  localparam bit [3:0] VECTOR_PORT0 = 4'd0;
  localparam bit [3:0] VECTOR_PORT1 = 4'd1;
  localparam bit [3:0] VECTOR_COMMAND = 4'd2;
  localparam bit [3:0] VECTOR_DRAIN_ACK = 4'd3;
  localparam bit [3:0] VECTOR_MARKER = 4'd4;
  localparam bit [3:0] VECTOR_READY = 4'd5;
  localparam bit [3:0] VECTOR_COUNTER = 4'd6;
  localparam bit [3:0] VECTOR_QUEUE_FRAMES = 4'd7;
  localparam bit [3:0] VECTOR_END = 4'hF;

  typedef struct packed {
    bit [3:0]  kind;
    bit [39:0] key;
    bit [7:0]  first;                          // R_CTL, command op, slot or event
    bit [7:0]  second;                         // TYPE or CMD_ARG
    bit [11:0] length;
    bit [3:0]  crc_ok;
    bit [3:0]  queue;
    bit [3:0]  error;
    bit [11:0] position;
    bit [31:0] result;
  } vector_t;

  typedef struct {
    bit [39:0] key;
    int        slot;
    int        queue;
    int        position;
  } marker_seen_t;

  logic [127:0] vector_words [VECTOR_LINES];
  string        vector_file = "";
  int           vector_items [bit [39:0]];     // fabric items of each key so far
  int           vector_position [int];         // by frame number
  int           vector_line_of [int];
  marker_seen_t vector_markers [$];

  function automatic string vector_place(int index);
    return $sformatf("%s line %0d", vector_file, index + 2);
  endfunction

  function automatic int next_item(bit [39:0] key);
    int position = vector_items.exists(key) ? vector_items[key] : 0;

    vector_items[key] = position + 1;
    return position;
  endfunction

  // Called from the fabric monitor for every frame and marker beat
  function automatic void vector_frame_arrived(int id, int queue, int error);
    int position;

    if (!vector_mode || !vector_position.exists(id)) return;
    position = next_item(frames[id].key);
    if (position != vector_position[id] || !frames[id].queues[queue] || !frames[id].reasons[error]) begin
      fail($sformatf("%s: %s left as item %0d of its key on queue %0d with error %0d, expected item %0d",
                     vector_place(vector_line_of[id]), frame_name(id), position, queue, error, vector_position[id]));
    end
  endfunction

  function automatic void vector_marker_arrived(int queue, int slot, bit [39:0] key);
    marker_seen_t seen;

    delivered_markers++;
    seen.key = key;
    seen.slot = slot;
    seen.queue = queue;
    seen.position = next_item(key);
    vector_markers.push_back(seen);
    if (verbose) note($sformatf("marker of slot %0d, key %010h, on queue %0d", slot, key, queue));
  endfunction

  // Markers must have left by the line that expects them, and no others
  task automatic expect_vector_marker(vector_t line, int index);
    foreach (vector_markers[entry]) begin
      if (vector_markers[entry].key == line.key && vector_markers[entry].slot == int'(line.first[1:0])) begin
        if (vector_markers[entry].queue != int'(line.queue) || vector_markers[entry].position != int'(line.position)) begin
          fail($sformatf("%s: marker of slot %0d, key %010h left on queue %0d as item %0d, expected queue %0d item %0d",
                         vector_place(index), line.first[1:0], line.key, vector_markers[entry].queue,
                         vector_markers[entry].position, line.queue, line.position));
        end
        vector_markers.delete(entry);
        return;
      end
    end
    fail($sformatf("%s: no marker beat of slot %0d, key %010h", vector_place(index), line.first[1:0], line.key));
  endtask

  task automatic check_stray_markers(int index);
    foreach (vector_markers[entry]) begin
      fail($sformatf("%s: marker beat of slot %0d, key %010h on queue %0d, which the vectors do not expect there",
                     vector_place(index), vector_markers[entry].slot, vector_markers[entry].key,
                     vector_markers[entry].queue));
    end
    vector_markers.delete();
  endtask

  // Wait until the last input line has taken effect
  task automatic settle_vector_line();
    longint start;

    wait_ports_idle();
    start = core_cycle;
    while (core_cycle - start < VECTOR_SETTLE ||
           (ready_mode == READY_HIGH && core_cycle - last_beat_cycle < VECTOR_SETTLE)) begin
      @(posedge clk_core);
    end
  endtask

  // STEPS
  task automatic apply_vector_frame(vector_t line, int index);
    int words = (int'(line.length) + 7) / 8;
    int id = new_frame(bit'(line.kind[0]), line.key, line.first, line.second, words, line.crc_ok[0]);

    frames[id].last_keep = (line.length % 8 == 4) ? 8'hF0 : 8'hFF;
    frames[id].queues = 16'(1) << line.queue;
    frames[id].reasons = 8'(1) << line.error;
    frames[id].follow = 1'b0;
    frames[id].learn = 1'b0;
    vector_position[id] = int'(line.position);
    vector_line_of[id] = index;
    mac_queue[line.kind[0]].push_back(id);
    settle_vector_line();
  endtask

  // CMD_RESULT fields: hit, refused, way, state, owner and pending always, slot and target
  // only for an entry that is moving.
  task automatic apply_vector_command(vector_t line, int index);
    bit [31:0] ignored;
    bit [31:0] result;
    bit [31:0] mask = 32'h03FF_0FCF;
    bit        error;

    reg_write_value(ADDR_CMD_SID, {8'h00, line.key[39:16]});
    reg_write_value(ADDR_CMD_OXID, {16'h0000, line.key[15:0]});
    reg_write_value(ADDR_CMD_ARG, {24'h0, line.second});
    register_access(1'b1, ADDR_CMD_OP, {24'h0, line.first}, ignored, error);
    reg_read(ADDR_CMD_RESULT, result);
    if (line.result[7:6] != 2'd0) mask |= 32'h0000_F030;
    if (error != line.error[0]) begin
      fail($sformatf("%s: command %0d on %010h with argument %0d %s", vector_place(index), line.first, line.key,
                     line.second, error ? "refused" : "accepted"));
    end
    if ((result & mask) != (line.result & mask)) begin
      fail($sformatf("%s: command %0d on %010h gives CMD_RESULT %08h, expected %08h under mask %08h",
                     vector_place(index), line.first, line.key, result, line.result, mask));
    end
    settle_vector_line();
  endtask

  task automatic apply_vector_drain_ack(vector_t line, int index);
    bit [31:0] ignored;
    bit        error;

    register_access(1'b1, ADDR_DRAIN_ACK, {30'h0, line.first[1:0]}, ignored, error);
    if (error != line.error[0]) begin
      fail($sformatf("%s: drain acknowledge of slot %0d %s", vector_place(index), line.first[1:0],
                     error ? "refused" : "accepted"));
    end
    settle_vector_line();
  endtask

  task automatic expect_vector_register(bit [11:0] address, vector_t line, int index);
    bit [31:0] value;

    reg_read(address, value);
    if (value != line.result) begin
      fail($sformatf("%s: register %03h reads %0d, expected %0d", vector_place(index), address, value, line.result));
    end
  endtask

  // FILES
  task automatic apply_vector_file(string name);
    bit closing = 1'b0;
    int lines = 0;

    vector_file = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < VECTOR_LINES; index++) vector_words[index] = '1;
    $readmemh(vector_file, vector_words);
    while (lines < VECTOR_LINES && vector_words[lines][127:124] != VECTOR_END) lines++;
    if (lines == 0) begin
      fail($sformatf("%s holds no vectors", vector_file));
      return;
    end
    note($sformatf("%s: %0d lines", vector_file, lines));

    vector_items.delete();
    vector_markers.delete();
    ready_mode = READY_HIGH;
    for (int index = 0; index < lines; index++) begin
      vector_t line = vector_t'(vector_words[index]);

      if (line.kind != VECTOR_MARKER) check_stray_markers(index);
      if ((line.kind == VECTOR_COUNTER || line.kind == VECTOR_QUEUE_FRAMES) && !closing) begin
        closing = 1'b1;
        ready_mode = READY_HIGH;
        wait_drained(VECTOR_SETTLE);
        check_all_delivered();
        check_stray_markers(index);
      end
      case (line.kind)
        VECTOR_PORT0, VECTOR_PORT1: apply_vector_frame(line, index);
        VECTOR_COMMAND: apply_vector_command(line, index);
        VECTOR_DRAIN_ACK: apply_vector_drain_ack(line, index);
        VECTOR_MARKER: expect_vector_marker(line, index);
        VECTOR_READY: begin
          ready_mode = line.first[0] ? READY_HIGH : READY_LOW;
          settle_vector_line();
        end
        VECTOR_COUNTER: expect_vector_register(ADDR_COUNTER + 12'(line.first), line, index);
        VECTOR_QUEUE_FRAMES: expect_vector_register(ADDR_QUEUE_FRAMES + 12'(line.first), line, index);
        default: fail($sformatf("%s: unknown kind %0d", vector_place(index), line.kind));
      endcase
    end
    if (!closing) fail($sformatf("%s has no counter lines", vector_file));
    note($sformatf("%s: %0d frames and %0d marker beats checked", vector_file, delivered_frames, delivered_markers));
  endtask

  task automatic run_vectors();
    string names [] = '{"steer", "set_full", "migrate", "install_retire", "errors", "automatic_retire", "model_cases"};

    run_limit_ns = 1.0e6;
    power_up();
    vector_mode = 1'b1;
    foreach (names[index]) begin
      if (index > 0) begin
        pulse_core_reset(CORE_RESET_NS);
        after_core_reset();
      end
      apply_vector_file(names[index]);
    end
    vector_mode = 1'b0;
  endtask
