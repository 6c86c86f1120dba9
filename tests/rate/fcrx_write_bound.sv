// Reorder buffer with free port traffic, for the proof that its write queues never overflow.
module fcrx_write_bound
  import fcrx_pkg::*;
#(
  parameter int WRITE_RUN = 65,                // most cycles in a row with an SOF or data beat on one port, 0 for no limit
  parameter int WRITE_BOUND = 5,               // words a write queue may hold
  parameter bit LEMMAS = 1'b1                  // induction lemmas on the queue, 0 for a plain search
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       beat_valid,
  input  fcrx_beat_t [1:0] beat,
  input  logic             link_valid,
  input  fcrx_link_t       link,
  input  logic             retire_ready,
  input  logic             retire_drop,
  input  logic [39:0]      retire_drop_key,
  input  logic             fab_ready,
  input  logic [3:0][63:0] bank_read_data,
  input  logic [31:0]      desc_read_data
);

  // REORDER BUFFER
  logic [1:0]        ring_space;
  logic [1:0][8:0]   ring_slot;
  logic [1:0]        ring_park_held;
  logic              link_ready;
  logic              retire_valid;
  logic [39:0]       retire_key;
  logic [10:0]       retire_entry;
  logic [2:0]        retire_claims;
  logic              marker_valid;
  logic [1:0]        marker_slot;
  logic              marker_internal;
  logic [7:0][9:0]   queue_load;
  logic              fab_valid;
  logic [127:0]      fab_data;
  logic [15:0]       fab_keep;
  logic              fab_first;
  logic              fab_last;
  logic [3:0]        fab_queue;
  logic              fab_marker;
  logic [2:0]        fab_error;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][8:0]   bank_address;
  logic [3:0][63:0]  bank_write_data;
  logic [3:0][63:0]  bank_write_mask;
  logic              desc_enable;
  logic              desc_write;
  logic [8:0]        desc_address;
  logic [31:0]       desc_write_data;
  logic [31:0]       desc_write_mask;
  logic              tx_frame_valid;
  logic [3:0]        tx_frame_queue;
  logic [EVENTS-1:0] events;

  fcrx_rob #(
    .QUEUES (8)
  ) u_rob (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat            (beat),
    .ring_space      (ring_space),
    .ring_slot       (ring_slot),
    .ring_park_held  (ring_park_held),
    .link_valid      (link_valid),
    .link            (link),
    .link_ready      (link_ready),
    .retire_valid    (retire_valid),
    .retire_key      (retire_key),
    .retire_entry    (retire_entry),
    .retire_ready    (retire_ready),
    .retire_claims   (retire_claims),
    .retire_drop     (retire_drop),
    .retire_drop_key (retire_drop_key),
    .marker_valid    (marker_valid),
    .marker_slot     (marker_slot),
    .marker_internal (marker_internal),
    .queue_load      (queue_load),
    .fab_valid       (fab_valid),
    .fab_ready       (fab_ready),
    .fab_data        (fab_data),
    .fab_keep        (fab_keep),
    .fab_first       (fab_first),
    .fab_last        (fab_last),
    .fab_queue       (fab_queue),
    .fab_marker      (fab_marker),
    .fab_error       (fab_error),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .bank_read_data  (bank_read_data),
    .desc_enable     (desc_enable),
    .desc_write      (desc_write),
    .desc_address    (desc_address),
    .desc_write_data (desc_write_data),
    .desc_write_mask (desc_write_mask),
    .desc_read_data  (desc_read_data),
    .tx_frame_valid  (tx_frame_valid),
    .tx_frame_queue  (tx_frame_queue),
    .events          (events)
  );

  // RESET AND MODE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
    assume (!test_mode);
  end

  // FRAMES OF EACH PORT
  logic [1:0] frame_open;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        frame_open[p] <= 1'b0;
      end else if (beat_valid[p]) begin
        frame_open[p] <= !beat[p].last;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    always_comb begin
      if (rst_n && beat_valid[p]) begin
        // The parser sends an SOF beat only between frames and every other beat inside one.
        assume (beat[p].first != frame_open[p]);
        // An admitted SOF word never carries the frame end, which follows as a beat of its own.
        assume (!beat[p].first || !beat[p].last);
        // Every abort beat ends its frame.
        assume (!beat[p].abort || beat[p].last);
      end
    end

    // Each SOF or data beat pops a MAC word from the CDC FIFO, so a run of them is bounded by
    // the ratio of the clocks. Abort beats can come in every cycle and are not limited.
    if (WRITE_RUN > 0) begin : g_rate
      logic                             word_beat;
      logic [$clog2(WRITE_RUN + 1)-1:0] word_run;

      assign word_beat = beat_valid[p] && !beat[p].abort;

      always_ff @(posedge clk) begin
        if (!rst_n || !word_beat) begin
          word_run <= '0;
        end else begin
          word_run <= word_run + 1'b1;
        end
      end

      always_comb begin
        if (rst_n) begin
          assume (!(word_beat && word_run == WRITE_RUN));
        end
      end
    end

    // CLAIMS
    always_comb begin
      if (rst_n) begin
        frame_tracked : assert (frame_open[p] == u_rob.in_frame[p]);
        write_count_bound : assert (u_rob.write_count[p] <= WRITE_BOUND);
      end
    end

    // LEMMAS ON THE QUEUE
    // The queue holds whole frames in order, and the bank of each word follows from its
    // slot and its place in the frame. Word k of a frame sits in the slot of word 0 plus
    // k / 4, and in bank (k + that slot) mod 4. The lemmas tie every entry and the intake
    // registers to that layout, and bound the words still to be written, so that the
    // induction starts only from states that can occur.
    if (LEMMAS) begin : g_lemmas
      logic [3:0] count;
      logic [3:0] pending;                       // writes queued and not yet done
      logic       credit;                        // entry 1 can leave with the oldest
      logic [9:0] words_before;                  // place of the open frame's last word
      logic [1:0] open_slot;                     // slot of that word, from the frame's first slot

      assign count = 4'(u_rob.write_count[p]);
      assign credit = count >= 4'd2 && (u_rob.write_done[p][1] || !u_rob.write_queue[p][1].write);
      assign words_before = u_rob.word_count[p] - 10'd1;
      assign open_slot = u_rob.first_position[p][1:0] + words_before[3:2];

      always_comb begin
        pending = '0;
        for (int e = 0; e < 8; e++) begin
          if (4'(e) < count && u_rob.write_queue[p][e].write && !u_rob.write_done[p][e]) begin
            pending = pending + 4'd1;
          end
        end
      end

      // Words waiting for a bank
      // At most three words of a queue wait for a bank, and a queue holds a fifth word only
      // while its second entry can leave together with the oldest.
      always_comb begin
        if (rst_n) begin
          pending_bound : assert (pending <= 4'd3);
          credit_bound : assert (count <= 4'd4 + 4'(credit));
        end
      end

      // Intake registers
      always_comb begin
        if (rst_n) begin
          dropping_open : assert (!u_rob.dropping[p] || u_rob.in_frame[p]);
          open_frame : assert (!u_rob.in_frame[p] || u_rob.dropping[p]
                               || (u_rob.current_slot[p][1:0] == open_slot && u_rob.alloc[p][1:0] == open_slot + 2'd1));
          dropped_frame : assert (!u_rob.dropping[p] || u_rob.alloc[p][1:0] == u_rob.first_position[p][1:0] + 2'd1);
        end
      end

      // Entries
      for (genvar e = 0; e < 8; e++) begin : g_entry
        localparam int BEFORE = (e + 7) % 8;
        localparam int AFTER = (e + 1) % 8;

        logic       write;
        logic       finish;
        logic [8:0] word;                        // place in the frame, from the length
        logic [1:0] slot;
        logic [1:0] first_slot;
        logic       after_write;
        logic       after_finish;
        logic [8:0] after_word;
        logic [1:0] after_slot;

        assign write = u_rob.write_queue[p][e].write;
        assign finish = u_rob.write_queue[p][e].finish;
        assign word = 9'((u_rob.write_queue[p][e].length - 12'd4) >> 3);
        assign slot = u_rob.write_queue[p][e].row[1:0];
        assign first_slot = slot - word[3:2];
        assign after_write = u_rob.write_queue[p][AFTER].write;
        assign after_finish = u_rob.write_queue[p][AFTER].finish;
        assign after_word = 9'((u_rob.write_queue[p][AFTER].length - 12'd4) >> 3);
        assign after_slot = u_rob.write_queue[p][AFTER].row[1:0];

        always_comb begin
          if (rst_n) begin
            done_ahead : assert (!u_rob.write_done[p][e] || (e < 3 && 4'(e) < count && write));
            if (4'(e) < count) begin
              abort_ends : assert (write || finish);
              word_bank : assert (!write || u_rob.write_queue[p][e].bank == word[1:0] + slot);
              abort_after_word : assert (write || e == 0 || (u_rob.write_queue[p][BEFORE].write
                                                             && !u_rob.write_queue[p][BEFORE].finish));
            end
            if (e < 7 && 4'(e + 1) < count) begin
              next_word : assert (finish || (after_word == word + 9'd1
                                             && (!after_write || after_slot == slot + 2'(after_word[1:0] == 2'd0))));
              next_frame : assert (!finish || (after_write && !after_finish && after_word == '0));
              next_frame_slot : assert (!finish || !write || after_slot == slot + 2'd1);
            end
            if (e > 0 && e < 7 && 4'(e + 1) < count) begin
              slot_after_abort : assert (write || after_slot == g_entry[BEFORE].first_slot + 2'd1);
            end
            if (4'(e + 1) == count) begin
              newest_closed : assert ((u_rob.in_frame[p] && !u_rob.dropping[p]) || finish);
              newest_open : assert (!u_rob.in_frame[p] || u_rob.dropping[p]
                                    || (write && !finish && word == words_before[8:0]
                                        && slot == u_rob.current_slot[p][1:0]));
              newest_dropped : assert (!u_rob.dropping[p] || !write);
              newest_ended : assert (u_rob.in_frame[p] || !write || u_rob.alloc[p][1:0] == slot + 2'd1);
              newest_aborted : assert (u_rob.in_frame[p] || write
                                       || u_rob.alloc[p][1:0] == u_rob.first_position[p][1:0] + 2'd1);
              // A writer may now wait on the reader's banks for any number of cycles, so the
              // aborted frame's first slot is tied to its last queued word directly.
              newest_aborted_slot : assert ((u_rob.in_frame[p] && !u_rob.dropping[p]) || write || e == 0
                                            || u_rob.first_position[p][1:0] == g_entry[BEFORE].first_slot);
            end
          end
        end
      end
    end
  end

endmodule
