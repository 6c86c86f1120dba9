// Output scheduler: round robin over list heads, frame-store reader and fabric output.
module fcrx_sched
  import fcrx_pkg::*;
#(
  parameter int QUEUES = 8,
  parameter int LISTS = QUEUES + 1               // core queues, then the exception queue
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // LIST HEADS
  input  logic [LISTS-1:0]        frame_request,   // head frame complete, no marker ahead of it
  input  logic [LISTS-1:0]        marker_request,
  input  logic [LISTS-1:0]        head_deep,       // popping the head frame reads the descriptor RAM
  input  logic                    read_blocked,
  input  logic [LISTS-1:0][8:0]   head_slot,
  input  logic [LISTS-1:0][11:0]  head_length,
  input  logic [LISTS-1:0][2:0]   head_reason,
  input  logic [LISTS-1:0]        head_aborted,
  input  logic [LISTS-1:0][3:0]   head_mask,
  output logic                    pop_valid,
  output logic [LISTS-1:0]        pop_list,
  output logic                    pop_marker,

  // HELD FIRST WORDS
  input  logic [1:0]              held_valid,
  input  logic [1:0][8:0]         held_slot,
  input  logic [1:0][127:0]       held_words,

  // MARKER SLOTS
  input  logic [MSLOTS-1:0][39:0] marker_key,
  input  logic [MSLOTS-1:0]       marker_quiet,    // internal marker, no fabric beat

  // FRAME STORE READER
  input  logic [3:0]              bank_free,
  output logic [3:0]              bank_wanted,     // banks of the next two words to read
  output logic [3:0]              read_enable,
  output logic [3:0][8:0]         read_address,
  input  logic [3:0][63:0]        bank_read_data,
  output logic [2:0]              release_valid,
  output logic [2:0][8:0]         release_slot,

  // FABRIC STREAM
  output logic                    fab_valid,
  input  logic                    fab_ready,
  output logic [127:0]            fab_data,
  output logic [15:0]             fab_keep,
  output logic                    fab_first,
  output logic                    fab_last,
  output logic [3:0]              fab_queue,
  output logic                    fab_marker,
  output logic [2:0]              fab_error,

  // REPORTS
  output logic                    marker_valid,
  output logic [1:0]              marker_slot,
  output logic                    marker_internal,
  output logic                    tx_frame_valid,
  output logic [3:0]              tx_frame_queue,
  output logic [EVENTS-1:0]       events
);

  localparam int LIST_BITS = $clog2(LISTS);
  localparam int STAGE = 16;                     // staging window in words
  localparam int STAGE_BITS = $clog2(STAGE);
  localparam int WINDOW = 8;                     // words looked at for a free bank

  typedef logic [STAGE_BITS-1:0] stage_index_t;

  typedef struct packed {
    logic         first;
    logic         last;
    logic         half;                          // last word carries four bytes
    logic         marker;
    logic [3:0]   queue_tag;
    logic [2:0]   error;
  } word_tag_t;

  typedef struct packed {
    logic [8:0]   slot;
    logic [9:0]   words;
    logic [9:0]   base;                          // staging position of word 0
    logic         half;
    logic [3:0]   queue_tag;
    logic [2:0]   error;
  } fetch_t;

  typedef struct packed {
    logic         held;                          // words 0 and 1 came with the link
    fetch_t       frame;
  } job_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         first;
    logic         last;
    logic [3:0]   queue_tag;
    logic         marker;
    logic [2:0]   error;
  } beat_t;

  // STAGING AND SEQUENCE STATE
  logic [STAGE-1:0][63:0] stage_data;
  word_tag_t [STAGE-1:0]  stage_tag;
  logic [STAGE-1:0]       stage_ready;
  logic [9:0]             alloc_seq;             // next word position to hand out
  logic [9:0]             read_seq;              // next word position to send
  logic [9:0]             stage_used;            // alloc_seq - read_seq
  logic [1:0]             consume;               // words leaving for the output this cycle
  logic [1:0]             stage_consume;         // the same, counting staged words only

  // JOB QUEUE AND FETCH STATE
  job_t [1:0]             job_queue;
  logic [1:0]             job_count;
  logic                   fetch_busy;
  fetch_t                 fetch;
  logic [9:0]             fetch_word;            // lowest word not yet read
  logic [WINDOW-1:0]      fetch_issued;          // words from fetch_word on already read
  logic [9:0]             fetch_remaining;       // words from fetch_word to the end of the frame
  logic [1:0]             fetch_bank;            // bank of fetch_word
  logic signed [10:0]     fetch_room;            // staging positions free from fetch_word on

  // OUTPUT STAGE
  beat_t                  out_beat;
  logic                   out_valid;
  beat_t                  skid_beat;
  logic                   skid_valid;
  logic                   push_valid;
  beat_t                  push_beat;

  logic                   quiet_pending;
  logic [1:0]             quiet_slot;

  // ARBITER
  // The round robin gives a one-hot grant, and the head fields are picked by AND-OR. The
  // room in staging and the job queue gates the grant after the round robin, not before.
  logic [LISTS-1:0]       eligible;
  logic [LISTS-1:0]       upper;
  logic [LISTS-1:0]       upper_eligible;
  logic [LISTS-1:0]       grant;
  logic [LIST_BITS-1:0]   grant_index;
  logic [LIST_BITS-1:0]   last_grant;
  logic                   grant_open;
  logic [LISTS-1:0]       head_held;             // first words of the head frame are held

  assign grant_open = (job_count != 2'd2) && (stage_used <= 10'(STAGE - 2)) && !quiet_pending;

  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      eligible[i] = marker_request[i] || (frame_request[i] && !(head_deep[i] && read_blocked));
      upper[i] = i > int'(last_grant);
      head_held[i] = held_valid[head_slot[i][8]] && held_slot[head_slot[i][8]] == head_slot[i];
    end
    upper_eligible = eligible & upper;

    for (int i = 0; i < LISTS; i++) begin
      if (upper_eligible != '0) begin
        grant[i] = upper_eligible[i] && (upper_eligible & LISTS'((1 << i) - 1)) == '0;
      end else begin
        grant[i] = eligible[i] && (eligible & LISTS'((1 << i) - 1)) == '0;
      end
    end

    grant_index = '0;
    for (int i = 0; i < LISTS; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | LIST_BITS'(i);
      end
    end
  end

  assign pop_valid = grant_open && eligible != '0;
  assign pop_list = pop_valid ? grant : '0;
  assign pop_marker = (grant & marker_request) != '0;

  // GRANTED ITEM
  logic [3:0]   pick_mask;
  logic [1:0]   pick_marker;
  logic [8:0]   pick_slot;
  logic [11:0]  pick_length;
  logic [2:0]   pick_reason;
  logic         pick_aborted;
  logic         pick_exception;
  logic [3:0]   pick_queue;
  logic [2:0]   pick_error;
  logic [9:0]   pick_words;
  logic         pick_single;                     // one word
  logic         pick_double;                     // two words
  logic         pick_port;
  logic         pick_held;
  logic         pick_quiet;

  always_comb begin
    pick_mask = '0;
    pick_slot = '0;
    pick_length = '0;
    pick_reason = '0;
    for (int i = 0; i < LISTS; i++) begin
      if (grant[i]) begin
        pick_mask = pick_mask | head_mask[i];
        pick_slot = pick_slot | head_slot[i];
        pick_length = pick_length | head_length[i];
        pick_reason = pick_reason | head_reason[i];
      end
    end
    pick_aborted = (grant & head_aborted) != '0;
    pick_held = (grant & head_held) != '0;
    pick_exception = grant[QUEUES];

    pick_marker = 2'd0;
    for (int m = MSLOTS - 1; m >= 0; m--) begin
      if (pick_mask[m]) begin
        pick_marker = 2'(m);
      end
    end
    pick_quiet = marker_quiet[pick_marker];

    // A frame that reaches the exception list with no reason of its own was parked for a retired entry.
    pick_error = pick_reason;
    if (pick_exception && pick_reason == REASON_NONE) begin
      pick_error = REASON_RETIRED;
    end
    if (pick_exception || pick_error != REASON_NONE) begin
      pick_queue = QUEUE_EXCEPTION;
    end else begin
      pick_queue = 4'(grant_index);
    end

    pick_words = 10'((13'(pick_length) + 13'd7) >> 3);
    pick_single = pick_length != '0 && pick_length <= 12'd8;
    pick_double = pick_length > 12'd8 && pick_length <= 12'd16;
    pick_port = pick_slot[8];
  end

  // GRANT ACTIONS
  logic         grant_marker;
  logic         grant_frame;
  logic         grant_aborted;
  logic         insert_valid;
  logic [1:0]   insert_count;
  logic [1:0][63:0] insert_data;
  word_tag_t [1:0]  insert_tag;
  logic [1:0]   alloc_step;                      // marker words
  logic         alloc_frame;                     // frame words from its length
  logic         job_push;
  job_t         job_new;

  always_comb begin
    grant_marker = pop_valid && pop_marker;
    grant_frame = pop_valid && !pop_marker && !pick_aborted;
    grant_aborted = pop_valid && !pop_marker && pick_aborted;

    insert_valid = 1'b0;
    insert_count = 2'd0;
    insert_data = '0;
    insert_tag = '0;
    alloc_step = '0;
    alloc_frame = 1'b0;
    job_push = 1'b0;
    job_new = '0;

    if (grant_marker && !pick_quiet) begin
      insert_valid = 1'b1;
      insert_count = 2'd2;
      insert_data[1] = {22'd0, pick_marker, marker_key[pick_marker]};
      insert_tag[0].first = 1'b1;
      insert_tag[0].marker = 1'b1;
      insert_tag[0].queue_tag = pick_exception ? QUEUE_EXCEPTION : 4'(grant_index);
      insert_tag[1] = insert_tag[0];
      insert_tag[1].first = 1'b0;
      insert_tag[1].last = 1'b1;
      alloc_step = 2'd2;
    end

    if (grant_frame) begin
      job_push = 1'b1;
      job_new.frame.slot = pick_slot;
      job_new.frame.words = pick_words;
      job_new.frame.base = alloc_seq;
      job_new.frame.half = pick_length[2];
      job_new.frame.queue_tag = pick_queue;
      job_new.frame.error = pick_error;
      alloc_frame = 1'b1;
      if (pick_held) begin
        insert_valid = 1'b1;
        insert_count = pick_single ? 2'd1 : 2'd2;
        job_new.held = 1'b1;
        insert_data[0] = held_words[pick_port][127:64];
        insert_data[1] = held_words[pick_port][63:0];
        insert_tag[0].first = 1'b1;
        insert_tag[0].last = pick_single;
        insert_tag[0].half = pick_single && pick_length[2];
        insert_tag[1].last = pick_double;
        insert_tag[1].half = pick_double && pick_length[2];
        for (int w = 0; w < 2; w++) begin
          insert_tag[w].queue_tag = pick_queue;
          insert_tag[w].error = pick_error;
        end
      end
    end
  end

  // FETCH ISSUE
  // The reader takes any free bank in a window of words ahead. The lowest unread word moves
  // past at most one slot boundary a cycle, which keeps slot release to two ports.
  logic [WINDOW-1:0]       candidate;
  logic [WINDOW-1:0][9:0]  candidate_word;
  logic [WINDOW-1:0][1:0]  candidate_bank;
  logic [WINDOW-1:0][8:0]  candidate_address;
  logic [WINDOW-1:0]       bank_first;           // lowest candidate of its bank
  logic [WINDOW-1:0]       issue;
  logic [WINDOW-1:0]       issued_next;
  logic [WINDOW-1:0]       remaining_mask;
  logic                    remaining_short;
  logic                    run;                  // words 0 to j all read
  logic [2:0]              advance;
  logic [2:0]              advance_limit;
  logic [9:0]              fetch_word_next;
  logic                    fetch_done;
  logic [7:0]              slot_offset;
  logic [3:0]              step;
  logic [3:0]              advance_step;
  logic [1:0]              bank_next;

  // Window candidates
  // The remaining words and the free staging room are kept in registers, so that the
  // writers' bank choice waits neither for adders nor for the output stage. A staging
  // word freed in this cycle is taken one cycle later.
  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      candidate_word[j] = fetch_word + 10'(j);
      slot_offset = fetch.slot[7:0] + candidate_word[j][9:2];
      candidate_address[j] = {fetch.slot[8], slot_offset};

      // Word k of a slot is in bank k plus the slot, so each slot crossed adds one more.
      step = 4'(fetch_word[1:0]) + 4'(j);
      candidate_bank[j] = fetch_bank + step[1:0] + step[3:2] - fetch_word[1:0];
      candidate[j] = fetch_busy && 10'(j) < fetch_remaining && !fetch_issued[j]
                     && 11'(j) < fetch_room;
    end

    for (int j = 0; j < WINDOW; j++) begin
      bank_first[j] = candidate[j];
      for (int k = 0; k < j; k++) begin
        if (candidate[k] && candidate_bank[k] == candidate_bank[j]) begin
          bank_first[j] = 1'b0;
        end
      end
    end

    bank_wanted = '0;
    for (int j = 0; j < 2; j++) begin
      if (candidate[j]) begin
        bank_wanted[candidate_bank[j]] = 1'b1;
      end
    end

    advance_limit = 3'd7 - 3'(fetch_word[1:0]);
    remaining_short = fetch_remaining <= 10'(advance_limit);
    for (int j = 0; j < WINDOW; j++) begin
      remaining_mask[j] = 10'(j) < fetch_remaining;
    end
  end

  // Issue and advance
  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int j = 0; j < WINDOW; j++) begin
      issue[j] = bank_first[j] && bank_free[candidate_bank[j]];
      if (issue[j]) begin
        read_enable[candidate_bank[j]] = 1'b1;
        read_address[candidate_bank[j]] = candidate_address[j];
      end
    end

    issued_next = fetch_issued | issue;
    advance = '0;
    run = 1'b1;
    for (int j = 0; j < WINDOW - 1; j++) begin
      run = run && issued_next[j] && 3'(j) < advance_limit;
      if (run) begin
        advance = 3'(j + 1);
      end
    end
    fetch_word_next = fetch_word + 10'(advance);
    advance_step = 4'(fetch_word[1:0]) + 4'(advance);
    bank_next = fetch_bank + advance_step[1:0] + advance_step[3:2] - fetch_word[1:0];
    fetch_done = fetch_busy && remaining_short && (issued_next & remaining_mask) == remaining_mask;
  end

  // SLOT RELEASE
  // Port 0 covers slots whose whole words have been read, port 1 the last slot of a frame,
  // port 2 the single slot of an aborted frame.
  logic [9:0] last_word;
  logic [7:0] release_offset;
  logic [7:0] last_offset;

  always_comb begin
    last_word = fetch.words - 10'd1;
    release_offset = fetch.slot[7:0] + fetch_word[9:2];
    last_offset = fetch.slot[7:0] + last_word[9:2];
    release_valid[0] = fetch_busy && {1'b0, fetch_word[1:0]} + advance >= 3'd4;
    release_slot[0] = {fetch.slot[8], release_offset};
    release_valid[1] = fetch_done && fetch.words[1:0] != 2'd0;
    release_slot[1] = {fetch.slot[8], last_offset};
    release_valid[2] = grant_aborted;
    release_slot[2] = pick_slot;
  end

  // READ RETURN TRACKING
  logic [3:0]       track_valid [3];
  stage_index_t [3:0] track_position [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        track_valid[s] <= '0;
        track_position[s] <= '0;
      end
    end else begin
      track_valid[0] <= read_enable;
      for (int j = 0; j < WINDOW; j++) begin
        if (issue[j]) begin
          track_position[0][candidate_bank[j]] <= stage_index_t'(fetch.base + candidate_word[j]);
        end
      end
      track_valid[1] <= track_valid[0];
      track_position[1] <= track_position[0];
      track_valid[2] <= track_valid[1];
      track_position[2] <= track_position[1];
    end
  end

  // OUTPUT BEAT FORMING
  // A word can leave in the cycle its read data arrives, which keeps each staging word busy
  // for three cycles and lets sixteen words carry two words a cycle.
  stage_index_t head_position;
  stage_index_t pair_position;
  logic         head_ready;
  logic         pair_ready;
  logic [63:0]  head_data;
  logic [63:0]  pair_data;
  logic         stage_beat;
  logic         bypass;
  logic         push_open;

  assign push_open = !skid_valid;
  assign head_position = read_seq[STAGE_BITS-1:0];
  assign pair_position = head_position + stage_index_t'(1);

  always_comb begin
    head_ready = stage_ready[head_position];
    pair_ready = stage_ready[pair_position];
    head_data = stage_data[head_position];
    pair_data = stage_data[pair_position];
    for (int b = 0; b < 4; b++) begin
      if (track_valid[2][b] && track_position[2][b] == head_position) begin
        head_ready = 1'b1;
        head_data = bank_read_data[b];
      end
      if (track_valid[2][b] && track_position[2][b] == pair_position) begin
        pair_ready = 1'b1;
        pair_data = bank_read_data[b];
      end
    end
  end

  always_comb begin
    stage_beat = stage_used != '0 && head_ready && (stage_tag[head_position].last || pair_ready);
    bypass = insert_valid && stage_used == '0 && push_open;
    push_valid = push_open && (stage_beat || bypass);
    stage_consume = 2'd0;
    if (push_open && stage_beat) begin
      stage_consume = stage_tag[head_position].last ? 2'd1 : 2'd2;
    end
    consume = bypass ? insert_count : stage_consume;

    // The beat is formed whether or not it leaves, so that only its valid waits for the
    // ready flags.
    push_beat = '0;
    if (bypass) begin
      push_beat.data = {insert_data[0], insert_count == 2'd2 ? insert_data[1] : 64'd0};
      push_beat.keep[15:8] = insert_tag[0].half ? 8'hF0 : 8'hFF;
      if (insert_count == 2'd2) begin
        push_beat.keep[7:0] = insert_tag[1].half ? 8'hF0 : 8'hFF;
      end
      push_beat.first = insert_tag[0].first;
      push_beat.last = insert_tag[0].last || insert_tag[1].last;
      push_beat.queue_tag = insert_tag[0].queue_tag;
      push_beat.marker = insert_tag[0].marker;
      push_beat.error = insert_tag[0].error;
    end else begin
      push_beat.data[127:64] = head_data;
      push_beat.keep[15:8] = stage_tag[head_position].half ? 8'hF0 : 8'hFF;
      if (!stage_tag[head_position].last) begin
        push_beat.data[63:0] = pair_data;
        push_beat.keep[7:0] = stage_tag[pair_position].half ? 8'hF0 : 8'hFF;
      end
      push_beat.first = stage_tag[head_position].first;
      push_beat.last = stage_tag[head_position].last || stage_tag[pair_position].last;
      push_beat.queue_tag = stage_tag[head_position].queue_tag;
      push_beat.marker = stage_tag[head_position].marker;
      push_beat.error = stage_tag[head_position].error;
    end
  end

  // STAGING UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data <= '0;
      stage_tag <= '0;
      stage_ready <= '0;
      alloc_seq <= '0;
      read_seq <= '0;
      stage_used <= '0;
    end else begin
      // Inserted words are written even when they bypass staging, because nothing else
      // uses those positions then. Only their ready flags wait for the bypass decision.
      if (insert_valid) begin
        for (int w = 0; w < 2; w++) begin
          if (w < int'(insert_count)) begin
            stage_data[stage_index_t'(alloc_seq + 10'(w))] <= insert_data[w];
            stage_tag[stage_index_t'(alloc_seq + 10'(w))] <= insert_tag[w];
            if (!bypass) begin
              stage_ready[stage_index_t'(alloc_seq + 10'(w))] <= 1'b1;
            end
          end
        end
      end

      // Every candidate's tag is written, issued or not, because its position is reserved
      // for it. This keeps the bank choice out of the tags.
      for (int j = 0; j < WINDOW; j++) begin
        if (candidate[j]) begin
          stage_tag[stage_index_t'(fetch.base + candidate_word[j])].first <= candidate_word[j] == 10'd0;
          stage_tag[stage_index_t'(fetch.base + candidate_word[j])].last <= candidate_word[j] == last_word;
          stage_tag[stage_index_t'(fetch.base + candidate_word[j])].half <= candidate_word[j] == last_word && fetch.half;
          stage_tag[stage_index_t'(fetch.base + candidate_word[j])].marker <= 1'b0;
          stage_tag[stage_index_t'(fetch.base + candidate_word[j])].queue_tag <= fetch.queue_tag;
          stage_tag[stage_index_t'(fetch.base + candidate_word[j])].error <= fetch.error;
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (track_valid[2][b]) begin
          stage_data[track_position[2][b]] <= bank_read_data[b];
          stage_ready[track_position[2][b]] <= 1'b1;
        end
      end

      if (push_valid && !bypass) begin
        stage_ready[head_position] <= 1'b0;
        if (consume == 2'd2) begin
          stage_ready[pair_position] <= 1'b0;
        end
      end

      // The frame's word count is added as its length rounded up, to save an adder.
      if (alloc_frame) begin
        alloc_seq <= 10'(({alloc_seq, 3'b111} + 13'(pick_length)) >> 3);
        stage_used <= 10'(({stage_used - 10'(consume), 3'b111} + 13'(pick_length)) >> 3);
      end else begin
        alloc_seq <= alloc_seq + 10'(alloc_step);
        stage_used <= stage_used + 10'(alloc_step) - 10'(consume);
      end
      read_seq <= read_seq + 10'(consume);
    end
  end

  // JOB QUEUE AND FETCH
  // Every job passes through the queue, so that the reader is loaded from registers only.
  // The reader's room counts staged words only, which keeps the grant out of it. A bypass
  // needs an empty staging window, and then no frame has words left to read.
  logic fetch_free;
  logic load;
  logic [9:0] load_word;
  logic [9:0] load_lead;                         // staging position of load_word

  assign fetch_free = !fetch_busy || fetch_done;
  assign load = fetch_free && job_count != 2'd0;
  assign load_word = job_queue[0].held ? 10'd2 : 10'd0;
  assign load_lead = job_queue[0].frame.base + load_word - read_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_queue <= '0;
      job_count <= '0;
      fetch_busy <= 1'b0;
      fetch <= '0;
      fetch_word <= '0;
      fetch_issued <= '0;
      fetch_remaining <= '0;
      fetch_bank <= '0;
      fetch_room <= '0;
      last_grant <= '0;
    end else begin
      if (load) begin
        job_queue[0] <= job_queue[1];
      end
      if (job_push) begin
        job_queue[job_count == 2'd1 && !load ? 1 : 0] <= job_new;
      end
      job_count <= job_count + 2'(job_push) - 2'(load);

      if (load) begin
        fetch_busy <= 1'b1;
        fetch <= job_queue[0].frame;
        fetch_word <= load_word;
        fetch_issued <= '0;
        fetch_remaining <= job_queue[0].frame.words > load_word ? job_queue[0].frame.words - load_word : 10'd0;
        fetch_bank <= job_queue[0].frame.slot[1:0] + load_word[1:0];
        fetch_room <= 11'(STAGE) - {load_lead[9], load_lead} + 11'(stage_consume);
      end else if (fetch_done) begin
        fetch_busy <= 1'b0;
      end else begin
        fetch_word <= fetch_word_next;
        fetch_issued <= issued_next >> advance;
        fetch_remaining <= fetch_remaining - 10'(advance);
        fetch_bank <= bank_next;
        fetch_room <= fetch_room - 11'(advance) + 11'(stage_consume);
      end

      if (pop_valid) begin
        last_grant <= grant_index;
      end
    end
  end

  // OUTPUT REGISTER AND SKID BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_beat <= '0;
      skid_valid <= 1'b0;
      skid_beat <= '0;
    end else if (!out_valid || fab_ready) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_beat <= skid_beat;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= push_valid;
        if (push_valid) begin
          out_beat <= push_beat;
        end
      end
    end else if (push_valid) begin
      skid_valid <= 1'b1;
      skid_beat <= push_beat;
    end
  end

  assign fab_valid = out_valid;
  assign fab_data = out_beat.data;
  assign fab_keep = out_beat.keep;
  assign fab_first = out_beat.first;
  assign fab_last = out_beat.last;
  assign fab_queue = out_beat.queue_tag;
  assign fab_marker = out_beat.marker;
  assign fab_error = out_beat.error;

  // REPORTS
  logic accepted;
  logic marker_sent;

  assign accepted = out_valid && fab_ready;
  assign marker_sent = accepted && out_beat.marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_pending <= 1'b0;
      quiet_slot <= '0;
      marker_valid <= 1'b0;
      marker_slot <= '0;
      marker_internal <= 1'b0;
      tx_frame_valid <= 1'b0;
      tx_frame_queue <= '0;
      events <= '0;
    end else begin
      // An internal marker waits one cycle when a marker beat leaves at the same time.
      if (grant_marker && pick_quiet) begin
        quiet_pending <= 1'b1;
        quiet_slot <= pick_marker;
      end else if (!marker_sent) begin
        quiet_pending <= 1'b0;
      end
      marker_valid <= marker_sent || (quiet_pending && !marker_sent);
      marker_slot <= marker_sent ? out_beat.data[41:40] : quiet_slot;
      marker_internal <= !marker_sent;

      tx_frame_valid <= accepted && out_beat.last && !out_beat.marker;
      tx_frame_queue <= out_beat.queue_tag;

      events <= '0;
      events[EV_TX_FRAME] <= accepted && out_beat.last && !out_beat.marker;
      events[EV_TX_EXCEPTION] <= accepted && out_beat.last && !out_beat.marker && out_beat.queue_tag == QUEUE_EXCEPTION;
      events[EV_TX_MARKER] <= marker_sent;
      events[EV_TX_ABORTED] <= grant_aborted;
    end
  end

  // ASSERTIONS
  bypass_with_reader_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(bypass && fetch_busy && fetch_remaining != '0)
  );

endmodule
