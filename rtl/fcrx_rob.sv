// Reorder buffer manager: frame rings, descriptor lists and in-order commit.
module fcrx_rob
  import fcrx_pkg::*;
#(
  parameter int QUEUES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // FRAME WRITERS
  input  logic [1:0]             beat_valid,
  input  fcrx_beat_t [1:0]       beat,
  output logic [1:0]             ring_space,
  output logic [1:0][8:0]        ring_slot,
  output logic [1:0]             ring_park_held,

  // LINKS FROM THE LOOKUP
  input  logic                   link_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  fcrx_link_t             link,             // queue tag, complete and crc_ok not read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   link_ready,
  output logic                   retire_valid,
  output logic [39:0]            retire_key,
  output logic [10:0]            retire_entry,
  input  logic                   retire_ready,
  output logic                   marker_valid,
  output logic [1:0]             marker_slot,
  output logic                   marker_internal,
  output logic [QUEUES-1:0][9:0] queue_load,

  // FABRIC STREAM
  output logic                   fab_valid,
  input  logic                   fab_ready,
  output logic [127:0]           fab_data,
  output logic [15:0]            fab_keep,
  output logic                   fab_first,
  output logic                   fab_last,
  output logic [3:0]             fab_queue,
  output logic                   fab_marker,
  output logic [2:0]             fab_error,

  // FRAME STORE BANKS
  output logic [3:0]             bank_enable,
  output logic [3:0]             bank_write,
  output logic [3:0][8:0]        bank_address,
  output logic [3:0][63:0]       bank_write_data,
  output logic [3:0][63:0]       bank_write_mask,
  input  logic [3:0][63:0]       bank_read_data,

  // DESCRIPTOR RAM
  output logic                   desc_enable,
  output logic                   desc_write,
  output logic [8:0]             desc_address,
  output logic [31:0]            desc_write_data,
  output logic [31:0]            desc_write_mask,
  input  logic [31:0]            desc_read_data,

  // STATISTICS
  output logic                   tx_frame_valid,
  output logic [3:0]             tx_frame_queue,
  output logic [EVENTS-1:0]      events
);

  localparam int SCHED_LISTS = QUEUES + 1;
  localparam int LISTS = QUEUES + 1 + MSLOTS;
  localparam int LIST_BITS = $clog2(LISTS);
  localparam int EXCEPTION_INDEX = QUEUES;
  localparam int PARK_INDEX = QUEUES + 1;
  localparam int WRITE_DEPTH = 4;
  localparam int DONE_DEPTH = 8;
  localparam int RETIRE_DEPTH = 4;
  localparam int LINK_DEPTH = 2;

  typedef logic [LIST_BITS-1:0] list_index_t;

  typedef struct packed {
    logic         write;
    logic         finish;                        // the frame ends with this entry
    logic         aborted;
    logic         crc_ok;
    logic [1:0]   bank;
    logic [7:0]   row;                           // slot within the ring
    logic [63:0]  data;
    logic [11:0]  length;
  } write_entry_t;

  typedef struct packed {
    logic         aborted;
    logic         crc_bad;
    logic [11:0]  length;
  } finish_t;

  typedef struct packed {
    logic         filled;
    logic         single;                        // head and tail are the same item
    logic [8:0]   head;
    logic [8:0]   tail;
    logic         head_loaded;
    logic         head_known;                    // completion seen while the head was being read
    logic         head_complete;
    logic         head_aborted;
    logic [11:0]  head_length;
    logic [2:0]   head_reason;
    logic [8:0]   head_next;
    logic [3:0]   head_markers;
    logic         second_valid;                  // descriptor of head_next read ahead
    logic         second_pending;
    logic         second_known;
    logic         second_complete;
    logic         second_aborted;
    logic [11:0]  second_length;
    logic [2:0]   second_reason;
    logic [8:0]   second_next;
    logic [3:0]   second_markers;
    logic         tail_complete;
    logic         tail_aborted;
    logic [11:0]  tail_length;
    logic [2:0]   tail_reason;
    logic [3:0]   tail_markers;
    logic [3:0]   mask;                          // markers ahead of the head
    logic [9:0]   count;
    logic [1:0]   holds;                         // park list holds frames of each port
  } list_t;

  // A park list is never popped and takes no markers, so it keeps no read-ahead, marker
  // or known-completion fields.
  typedef struct packed {
    logic         filled;
    logic         single;
    logic [8:0]   head;
    logic [8:0]   tail;
    logic         head_loaded;
    logic         head_complete;
    logic         head_aborted;
    logic [11:0]  head_length;
    logic [2:0]   head_reason;
    logic [8:0]   head_next;
    logic         tail_complete;
    logic         tail_aborted;
    logic [11:0]  tail_length;
    logic [2:0]   tail_reason;
    logic [9:0]   count;
    logic [1:0]   holds;
  } park_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic park_t park_fields(input list_t list);
    park_t park;
    park.filled = list.filled;
    park.single = list.single;
    park.head = list.head;
    park.tail = list.tail;
    park.head_loaded = list.head_loaded;
    park.head_complete = list.head_complete;
    park.head_aborted = list.head_aborted;
    park.head_length = list.head_length;
    park.head_reason = list.head_reason;
    park.head_next = list.head_next;
    park.tail_complete = list.tail_complete;
    park.tail_aborted = list.tail_aborted;
    park.tail_length = list.tail_length;
    park.tail_reason = list.tail_reason;
    park.count = list.count;
    park.holds = list.holds;
    return park;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic list_t park_list(input park_t park);
    list_t list;
    list = '0;
    list.filled = park.filled;
    list.single = park.single;
    list.head = park.head;
    list.tail = park.tail;
    list.head_loaded = park.head_loaded;
    list.head_complete = park.head_complete;
    list.head_aborted = park.head_aborted;
    list.head_length = park.head_length;
    list.head_reason = park.head_reason;
    list.head_next = park.head_next;
    list.tail_complete = park.tail_complete;
    list.tail_aborted = park.tail_aborted;
    list.tail_length = park.tail_length;
    list.tail_reason = park.tail_reason;
    list.count = park.count;
    list.holds = park.holds;
    return list;
  endfunction

  function automatic list_index_t list_index(input logic [4:0] list);
    if (list >= LIST_PARK0) begin
      return list_index_t'(PARK_INDEX) + list_index_t'(list[1:0]);
    end else if (int'(list) >= QUEUES) begin
      return list_index_t'(EXCEPTION_INDEX);
    end
    return list_index_t'(list);
  endfunction

  function automatic logic [31:0] descriptor(input logic complete, input logic aborted, input logic [11:0] length,
                                             input logic [2:0] reason, input logic [8:0] next, input logic [3:0] markers);
    fcrx_desc_t word;
    word.spare = {2'b00, aborted, complete};
    word.length = length;
    word.reason = reason;
    word.next = next;
    word.markers = markers;
    return word;
  endfunction

  // WRITER STATE
  logic [1:0][8:0]     alloc;                    // ring position of the next free slot, with a wrap bit
  logic [1:0][8:0]     retire;                   // ring position of the oldest slot in use
  logic [1:0]          in_frame;
  logic [1:0]          dropping;                 // aborted on ring overflow, rest of the frame discarded
  logic [1:0][8:0]     first_position;
  logic [1:0][7:0]     current_slot;
  logic [1:0][9:0]     word_count;
  logic [1:0][3:0]     unlinked;                 // admitted frames not yet linked

  write_entry_t [1:0][WRITE_DEPTH-1:0] write_queue; // oldest first, shifted on each pop
  logic [1:0][WRITE_DEPTH-1:0] write_done;      // written ahead of an older word
  logic [1:0][2:0]     write_count;

  logic [1:0]          write_push;
  write_entry_t [1:0]  write_new;
  logic [1:0]          abort_ring;
  logic [1:0]          ring_full;
  logic [1:0][8:0]     alloc_next;
  logic [1:0]          in_frame_next;
  logic [1:0]          dropping_next;
  logic [1:0][8:0]     first_next;
  logic [1:0][7:0]     current_next;
  logic [1:0][9:0]     count_next;

  // FRAME WRITE INTAKE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ring_full[p] = alloc[p][8] != retire[p][8] && alloc[p][7:0] == retire[p][7:0];
      write_push[p] = 1'b0;
      write_new[p] = '0;
      abort_ring[p] = 1'b0;
      alloc_next[p] = alloc[p];
      in_frame_next[p] = in_frame[p];
      dropping_next[p] = dropping[p];
      first_next[p] = first_position[p];
      current_next[p] = current_slot[p];
      count_next[p] = word_count[p];
      write_new[p].crc_ok = beat[p].crc_ok;
      write_new[p].data = beat[p].data;
      write_new[p].length = 12'({word_count[p], 3'b000}) + (beat[p].keep[3] ? 12'd8 : 12'd4);

      if (beat_valid[p] && beat[p].first && !beat[p].abort) begin
        write_push[p] = 1'b1;
        write_new[p].write = 1'b1;
        write_new[p].finish = beat[p].last;
        write_new[p].bank = alloc[p][1:0];
        write_new[p].row = alloc[p][7:0];
        write_new[p].length = beat[p].keep[3] ? 12'd8 : 12'd4;
        alloc_next[p] = alloc[p] + 9'd1;
        first_next[p] = alloc[p];
        current_next[p] = alloc[p][7:0];
        count_next[p] = 10'd1;
        in_frame_next[p] = !beat[p].last;
        dropping_next[p] = 1'b0;
      end else if (beat_valid[p] && in_frame[p] && dropping[p]) begin
        in_frame_next[p] = !beat[p].last;
        dropping_next[p] = !beat[p].last;
      end else if (beat_valid[p] && in_frame[p]) begin
        write_push[p] = 1'b1;
        in_frame_next[p] = !beat[p].last;
        // An aborted frame gives back every slot but the first, which its descriptor keeps
        // until it leaves its list.
        if (beat[p].abort) begin
          write_new[p].finish = 1'b1;
          write_new[p].aborted = 1'b1;
          alloc_next[p] = first_position[p] + 9'd1;
        end else if (word_count[p][1:0] == 2'd0 && ring_full[p]) begin
          abort_ring[p] = 1'b1;
          write_new[p].finish = 1'b1;
          write_new[p].aborted = 1'b1;
          alloc_next[p] = first_position[p] + 9'd1;
          dropping_next[p] = !beat[p].last;
        end else begin
          write_new[p].write = 1'b1;
          write_new[p].finish = beat[p].last;
          write_new[p].row = current_slot[p];
          if (word_count[p][1:0] == 2'd0) begin
            write_new[p].row = alloc[p][7:0];
            current_next[p] = alloc[p][7:0];
            alloc_next[p] = alloc[p] + 9'd1;
          end
          write_new[p].bank = word_count[p][1:0] + write_new[p].row[1:0];
          count_next[p] = word_count[p] + 10'd1;
        end
      end
    end
  end

  // BANK ARBITRATION
  // With the slot rotation the two writers do not stay a bank apart, so a writer whose oldest
  // word is blocked writes one of its next two words and marks it done. Its frame still ends
  // in queue order. A writer with one word queued also leaves the reader's next two banks
  // alone, because at line rate the reader finds too few free banks otherwise.
  logic [1:0][2:0]    write_need;
  logic [1:0][WRITE_DEPTH-1:0] write_done_set;  // with this cycle's writes ahead of the oldest
  logic [1:0][2:0]    write_go;
  logic [1:0]         write_pop;
  logic [1:0]         write_pop_second;
  write_entry_t [1:0] write_top;
  logic [1:0][1:0]    write_bank;
  logic [1:0][7:0]    write_row;
  logic [1:0][63:0]   write_data;
  logic [3:0]         bank_free;
  logic [3:0]         bank_wanted;
  logic [3:0]         bank_open;
  logic [3:0]         read_enable;
  logic [3:0][8:0]    read_address;

  always_comb begin
    bank_free = 4'hF;
    for (int p = 0; p < 2; p++) begin
      bank_open = write_count[p] <= 3'd1 ? bank_free & ~bank_wanted : bank_free;
      write_go[p] = '0;
      write_bank[p] = '0;
      write_row[p] = '0;
      write_data[p] = '0;
      for (int e = 0; e < 3; e++) begin
        write_need[p][e] = write_count[p] > 3'(e) && write_queue[p][e].write && !write_done[p][e];
      end
      for (int e = 0; e < 3; e++) begin
        if (write_need[p][e] && bank_open[write_queue[p][e].bank] && write_go[p] == '0) begin
          write_go[p][e] = 1'b1;
          write_bank[p] = write_queue[p][e].bank;
          write_row[p] = write_queue[p][e].row;
          write_data[p] = write_queue[p][e].data;
        end
      end
      if (write_go[p] != '0) begin
        bank_free[write_bank[p]] = 1'b0;
      end
      write_top[p] = write_queue[p][0];
      write_done_set[p] = write_done[p] | {1'b0, write_go[p][2:1], 1'b0};
      write_pop[p] = write_count[p] != 3'd0 && (!write_need[p][0] || write_go[p][0]);
      write_pop_second[p] = write_pop[p] && write_count[p] >= 3'd2 && !write_queue[p][1].finish
                            && write_done[p][1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_address <= '0;
      bank_write_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= !bank_free[b] || read_enable[b];
        bank_write[b] <= !bank_free[b];
        if (write_go[0] != '0 && write_bank[0] == 2'(b)) begin
          bank_address[b] <= {1'b0, write_row[0]};
          bank_write_data[b] <= write_data[0];
        end else if (write_go[1] != '0 && write_bank[1] == 2'(b)) begin
          bank_address[b] <= {1'b1, write_row[1]};
          bank_write_data[b] <= write_data[1];
        end else if (read_enable[b]) begin
          bank_address[b] <= read_address[b];
        end
      end
    end
  end

  assign bank_write_mask = '1;

  // WRITER REGISTERS
  logic [1:0] admitted;
  logic [1:0] linked_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc <= '0;
      in_frame <= '0;
      dropping <= '0;
      first_position <= '0;
      current_slot <= '0;
      word_count <= '0;
      unlinked <= '0;
      write_queue <= '0;
      write_done <= '0;
      write_count <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        alloc[p] <= alloc_next[p];
        in_frame[p] <= in_frame_next[p];
        dropping[p] <= dropping_next[p];
        first_position[p] <= first_next[p];
        current_slot[p] <= current_next[p];
        word_count[p] <= count_next[p];
        unlinked[p] <= unlinked[p] + 4'(admitted[p]) - 4'(linked_frame[p]);
        for (int e = 0; e < WRITE_DEPTH; e++) begin
          automatic logic [2:0] from = 3'(e) + 3'(write_pop[p]) + 3'(write_pop_second[p]);
          if (write_push[p] && 3'(e) == write_count[p] - 3'(write_pop[p]) - 3'(write_pop_second[p])) begin
            write_queue[p][e] <= write_new[p];
            write_done[p][e] <= 1'b0;
          end else if (from < 3'(WRITE_DEPTH)) begin
            write_queue[p][e] <= write_queue[p][2'(from)];
            write_done[p][e] <= write_done_set[p][2'(from)];
          end else begin
            write_done[p][e] <= 1'b0;
          end
        end
        write_count[p] <= write_count[p] + 3'(write_push[p]) - 3'(write_pop[p]) - 3'(write_pop_second[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      admitted[p] = beat_valid[p] && beat[p].first && !beat[p].abort;
    end
  end

  // RING SPACE AND RETIREMENT
  // The ring state offered to the port includes this cycle's beat, because the port may
  // admit an SOF while the previous frame's last word is still on its way here. A ring that
  // overflowed stays closed until its retire pointer moves, to avoid cutting every later
  // frame that would then keep a slot.
  logic [2:0]          release_valid;
  logic [2:0][8:0]     release_slot;
  logic [2:0]          release_valid_q;          // registered ahead of the slot map
  logic [2:0][8:0]     release_slot_q;
  logic [SLOTS-1:0]    released;
  logic [1:0]          retire_step;
  logic [1:0][8:0]     retire_slot;
  logic [1:0]          ring_blocked;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      retire_slot[p] = {1'(p), retire[p][7:0]};
      retire_step[p] = released[retire_slot[p]] && retire[p] != alloc[p];
      ring_slot[p] = {1'(p), alloc_next[p][7:0]};
      ring_space[p] = !(alloc_next[p][8] != retire[p][8] && alloc_next[p][7:0] == retire[p][7:0])
                      && !ring_blocked[p] && !abort_ring[p] && unlinked[p] < 4'd7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
      retire <= '0;
      ring_blocked <= '0;
      release_valid_q <= '0;
      release_slot_q <= '0;
    end else begin
      release_valid_q <= release_valid;
      release_slot_q <= release_slot;
      for (int p = 0; p < 2; p++) begin
        if (abort_ring[p]) begin
          ring_blocked[p] <= 1'b1;
        end else if (retire_step[p]) begin
          ring_blocked[p] <= 1'b0;
        end
        if (retire_step[p]) begin
          released[retire_slot[p]] <= 1'b0;
          retire[p] <= retire[p] + 9'd1;
        end
      end
      for (int r = 0; r < 3; r++) begin
        if (release_valid_q[r]) begin
          released[release_slot_q[r]] <= 1'b1;
        end
      end
    end
  end

  // COMPLETIONS
  // A frame that ends before its link waits in its port's done queue. A frame linked first
  // is the port's open frame, and its end becomes a pending completion of its list.
  logic [1:0]          emit;
  finish_t [1:0]       emit_finish;
  finish_t [1:0][DONE_DEPTH-1:0] done_queue;
  logic [1:0][2:0]     done_head;
  logic [1:0][3:0]     done_count;
  logic [1:0]          done_push;
  logic [1:0]          done_pop;

  logic [1:0]          open_linked;
  logic [1:0][8:0]     open_slot;
  list_index_t [1:0]   open_list;
  logic [1:0]          open_alloc;
  logic [1:0][39:0]    open_key;
  logic [1:0][10:0]    open_entry;

  logic [1:0]          pending_valid;
  logic [1:0][8:0]     pending_slot;
  list_index_t [1:0]   pending_list;
  finish_t [1:0]       pending_finish;
  logic [1:0]          pending_alloc;
  logic [1:0][39:0]    pending_key;
  logic [1:0][10:0]    pending_entry;

  // The end of a frame is registered before the link logic sees it, because the writers'
  // bank choice depends on the reader's window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit <= '0;
      emit_finish <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        emit[p] <= write_pop[p] && write_top[p].finish;
        emit_finish[p].aborted <= write_top[p].aborted;
        emit_finish[p].crc_bad <= !write_top[p].crc_ok;
        emit_finish[p].length <= write_top[p].length;
      end
    end
  end

  // LINK QUEUE
  // A queued link keeps no first words, because they are taken into the port's held words
  // on arrival. The queue tag follows from the list and the frame's end from the writer, so
  // those fields are not kept either.
  typedef struct packed {
    logic [1:0]   op;
    logic         port;
    logic [8:0]   slot;
    logic [4:0]   list;
    logic [4:0]   source;
    logic [2:0]   reason;
    logic         alloc;
    logic [10:0]  entry;
    logic [39:0]  key;
    logic [1:0]   mslot;
    logic         internal;
  } queued_link_t;

  queued_link_t [LINK_DEPTH-1:0] link_queue;
  logic [1:0]          link_count;
  queued_link_t        arriving;
  queued_link_t        current;
  logic                current_valid;
  logic                link_go;
  list_index_t         target;
  list_index_t         source;
  logic                current_port;
  logic                have_done;
  finish_t             done_finish;
  logic                link_bad;

  always_comb begin
    arriving.op = link.op;
    arriving.port = link.port;
    arriving.slot = link.slot;
    arriving.list = link.list;
    arriving.source = link.source;
    arriving.reason = link.reason;
    arriving.alloc = link.alloc;
    arriving.entry = link.entry;
    arriving.key = link.key;
    arriving.mslot = link.mslot;
    arriving.internal = link.internal;
    current = link_count != 2'd0 ? link_queue[0] : arriving;
    current_valid = link_count != 2'd0 || link_valid;
    target = list_index(current.list);
    source = list_index(current.source);
    current_port = current.port;
  end

  always_comb begin
    have_done = done_count[current_port] != 4'd0 || (emit[current_port] && !open_linked[current_port]);
    done_finish = done_count[current_port] != 4'd0 ? done_queue[current_port][done_head[current_port]]
                                                   : emit_finish[current_port];
    link_bad = have_done && current.alloc && (done_finish.crc_bad || done_finish.aborted);
  end

  // LIST STATE
  list_t [LISTS-1:0]   lists;
  list_t [LISTS-1:0]   lists_next;
  logic [LISTS-1:0]    touch;

  logic [MSLOTS-1:0][39:0] marker_key;
  logic [MSLOTS-1:0]   marker_quiet;
  logic [1:0]          held_valid;
  logic [1:0][8:0]     held_slot;
  logic [1:0][127:0]   held_words;

  logic [RETIRE_DEPTH-1:0][50:0] retire_queue;
  logic [2:0]          retire_count;
  logic                retire_push;
  logic [50:0]         retire_new;

  // SCHEDULER INTERFACE
  logic [SCHED_LISTS-1:0]       frame_request;
  logic [SCHED_LISTS-1:0]       marker_request;
  logic [SCHED_LISTS-1:0]       head_deep;
  logic [SCHED_LISTS-1:0][8:0]  head_slot;
  logic [SCHED_LISTS-1:0][11:0] head_length;
  logic [SCHED_LISTS-1:0][2:0]  head_reason;
  logic [SCHED_LISTS-1:0]       head_aborted;
  logic [SCHED_LISTS-1:0][3:0]  head_mask;
  logic [SCHED_LISTS-1:0]       frame_offer;
  logic [SCHED_LISTS-1:0]       marker_offer;
  logic [SCHED_LISTS-1:0]       pop_hold;         // one-hot pop_index while pop_valid
  logic                         grant_valid;
  logic [SCHED_LISTS-1:0]       grant_list;
  logic                         grant_marker;
  list_index_t                  grant_index;
  logic [MSLOTS-1:0]            grant_mask;
  logic                         pop_valid;        // the grant of the previous cycle
  logic                         pop_marker;
  logic                         pop_deep;
  list_index_t                  pop_index;
  logic [MSLOTS-1:0]            pop_marker_bit;   // a marker linked after the grant may sit lower
  logic                         read_blocked;

  // DESCRIPTOR PORT
  logic                completion_go;
  logic                completion_port;
  logic                completion_write;
  logic                completion_tail;
  logic                completion_head;
  logic                completion_second;
  list_index_t         completion_list;
  logic [8:0]          completion_slot;
  finish_t             completion_finish;
  // A park list is never popped, so its read-ahead fields are not read at a splice.
  /* verilator lint_off UNUSEDSIGNAL */
  list_t               parked;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                pop_read;
  logic                pop_chain;                // a pop that uses the read-ahead fetches the next one
  logic                pop_access;
  logic                link_write_early;
  logic                desc_enable_next;
  logic                desc_write_next;
  logic [8:0]          desc_address_next;
  logic [31:0]         desc_data_next;
  logic [31:0]         desc_mask_next;
  logic [2:0]          track_valid;
  list_index_t [2:0]   track_list;
  logic [2:0][8:0]     track_slot;
  logic                track_issue;
  logic [8:0]          track_issue_slot;
  list_index_t         track_issue_list;
  logic [SCHED_LISTS-1:0] prefetch_want;
  logic                prefetch_go;
  list_index_t         prefetch_index;

  always_comb begin
    completion_go = pending_valid != 2'b00 && !pop_access;
    completion_port = !pending_valid[0];
    completion_list = pending_list[completion_port];
    completion_slot = pending_slot[completion_port];
    completion_finish = pending_finish[completion_port];
    completion_tail = lists[completion_list].filled && lists[completion_list].tail == completion_slot;
    completion_head = !lists[completion_list].single && lists[completion_list].head == completion_slot;
    completion_second = !lists[completion_list].single && lists[completion_list].head_next == completion_slot
                        && (lists[completion_list].second_valid || lists[completion_list].second_pending);
    completion_write = completion_go && !completion_tail;

    // Appends to a park list also write the old tail, because a splice can put its head mid-list.
    parked = lists[PARK_INDEX + int'(current.source[1:0])];
    link_write_early = 1'b0;
    if (current.op == LINK_FRAME) begin
      link_write_early = lists[target].filled && (!lists[target].single || int'(target) >= PARK_INDEX);
    end else if (current.op == LINK_SPLICE) begin
      link_write_early = lists[target].filled && parked.filled;
    end

    // The next frame of a port waits for the end of the open frame, which owns the open state.
    // Both waits look at registers only, because the writer queues feed back into the round
    // robin through the banks that the reader wants.
    link_go = current_valid && pending_valid == 2'b00 && !(link_write_early && pop_access)
              && !(current.op == LINK_FRAME && open_linked[current_port])
              && !(current.op == LINK_FRAME && current.alloc && retire_count >= 3'(RETIRE_DEPTH - 1));

    // A pending completion or a waiting link keeps the scheduler off lists whose pop reads the
    // descriptor RAM, so that neither waits behind a run of such pops.
    read_blocked = pending_valid != 2'b00 || link_count != 2'd0;

    // A granted list is popped at the next edge and is not offered in between. This keeps the
    // round robin out of the descriptor port decision.
    grant_index = '0;
    grant_mask = '0;
    for (int i = 0; i < SCHED_LISTS; i++) begin
      if (grant_list[i]) begin
        grant_index = grant_index | list_index_t'(i);
        grant_mask = grant_mask | head_mask[i];
      end
    end
    frame_offer = frame_request & ~pop_hold;
    marker_offer = marker_request & ~pop_hold;

    // Read-ahead
    prefetch_index = '0;
    for (int i = SCHED_LISTS - 1; i >= 0; i--) begin
      prefetch_want[i] = lists[i].filled && !lists[i].single && lists[i].head_loaded
                         && lists[i].head_next != lists[i].tail
                         && !lists[i].second_valid && !lists[i].second_pending;
      if (prefetch_want[i]) begin
        prefetch_index = list_index_t'(i);
      end
    end
    prefetch_go = prefetch_want != '0 && !pop_access && pending_valid == 2'b00 && !(link_go && link_write_early);
  end

  // DESCRIPTOR PORT AND RETIRE REQUESTS
  // The link's target is seen as it will be after this cycle's pop, so that a link and a pop
  // of one list can share a cycle.
  logic                pop_frame;
  logic                target_popped;
  // The two spare bits of a returned descriptor are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  fcrx_desc_t          read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                target_filled;
  logic                target_single;
  logic                link_frame;
  logic                link_splice;
  logic                frame_write;
  logic                splice_write;
  logic [2:0]          new_reason;

  always_comb begin
    pop_frame = pop_valid && !pop_marker;
    read_word = desc_read_data;
    target_popped = pop_frame && pop_index == target;
    target_filled = lists[target].filled && !(target_popped && lists[target].single);
    target_single = lists[target].single || (target_popped && lists[target].head_next == lists[target].tail);
    link_frame = link_go && current.op == LINK_FRAME;
    link_splice = link_go && current.op == LINK_SPLICE;
    frame_write = link_frame && target_filled && (!target_single || int'(target) >= PARK_INDEX);
    splice_write = link_splice && parked.filled && target_filled;
    new_reason = have_done && done_finish.crc_bad ? REASON_CRC : current.reason;
    desc_enable_next = 1'b0;
    desc_write_next = 1'b0;
    desc_address_next = '0;
    desc_data_next = '0;
    desc_mask_next = '0;
    track_issue = 1'b0;
    track_issue_slot = '0;
    track_issue_list = '0;
    if (completion_write) begin
      desc_enable_next = 1'b1;
      desc_write_next = 1'b1;
      desc_address_next = completion_slot;
      desc_data_next = descriptor(1'b1, completion_finish.aborted, completion_finish.length, REASON_CRC, '0, '0);
      desc_mask_next = descriptor(1'b1, 1'b1, '1, completion_finish.crc_bad ? 3'b111 : 3'b000, '0, '0);
    end else if (pop_read) begin
      desc_enable_next = 1'b1;
      desc_address_next = lists[pop_index].head_next;
      track_issue = 1'b1;
      track_issue_slot = lists[pop_index].head_next;
      track_issue_list = pop_index;
    end else if (pop_chain) begin
      desc_enable_next = 1'b1;
      desc_address_next = lists[pop_index].second_next;
      track_issue = 1'b1;
      track_issue_slot = lists[pop_index].second_next;
      track_issue_list = pop_index;
    end else if (frame_write || splice_write) begin
      desc_enable_next = 1'b1;
      desc_write_next = 1'b1;
      desc_address_next = lists[target].tail;
      desc_data_next = descriptor(lists[target].tail_complete, lists[target].tail_aborted,
                                  lists[target].tail_length, lists[target].tail_reason,
                                  link_frame ? current.slot : parked.head, lists[target].tail_markers);
      desc_mask_next = '1;
    end else if (prefetch_go) begin
      desc_enable_next = 1'b1;
      desc_address_next = lists[prefetch_index].head_next;
      track_issue = 1'b1;
      track_issue_slot = lists[prefetch_index].head_next;
      track_issue_list = prefetch_index;
    end

    retire_push = 1'b0;
    retire_new = '0;
    if (completion_go && pending_alloc[completion_port] && (completion_finish.crc_bad || completion_finish.aborted)) begin
      retire_push = 1'b1;
      retire_new = {pending_key[completion_port], pending_entry[completion_port]};
    end else if (link_frame && link_bad) begin
      retire_push = 1'b1;
      retire_new = {current.key, current.entry};
    end
  end

  // LIST UPDATE
  // Each list applies a descriptor read return, a read-ahead, a pop, and then a completion
  // or a link, in that order. Most lists are idle in most cycles, so each has a clock gate.
  logic [LISTS-1:0] pop_mask;

  assign pop_mask = LISTS'(pop_hold);
  assign pop_read = pop_valid && !pop_marker && pop_deep;
  logic [SCHED_LISTS-1:0] chain_ready;             // a pop would use the read-ahead and fetch the next

  always_comb begin
    for (int i = 0; i < SCHED_LISTS; i++) begin
      chain_ready[i] = !lists[i].single && lists[i].head_next != lists[i].tail && lists[i].second_valid
                       && lists[i].second_next != lists[i].tail;
    end
  end

  assign pop_chain = pop_valid && !pop_marker && !pop_deep && (pop_hold & chain_ready) != '0;
  assign pop_access = pop_read || pop_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_hold <= '0;
      pop_marker <= 1'b0;
      pop_deep <= 1'b0;
      pop_index <= '0;
      pop_marker_bit <= '0;
    end else begin
      pop_valid <= grant_valid;
      pop_hold <= grant_list;
      pop_marker <= grant_marker;
      pop_deep <= (grant_list & head_deep) != '0;
      pop_index <= grant_index;
      pop_marker_bit <= grant_mask & (~grant_mask + 4'd1);
    end
  end

  for (genvar i = 0; i < LISTS; i++) begin : g_list
    logic  list_clk;
    list_t list_state;
    list_t next;
    logic  returned;
    logic  prefetched;
    logic  popped;
    logic  completed;
    logic  linked;
    logic  emptied;

    always_comb begin
      returned = i < SCHED_LISTS && track_valid[2] && track_list[2] == list_index_t'(i);
      prefetched = i < SCHED_LISTS && prefetch_go && prefetch_index == list_index_t'(i);
      popped = i < SCHED_LISTS && pop_mask[i];
      completed = completion_go && completion_list == list_index_t'(i);
      linked = link_go && target == list_index_t'(i);
      emptied = i >= PARK_INDEX && link_splice && current.source[1:0] == 2'(i - PARK_INDEX);
      touch[i] = returned || prefetched || popped || completed || linked || emptied;
      next = lists[i];

      // Descriptor read return
      if (returned) begin
        if (!lists[i].head_loaded && lists[i].head == track_slot[2]) begin
          next.head_loaded = 1'b1;
          next.head_next = read_word.next;
          next.head_markers = read_word.markers;
          if (!lists[i].head_known) begin
            next.head_complete = read_word.spare[0];
            next.head_aborted = read_word.spare[1];
            next.head_length = read_word.length;
            next.head_reason = read_word.reason;
          end
        end else if (lists[i].second_pending && lists[i].head_next == track_slot[2]) begin
          next.second_valid = 1'b1;
          next.second_pending = 1'b0;
          next.second_next = read_word.next;
          next.second_markers = read_word.markers;
          if (!lists[i].second_known) begin
            next.second_complete = read_word.spare[0];
            next.second_aborted = read_word.spare[1];
            next.second_length = read_word.length;
            next.second_reason = read_word.reason;
          end
        end
      end

      // Read-ahead
      if (prefetched) begin
        next.second_pending = 1'b1;
        next.second_known = 1'b0;
        next.second_complete = 1'b0;
      end

      // Pop at the head
      if (popped && pop_marker) begin
        next.mask = lists[i].mask & ~pop_marker_bit;
      end else if (popped) begin
        next.count = lists[i].count - 10'd1;
        next.mask = lists[i].head_markers;
        if (lists[i].single) begin
          next.filled = 1'b0;
          next.single = 1'b0;
          next.mask = lists[i].tail_markers;
        end else if (lists[i].head_next == lists[i].tail) begin
          next.single = 1'b1;
          next.head = lists[i].tail;
        end else if (next.second_valid) begin
          next.head = lists[i].head_next;
          next.head_loaded = 1'b1;
          next.head_known = 1'b0;
          next.head_complete = next.second_complete;
          next.head_aborted = next.second_aborted;
          next.head_length = next.second_length;
          next.head_reason = next.second_reason;
          next.head_next = next.second_next;
          next.head_markers = next.second_markers;
          next.second_valid = 1'b0;
          if (pop_chain) begin
            next.second_pending = 1'b1;
            next.second_known = 1'b0;
            next.second_complete = 1'b0;
          end
        end else begin
          // A read-ahead still in flight becomes the read of the new head.
          next.head = lists[i].head_next;
          next.head_loaded = 1'b0;
          next.head_known = next.second_known;
          next.head_complete = next.second_complete;
          next.head_aborted = next.second_aborted;
          next.head_length = next.second_length;
          next.head_reason = next.second_reason;
          next.second_pending = 1'b0;
          next.second_known = 1'b0;
        end
      end

      // Completion of a linked frame
      if (completed) begin
        if (completion_tail) begin
          next.tail_complete = 1'b1;
          next.tail_aborted = completion_finish.aborted;
          next.tail_length = completion_finish.length;
          if (completion_finish.crc_bad) begin
            next.tail_reason = REASON_CRC;
          end
        end else begin
          // A pop in the same cycle has already moved the second item to the head.
          if (completion_second && i < SCHED_LISTS && popped && !pop_marker) begin
            next.head_known = 1'b1;
            next.head_complete = 1'b1;
            next.head_aborted = completion_finish.aborted;
            next.head_length = completion_finish.length;
            if (completion_finish.crc_bad) begin
              next.head_reason = REASON_CRC;
            end
          end else if (completion_second && i < SCHED_LISTS) begin
            next.second_known = 1'b1;
            next.second_complete = 1'b1;
            next.second_aborted = completion_finish.aborted;
            next.second_length = completion_finish.length;
            if (completion_finish.crc_bad) begin
              next.second_reason = REASON_CRC;
            end
          end
          if (completion_head) begin
            next.head_known = 1'b1;
            next.head_complete = 1'b1;
            next.head_aborted = completion_finish.aborted;
            next.head_length = completion_finish.length;
            if (completion_finish.crc_bad) begin
              next.head_reason = REASON_CRC;
            end
          end
        end
      end

      // Link in lookup order
      // The old tail of a two-item list becomes its second item, and its descriptor is at
      // hand, so it fills the read-ahead and a list of three needs no descriptor read.
      if (linked && current.op == LINK_FRAME) begin
        if (i < SCHED_LISTS && next.filled && !next.single && next.head_next == next.tail
            && !next.second_valid && !next.second_pending) begin
          next.second_valid = 1'b1;
          next.second_known = 1'b0;
          next.second_complete = next.tail_complete;
          next.second_aborted = next.tail_aborted;
          next.second_length = next.tail_length;
          next.second_reason = next.tail_reason;
          next.second_markers = next.tail_markers;
          next.second_next = current.slot;
        end
        if (!next.filled) begin
          next.filled = 1'b1;
          next.single = 1'b1;
          next.head = current.slot;
        end else if (next.single) begin
          next.single = 1'b0;
          next.head_loaded = 1'b1;
          next.head_known = 1'b0;
          next.head_complete = next.tail_complete;
          next.head_aborted = next.tail_aborted;
          next.head_length = next.tail_length;
          next.head_reason = next.tail_reason;
          next.head_markers = next.tail_markers;
          next.head_next = current.slot;
        end
        next.tail = current.slot;
        next.tail_complete = have_done;
        next.tail_aborted = have_done && done_finish.aborted;
        next.tail_length = done_finish.length;
        next.tail_reason = new_reason;
        next.tail_markers = '0;
        next.count = next.count + 10'd1;
        if (i >= PARK_INDEX) begin
          next.holds[current_port] = 1'b1;
        end
      end

      if (i < SCHED_LISTS && linked && current.op == LINK_MARKER) begin
        if (next.filled) begin
          next.tail_markers[current.mslot] = 1'b1;
        end else begin
          next.mask[current.mslot] = 1'b1;
        end
      end

      if (i < SCHED_LISTS && linked && current.op == LINK_SPLICE && parked.filled) begin
        if (!next.filled) begin
          next.filled = 1'b1;
          next.single = parked.single;
          next.head = parked.head;
          next.head_loaded = parked.head_loaded;
          next.head_known = 1'b0;
          next.head_complete = parked.head_complete;
          next.head_aborted = parked.head_aborted;
          next.head_length = parked.head_length;
          next.head_reason = parked.head_reason;
          next.head_next = parked.head_next;
          next.head_markers = parked.head_markers;
        end else if (next.single) begin
          next.single = 1'b0;
          next.head_loaded = 1'b1;
          next.head_known = 1'b0;
          next.head_complete = next.tail_complete;
          next.head_aborted = next.tail_aborted;
          next.head_length = next.tail_length;
          next.head_reason = next.tail_reason;
          next.head_markers = next.tail_markers;
          next.head_next = parked.head;
        end
        next.tail = parked.tail;
        next.tail_complete = parked.tail_complete;
        next.tail_aborted = parked.tail_aborted;
        next.tail_length = parked.tail_length;
        next.tail_reason = parked.tail_reason;
        next.tail_markers = parked.tail_markers;
        next.count = next.count + parked.count;
      end

      if (emptied) begin
        next = '0;
      end
    end

    assign lists_next[i] = next;

    fcrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (touch[i]),
      .test_enable (test_mode),
      .gated_clk   (list_clk)
    );

    if (i < PARK_INDEX) begin : g_queue
      always_ff @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
          list_state <= '0;
        end else begin
          list_state <= next;
        end
      end
    end else begin : g_park
      park_t park_state;

      always_ff @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
          park_state <= '0;
        end else begin
          park_state <= park_fields(next);
        end
      end

      assign list_state = park_list(park_state);
    end

    assign lists[i] = list_state;
  end

  // SCHEDULER REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_request <= '0;
      marker_request <= '0;
      head_deep <= '0;
    end else begin
      for (int i = 0; i < SCHED_LISTS; i++) begin
        frame_request[i] <= lists_next[i].filled
                            && (lists_next[i].single ? lists_next[i].tail_complete
                                                     : lists_next[i].head_loaded && lists_next[i].head_complete);
        marker_request[i] <= lists_next[i].mask != 4'd0;
        head_deep[i] <= lists_next[i].filled && !lists_next[i].single
                        && lists_next[i].head_next != lists_next[i].tail
                        && !lists_next[i].second_valid && !lists_next[i].second_pending;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SCHED_LISTS; i++) begin
      head_slot[i] = lists[i].head;
      head_mask[i] = lists[i].mask;
      head_length[i] = lists[i].single ? lists[i].tail_length : lists[i].head_length;
      head_reason[i] = lists[i].single ? lists[i].tail_reason : lists[i].head_reason;
      head_aborted[i] = lists[i].single ? lists[i].tail_aborted : lists[i].head_aborted;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_load[q] = lists[q].count;
    end
    for (int p = 0; p < 2; p++) begin
      ring_park_held[p] = 1'b0;
      for (int s = 0; s < MSLOTS; s++) begin
        ring_park_held[p] = ring_park_held[p] || lists[PARK_INDEX + s].holds[p];
      end
    end
  end

  // DESCRIPTOR PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_enable <= 1'b0;
      desc_write <= 1'b0;
      desc_address <= '0;
      desc_write_data <= '0;
      desc_write_mask <= '0;
      track_valid <= '0;
      track_list <= '0;
      track_slot <= '0;
    end else begin
      desc_enable <= desc_enable_next;
      desc_write <= desc_write_next;
      desc_address <= desc_address_next;
      desc_write_data <= desc_data_next;
      desc_write_mask <= desc_mask_next;
      track_valid <= {track_valid[1:0], track_issue};
      track_list <= {track_list[1:0], track_issue_list};
      track_slot <= {track_slot[1:0], track_issue_slot};
    end
  end

  // LINK QUEUE AND PER-PORT FRAME STATE
  logic [1:0] link_stored;
  logic       link_taken;

  always_comb begin
    link_taken = link_go && link_count == 2'd0;
    linked_frame = '0;
    if (link_go && current.op == LINK_FRAME) begin
      linked_frame[current_port] = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      done_pop[p] = linked_frame[p] && done_count[p] != 4'd0;
      done_push[p] = emit[p] && !open_linked[p] && !(linked_frame[p] && done_count[p] == 4'd0);
    end
    link_stored = 2'(link_valid && !link_taken);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_queue <= '0;
      link_count <= '0;
      link_ready <= 1'b0;
    end else begin
      if (link_go && link_count != 2'd0) begin
        link_queue[0] <= link_queue[1];
      end
      if (link_valid && !link_taken) begin
        link_queue[link_count - 2'(link_go)] <= arriving;
      end
      link_count <= link_count + link_stored - 2'(link_go && link_count != 2'd0);
      link_ready <= link_count + link_stored - 2'(link_go && link_count != 2'd0) == 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_queue <= '0;
      done_head <= '0;
      done_count <= '0;
      open_linked <= '0;
      open_slot <= '0;
      open_list <= '0;
      open_alloc <= '0;
      open_key <= '0;
      open_entry <= '0;
      pending_valid <= '0;
      pending_slot <= '0;
      pending_list <= '0;
      pending_finish <= '0;
      pending_alloc <= '0;
      pending_key <= '0;
      pending_entry <= '0;
      held_valid <= '0;
      held_slot <= '0;
      held_words <= '0;
      marker_key <= '0;
      marker_quiet <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        automatic list_index_t open_renamed = open_list[p];
        if (link_go && current.op == LINK_SPLICE && open_list[p] == source) begin
          open_renamed = target;
        end
        open_list[p] <= open_renamed;
        if (link_go && current.op == LINK_SPLICE && pending_list[p] == source) begin
          pending_list[p] <= target;
        end

        if (done_push[p]) begin
          done_queue[p][3'(done_head[p] + done_count[p][2:0])] <= emit_finish[p];
        end
        if (done_pop[p]) begin
          done_head[p] <= done_head[p] + 3'd1;
        end
        done_count[p] <= done_count[p] + 4'(done_push[p]) - 4'(done_pop[p]);

        if (completion_go && completion_port == 1'(p)) begin
          pending_valid[p] <= 1'b0;
        end
        if (emit[p] && open_linked[p]) begin
          pending_valid[p] <= 1'b1;
          pending_slot[p] <= open_slot[p];
          pending_list[p] <= open_renamed;
          pending_finish[p] <= emit_finish[p];
          pending_alloc[p] <= open_alloc[p];
          pending_key[p] <= open_key[p];
          pending_entry[p] <= open_entry[p];
          open_linked[p] <= 1'b0;
        end

        // A frame whose first words were replaced here before its turn reads them from the
        // frame store.
        if (link_valid && link.op == LINK_FRAME && link.port == 1'(p)) begin
          held_valid[p] <= 1'b1;
          held_slot[p] <= link.slot;
          held_words[p] <= link.head_words;
        end

        if (linked_frame[p]) begin
          if (!have_done) begin
            open_linked[p] <= 1'b1;
            open_slot[p] <= current.slot;
            open_list[p] <= target;
            open_alloc[p] <= current.alloc;
            open_key[p] <= current.key;
            open_entry[p] <= current.entry;
          end
        end
      end

      if (link_go && current.op == LINK_MARKER) begin
        marker_key[current.mslot] <= current.key;
        marker_quiet[current.mslot] <= current.internal;
      end
    end
  end

  // RETIRE REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_queue <= '0;
      retire_count <= '0;
    end else begin
      automatic logic retire_pop = retire_valid && retire_ready;
      if (retire_pop) begin
        for (int e = 0; e < RETIRE_DEPTH - 1; e++) begin
          retire_queue[e] <= retire_queue[e + 1];
        end
      end
      if (retire_push) begin
        retire_queue[2'(retire_count - 3'(retire_pop))] <= retire_new;
      end
      retire_count <= retire_count + 3'(retire_push) - 3'(retire_pop);
    end
  end

  assign retire_valid = retire_count != 3'd0;
  assign retire_key = retire_queue[0][50:11];
  assign retire_entry = retire_queue[0][10:0];

  // OUTPUT SCHEDULER
  logic [EVENTS-1:0] sched_events;
  logic [EVENTS-1:0] rob_events;

  fcrx_sched #(
    .QUEUES (QUEUES)
  ) u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_request   (frame_offer),
    .marker_request  (marker_offer),
    .head_deep       (head_deep),
    .read_blocked    (read_blocked),
    .head_slot       (head_slot),
    .head_length     (head_length),
    .head_reason     (head_reason),
    .head_aborted    (head_aborted),
    .head_mask       (head_mask),
    .pop_valid       (grant_valid),
    .pop_list        (grant_list),
    .pop_marker      (grant_marker),
    .held_valid      (held_valid),
    .held_slot       (held_slot),
    .held_words      (held_words),
    .marker_key      (marker_key),
    .marker_quiet    (marker_quiet),
    .bank_free       (bank_free),
    .bank_wanted     (bank_wanted),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .bank_read_data  (bank_read_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .fab_valid       (fab_valid),
    .fab_ready       (fab_ready),
    .fab_data        (fab_data),
    .fab_keep        (fab_keep),
    .fab_first       (fab_first),
    .fab_last        (fab_last),
    .fab_queue       (fab_queue),
    .fab_marker      (fab_marker),
    .fab_error       (fab_error),
    .marker_valid    (marker_valid),
    .marker_slot     (marker_slot),
    .marker_internal (marker_internal),
    .tx_frame_valid  (tx_frame_valid),
    .tx_frame_queue  (tx_frame_queue),
    .events          (sched_events)
  );

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rob_events <= '0;
    end else begin
      rob_events <= '0;
      rob_events[EV_ABORT_RING0] <= abort_ring[0];
      rob_events[EV_ABORT_RING1] <= abort_ring[1];
      rob_events[EV_CRC_ERROR0] <= emit[0] && !emit_finish[0].aborted && emit_finish[0].crc_bad;
      rob_events[EV_CRC_ERROR1] <= emit[1] && !emit_finish[1].aborted && emit_finish[1].crc_bad;
    end
  end

  assign events = rob_events | sched_events;

  // ASSERTIONS
  for (genvar p = 0; p < 2; p++) begin : g_port_checks
    write_queue_room : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(write_push[p] && write_count[p] == 3'(WRITE_DEPTH) && !write_pop[p])
    );

    one_frame_end_per_cycle : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(write_pop_second[p] && write_queue[p][1].finish)
    );

    done_queue_room : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(done_push[p] && done_count[p] == 4'(DONE_DEPTH))
    );

    one_pending_completion : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(emit[p] && open_linked[p] && pending_valid[p] && !(completion_go && completion_port == 1'(p)))
    );

    admitted_with_space : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(admitted[p] && ring_full[p])
    );
  end

  for (genvar i = 0; i < LISTS; i++) begin : g_list_checks
    gated_list_unchanged : assert property (
      @(posedge clk) disable iff (!rst_n)
      touch[i] || lists_next[i] == lists[i]
    );

    list_inside_ring : assert property (
      @(posedge clk) disable iff (!rst_n)
      !lists[i].filled || !lists[i].single || lists[i].head == lists[i].tail
    );
  end

  link_queue_room : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(link_valid && !link_taken && link_count == 2'(LINK_DEPTH))
  );

  retire_queue_room : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(retire_push && retire_count == 3'(RETIRE_DEPTH))
  );

  frame_in_own_ring : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(link_go && current.op == LINK_FRAME && current.slot[8] != current.port)
  );

endmodule
