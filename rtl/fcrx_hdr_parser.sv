// Frame admission, header extraction and header queue of one receive port.
module fcrx_hdr_parser
  import fcrx_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              writer_up,

  // CDC FIFO
  input  logic              word_valid,
  input  fcrx_mac_word_t    word,
  input  logic              word_behind,
  output logic              word_read,

  // FRAME RING
  input  logic              ring_space,
  input  logic [8:0]        ring_slot,
  input  logic              ring_park_held,

  // FRAME WRITER AND LOOKUP
  output logic              beat_valid,
  output fcrx_beat_t        beat,
  output logic              hdr_valid,
  output fcrx_hdr_t         hdr,
  input  logic              hdr_ready,
  output logic [EVENTS-1:0] events
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_DROP,
    FRAME_CUT                                  // one-word frame, abort beat next
  } frame_state_t;

  frame_state_t state;
  logic [1:0]   header_count;                  // header words taken, stops at 3
  logic [1:0]   write_entry;                   // header entry of the open frame
  logic [1:0]   read_entry;
  logic [HDR_ENTRIES-1:0] entry_valid;
  logic         hdr_free;

  // WORD DECODE
  // The sof and eof fields of a time-out word are whatever the MAC drove while idle.
  logic word_mark;
  logic word_sof;
  logic word_eof;

  assign word_mark = word.idle_abort;
  assign word_sof = |word.sof && !word_mark;
  assign word_eof = |word.eof && !word_mark;

  // FRAME CONTROL
  // An SOF inside an admitted frame stays in the FIFO for one cycle while the
  // abort beat goes out, and so does the word after a one-word frame. The core
  // clock is only 8% faster than the MAC clock, so a run of such frames would
  // overrun the FIFO. The cycle is therefore taken only while no other word
  // waits. Otherwise the SOF word is read at once, its frame is dropped and
  // counted as a drop at SOF, and a cut frame still gets its abort beat.
  logic sof_in_frame;
  logic cut_drop;
  logic short_drop;
  logic hold;
  logic admit_try;
  logic admit;
  logic refuse;
  logic refuse_room;
  logic in_frame;
  logic too_short;
  logic abort;
  logic normal;
  logic normal_end;
  logic header_word1;
  logic header_word2;
  logic header_abort;
  logic push;

  assign sof_in_frame = word_valid && word_sof && state == FRAME_OPEN;
  assign cut_drop = sof_in_frame && word_behind;
  assign hold = (sof_in_frame && !word_behind) || state == FRAME_CUT;
  assign word_read = word_valid && !hold;

  assign admit_try = word_read && word_sof && (state == FRAME_IDLE || state == FRAME_DROP);
  assign short_drop = admit_try && word_eof && word_behind;
  assign refuse_room = admit_try && !short_drop && !(ring_space && hdr_free);
  assign admit = admit_try && !short_drop && ring_space && hdr_free;
  assign refuse = short_drop || refuse_room;

  assign in_frame = word_read && !word_mark && !word_sof && state == FRAME_OPEN;
  assign too_short = in_frame && word_eof && header_count == 2'd1;
  assign normal = in_frame && !too_short;
  assign normal_end = normal && word_eof;

  always_comb begin
    abort = 1'b0;
    if (state == FRAME_CUT) begin
      abort = 1'b1;
    end else if (state == FRAME_OPEN) begin
      abort = !writer_up || sof_in_frame || (word_read && word_mark) || too_short;
    end
  end

  // A frame cut before its third word still gets a record, so that its ring
  // slot is linked and released in order. The record never allocates.
  assign header_word1 = normal && header_count == 2'd1;
  assign header_word2 = normal && header_count == 2'd2;
  assign header_abort = abort && header_count != 2'd3;
  assign push = header_word2 || header_abort;

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FRAME_IDLE;
    end else begin
      case (state)
        FRAME_OPEN: begin
          if (cut_drop) begin
            state <= word_eof ? FRAME_IDLE : FRAME_DROP;
          end else if (abort || normal_end) begin
            state <= FRAME_IDLE;
          end
        end
        FRAME_CUT: begin
          state <= FRAME_IDLE;
        end
        default: begin
          if (admit) begin
            state <= word_eof ? FRAME_CUT : FRAME_OPEN;
          end else if (refuse) begin
            state <= word_eof ? FRAME_IDLE : FRAME_DROP;
          end else if (!writer_up || (word_read && (word_eof || word_mark))) begin
            state <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
    end else if (admit) begin
      header_count <= 2'd1;
    end else if (normal && header_count != 2'd3) begin
      header_count <= header_count + 2'd1;
    end
  end

  // FRAME WRITER BEAT
  // Loaded in every cycle, so the data path has no enable. Only the EOF word
  // can be partial, its bytes outside keep are cleared, and an abort beat
  // carries no bytes.
  logic [7:0]  beat_keep;
  logic [63:0] beat_data;

  assign beat_keep = abort ? 8'h00 : word_eof ? word.keep : 8'hFF;

  for (genvar index = 0; index < 8; index++) begin : g_byte
    assign beat_data[8 * index +: 8] = beat_keep[index] ? word.data[8 * index +: 8] : 8'h00;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat <= '0;
    end else begin
      beat_valid <= admit || normal || abort;
      beat.first <= admit;
      beat.last <= normal_end || abort;
      beat.abort <= abort;
      beat.crc_ok <= word.crc_ok && !abort;
      beat.keep <= beat_keep;
      beat.data <= beat_data;
    end
  end

  // EVENTS
  // CRC errors are counted by the frame writer, which knows the ring aborts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EV_RX_FRAME0 + PORT] <= admit;
      events[EV_DROP_SOF0 + PORT] <= (refuse_room && !ring_park_held) || short_drop || cut_drop;
      events[EV_PARK_DROP0 + PORT] <= refuse_room && ring_park_held;
      events[EV_ABORT_OPEN0 + PORT] <= abort;
    end
  end

  // CLASSIFICATION
  logic [7:0] r_ctl;
  logic [7:0] fc_type;
  logic       steered;
  logic       fcp_cmnd;

  assign fc_type = word.data[63:56];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_ctl <= '0;
    end else if (admit) begin
      r_ctl <= word.data[63:56];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steered <= 1'b0;
      fcp_cmnd <= 1'b0;
    end else if (header_word1) begin
      steered <= fc_type == TYPE_FCP && (r_ctl == RCTL_FCP_CMND || r_ctl == RCTL_FCP_DATA
                 || r_ctl == RCTL_FCP_XFER_RDY || r_ctl == RCTL_FCP_RSP);
      fcp_cmnd <= fc_type == TYPE_FCP && r_ctl == RCTL_FCP_CMND;
    end
  end

  // HEADER QUEUE
  // The entry of a frame is reserved at its SOF and filled word by word, and
  // the lookup reads the entries directly, so a record is visible in the
  // cycle after its last header word is read.
  logic [HDR_ENTRIES-1:0][72:0] head_first;    // ring slot and word 0
  logic [HDR_ENTRIES-1:0][63:0] head_second;   // word 1
  logic [HDR_ENTRIES-1:0][35:0] head_third;    // OX_ID, RX_ID and flags
  logic [35:0]                  third_data;

  assign third_data[35:4] = word.data[63:32];
  assign third_data[3] = header_abort || !steered;
  assign third_data[2] = !header_abort && fcp_cmnd;
  assign third_data[1] = header_word2 && word_eof;
  assign third_data[0] = header_word2 && word_eof && word.crc_ok;

  for (genvar index = 0; index < HDR_ENTRIES; index++) begin : g_entry
    logic        first_clk;
    logic        second_clk;
    logic        third_clk;
    logic [72:0] first_value;
    logic [63:0] second_value;
    logic [35:0] third_value;

    fcrx_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (admit && write_entry == 2'(index)),
      .test_enable (test_mode),
      .gated_clk   (first_clk)
    );

    fcrx_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (header_word1 && write_entry == 2'(index)),
      .test_enable (test_mode),
      .gated_clk   (second_clk)
    );

    fcrx_clock_gate u_third_gate (
      .clk         (clk),
      .enable      (push && write_entry == 2'(index)),
      .test_enable (test_mode),
      .gated_clk   (third_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_value <= '0;
      end else begin
        first_value <= {ring_slot, word.data};
      end
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_value <= '0;
      end else begin
        second_value <= word.data;
      end
    end

    always_ff @(posedge third_clk or negedge rst_n) begin
      if (!rst_n) begin
        third_value <= '0;
      end else begin
        third_value <= third_data;
      end
    end

    assign head_first[index] = first_value;
    assign head_second[index] = second_value;
    assign head_third[index] = third_value;
  end

  assign hdr_free = !entry_valid[write_entry];
  assign hdr_valid = entry_valid[read_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_entry <= '0;
      read_entry <= '0;
    end else begin
      if (push) begin
        entry_valid[write_entry] <= 1'b1;
        write_entry <= write_entry + 2'd1;
      end
      if (hdr_valid && hdr_ready) begin
        entry_valid[read_entry] <= 1'b0;
        read_entry <= read_entry + 2'd1;
      end
    end
  end

  // HEADER RECORD
  logic [72:0] first_out;
  logic [63:0] second_out;
  logic [35:0] third_out;

  assign first_out = head_first[read_entry];
  assign second_out = head_second[read_entry];
  assign third_out = head_third[read_entry];

  assign hdr.port = 1'(PORT);
  assign hdr.slot = first_out[72:64];
  assign hdr.r_ctl = first_out[63:56];
  assign hdr.d_id = first_out[55:32];
  assign hdr.s_id = first_out[23:0];
  assign hdr.fc_type = second_out[63:56];
  assign hdr.f_ctl = second_out[55:32];
  assign hdr.seq_id = second_out[31:24];
  assign hdr.ox_id = third_out[35:20];
  assign hdr.rx_id = third_out[19:4];
  assign hdr.reason = third_out[3] ? REASON_UNKNOWN : REASON_NONE;
  assign hdr.fcp_cmnd = third_out[2];
  assign hdr.complete = third_out[1];
  assign hdr.crc_ok = third_out[0];
  assign hdr.head_words = {first_out[63:0], second_out};

endmodule
