  // FRAME RECORDS
  // Every frame carries its number in D_ID and in PARAMETER, so a delivered frame is found by its first beat.
  localparam int MOST_FRAMES = 40000;
  localparam int MOST_WORDS = 267;
  localparam bit [15:0] EXCEPTION_ONLY = 16'h8000;

  typedef struct {
    bit         port;
    bit [39:0]  key;
    int         words;
    bit [7:0]   last_keep;
    bit [7:0]   r_ctl;
    bit [7:0]   fc_type;
    bit [15:0]  seq_cnt;
    bit         crc_ok;
    bit [2:0]   sof_code;
    bit [2:0]   eof_code;
    int         cut;                           // words sent before the frame is cut off, 0 when whole
    int         gap;                           // idle MAC cycles after the frame
    int         pause_at;                      // idle MAC cycles inside the frame, after this word
    int         pause_cycles;
    int         pause_every;                   // repeat the pause after every so many words, 0 for once
    bit [15:0]  queues;                        // tags allowed at delivery
    bit [7:0]   reasons;
    bit         follow;                        // tagged with the exchange's owner as learned
    bit         learn;                         // allocating FCP_CMND: its tag is the new owner
    bit         optional;                      // may vanish uncounted, near a reset
    bit         droppable;                     // may be dropped or aborted, and then counted
    bit         doomed;                        // must be aborted by the design
    bit         pair;                          // one of an equal-hash pair, only one may allocate
    bit         sent;
    bit         admitted_surely;               // SOF presented while the port was open
    bit         delivered;
    bit         measure;
    longint     port_serial;
    realtime    sof_time;
    realtime    eof_time;
    realtime    header_time;
    realtime    header_phase;                  // after the last core edge, for the latency sweep
    int         epoch;                         // FCP_CMNDs of the key that could allocate, up to this frame
    longint     header_cycle;
    longint     eof_cycle;                     // first core edge after the EOF word, as header_cycle
    longint     delivered_cycle;
    longint     final_cycle;                   // last beat accepted
    int         delivered_queue;
  } frame_t;

  frame_t frames [MOST_FRAMES];
  int     frame_count = 0;
  longint port_serial [2];

  // EXCHANGE MODEL
  typedef enum int {
    XCH_NONE,
    XCH_ALLOCATING,                            // FCP_CMND in flight, owner learned at its delivery
    XCH_ACTIVE,
    XCH_MIGRATING,
    XCH_RETIRING,
    XCH_DEAD                                   // released by the design at a time the bench cannot see
  } exchange_state_t;

  exchange_state_t exchange_state [bit [39:0]];
  int              exchange_owner [bit [39:0]];
  int              exchange_previous [bit [39:0]];
  int              exchange_sequence [bit [39:0]];
  int              key_epoch [bit [39:0]];
  int              set_entries [SETS];
  int              queue_count = 8;

  function automatic bit [15:0] core_queue_mask();
    return 16'((32'd1 << queue_count) - 1);
  endfunction

  function automatic bit [8:0] set_of(bit [39:0] key);
    return key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ {5'b0, key[39:36]};
  endfunction

  function automatic bit [39:0] key_in_set(bit [23:0] s_id, bit [6:0] variant, bit [8:0] set);
    bit [39:0] key = {s_id, variant, 9'h000};

    key[8:0] = set ^ set_of(key);
    return key;
  endfunction

  function automatic exchange_state_t state_of(bit [39:0] key);
    return exchange_state.exists(key) ? exchange_state[key] : XCH_NONE;
  endfunction

  function automatic bit steered(bit [7:0] r_ctl, bit [7:0] fc_type);
    return fc_type == TYPE_FCP && (r_ctl == RCTL_FCP_CMND || r_ctl == RCTL_FCP_DATA ||
                                   r_ctl == RCTL_FCP_XFER_RDY || r_ctl == RCTL_FCP_RSP);
  endfunction

  function automatic bit [63:0] mix(bit [63:0] value);
    value ^= value >> 30;
    value *= 64'hBF58_476D_1CE4_E5B9;
    value ^= value >> 27;
    value *= 64'h94D0_49BB_1331_11EB;
    value ^= value >> 31;
    return value;
  endfunction

  // EXPECTED EVENTS
  // Counted as the frames and commands go out. Runs with drops, resets or free outcomes leave them inexact.
  int expected_events [EVENTS];
  bit events_exact = 1'b1;

  function automatic void expect_event(int event_number);
    expected_events[event_number]++;
  endfunction

  // FRAME WORDS
  function automatic bit [63:0] frame_word(int id, int index);
    bit [23:0] number = id[23:0];

    case (index)
      0: return {frames[id].r_ctl, number, 8'h00, frames[id].key[39:16]};
      1: return {frames[id].fc_type, (frames[id].r_ctl == RCTL_FCP_CMND) ? 24'h29_0000 : 24'h88_0000,
                 8'(id), 8'h00, frames[id].seq_cnt};
      2: return {frames[id].key[15:0], 16'hFFFF, 32'(id)};
      default: return mix({32'(id), 32'(index)});
    endcase
  endfunction

  function automatic bit [7:0] word_keep(int id, int index);
    if (index >= frames[id].words) return 8'h00;
    return (index == frames[id].words - 1) ? frames[id].last_keep : 8'hFF;
  endfunction

  // TAG EXPECTATION
  // Called in lookup order of the exchange, which is the order the tests queue its frames.
  function automatic void expect_tags(int id);
    bit [39:0] key = frames[id].key;
    bit        command = frames[id].r_ctl == RCTL_FCP_CMND && frames[id].fc_type == TYPE_FCP;
    bit        known = steered(frames[id].r_ctl, frames[id].fc_type);
    exchange_state_t state = state_of(key);
    bit [2:0]  reason = REASON_NONE;

    frames[id].follow = 1'b0;
    frames[id].learn = 1'b0;
    // Order holds within one exchange. Misses before an FCP_CMND that allocates belong to no
    // exchange, and frames of the new one may overtake them.
    if (!key_epoch.exists(key)) key_epoch[key] = 0;
    if (command && (state == XCH_NONE || state == XCH_DEAD)) key_epoch[key]++;
    frames[id].epoch = key_epoch[key];

    if (!known) expect_event(EV_UNKNOWN);
    if (!frames[id].crc_ok) expect_event(EV_CRC_ERROR0 + frames[id].port);
    case (state)
      XCH_ALLOCATING, XCH_ACTIVE, XCH_MIGRATING: begin
        frames[id].follow = 1'b1;
        if (!known) reason = REASON_UNKNOWN;
      end
      XCH_RETIRING: begin
        reason = known ? REASON_RETIRED : REASON_UNKNOWN;
        events_exact = 1'b0;
      end
      XCH_DEAD: begin
        reason = known ? REASON_MISS : REASON_UNKNOWN;
        events_exact = 1'b0;
      end
      default: begin
        if (!known) begin
          reason = REASON_UNKNOWN;
          expect_event(EV_MISS);
        end else if (!command) begin
          reason = REASON_MISS;
          expect_event(EV_MISS);
        end else if (set_entries[set_of(key)] >= WAYS) begin
          reason = REASON_FULL;
          expect_event(EV_SET_FULL);
        end else begin
          frames[id].learn = 1'b1;
          frames[id].follow = 1'b1;
          set_entries[set_of(key)]++;
          exchange_state[key] = XCH_ALLOCATING;
          exchange_owner[key] = -1;
          expect_event(EV_ALLOCATE);
        end
      end
    endcase

    // A header-only FCP_CMND brings its CRC error to the lookup and allocates nothing. A longer one
    // allocates and gives its entry back later, at a time the bench cannot see.
    if (!frames[id].crc_ok) begin
      reason = REASON_CRC;
      if (frames[id].learn && frames[id].words <= 3) begin
        frames[id].learn = 1'b0;
        frames[id].follow = 1'b0;
        set_entries[set_of(key)]--;
        exchange_state.delete(key);
        expected_events[EV_ALLOCATE]--;
        expect_event(EV_MISS);
      end else if (frames[id].learn) begin
        frames[id].learn = 1'b0;
        exchange_state[key] = XCH_DEAD;
        expect_event(EV_RETIRE);
        expect_event(EV_SPLICE);
      end
    end

    // A retired exchange may already be gone when a later frame looks it up.
    if (state == XCH_RETIRING && frames[id].crc_ok && known) begin
      frames[id].reasons = 8'b0010_1000;
    end else if (state == XCH_DEAD && frames[id].crc_ok && known) begin
      frames[id].reasons = 8'b0010_1000;
    end else begin
      frames[id].reasons = 8'(1) << reason;
    end
    if (reason != REASON_NONE) frames[id].follow = 1'b0;
    frames[id].queues = (reason == REASON_NONE) ? core_queue_mask() : EXCEPTION_ONLY;
    if (frames[id].follow && exchange_owner.exists(key) && exchange_owner[key] >= 0) begin
      frames[id].queues = 16'(1) << exchange_owner[key];
      frames[id].follow = 1'b0;
    end
    if (!exchange_sequence.exists(key)) exchange_sequence[key] = 0;
    frames[id].seq_cnt = 16'(exchange_sequence[key]);
    exchange_sequence[key]++;
  endfunction

  // FRAME CREATION
  function automatic int new_frame(bit port, bit [39:0] key, bit [7:0] r_ctl, bit [7:0] fc_type, int words,
                                   bit crc_ok = 1'b1);
    int id = frame_count;

    if (frame_count >= MOST_FRAMES) begin
      fail("frame table full");
      return 0;
    end
    frame_count++;
    frames[id].port = port;
    frames[id].key = key;
    frames[id].words = words;
    frames[id].last_keep = (words > 3 && chance(25)) ? 8'hF0 : 8'hFF;
    frames[id].r_ctl = r_ctl;
    frames[id].fc_type = fc_type;
    frames[id].crc_ok = crc_ok;
    frames[id].sof_code = 3'(random_range(1, 7));
    frames[id].eof_code = 3'(random_range(1, 7));
    frames[id].cut = 0;
    frames[id].gap = 4;
    frames[id].pause_at = 0;
    frames[id].pause_cycles = 0;
    frames[id].pause_every = 0;
    frames[id].optional = 1'b0;
    frames[id].droppable = drops_allowed;
    frames[id].doomed = 1'b0;
    frames[id].pair = 1'b0;
    frames[id].sent = 1'b0;
    frames[id].admitted_surely = 1'b0;
    frames[id].delivered = 1'b0;
    frames[id].measure = 1'b0;
    frames[id].port_serial = 0;
    frames[id].sof_time = 0.0;
    frames[id].eof_time = 0.0;
    frames[id].header_time = 0.0;
    frames[id].header_phase = 0.0;
    frames[id].header_cycle = 0;
    frames[id].eof_cycle = 0;
    frames[id].delivered_cycle = 0;
    frames[id].final_cycle = 0;
    frames[id].delivered_queue = -1;
    expect_tags(id);
    return id;
  endfunction

  // Queue one frame on its port and return its number.
  function automatic int send(bit port, bit [39:0] key, bit [7:0] r_ctl, bit [7:0] fc_type, int words,
                              bit crc_ok = 1'b1, int gap = 4);
    int id = new_frame(port, key, r_ctl, fc_type, words, crc_ok);

    frames[id].gap = gap;
    mac_queue[port].push_back(id);
    return id;
  endfunction

  function automatic int send_data(bit port, bit [39:0] key, int words = 3, int gap = 4);
    return send(port, key, RCTL_FCP_DATA, TYPE_FCP, words, 1'b1, gap);
  endfunction

  function automatic int send_command(bit port, bit [39:0] key, int gap = 4);
    return send(port, key, RCTL_FCP_CMND, TYPE_FCP, 8, 1'b1, gap);
  endfunction

  // Expected tag of a frame once its exchange's owner is known.
  function automatic bit [15:0] allowed_queues(int id);
    if (frames[id].learn) return frames[id].queues;
    if (frames[id].follow && exchange_owner.exists(frames[id].key) && exchange_owner[frames[id].key] >= 0) begin
      return 16'(1) << exchange_owner[frames[id].key];
    end
    return frames[id].queues;
  endfunction

  function automatic string frame_name(int id);
    string text = $sformatf("frame %0d (port %0d, key %010h, %0d words, R_CTL %02h TYPE %02h", id, frames[id].port,
                            frames[id].key, frames[id].words, frames[id].r_ctl, frames[id].fc_type);

    if (!frames[id].crc_ok) text = {text, ", CRC bad"};
    return {text, ")"};
  endfunction
