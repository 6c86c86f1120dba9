// Output scheduler replaced by free outputs, for proofs of the frame writers.
module fcrx_sched
  import fcrx_pkg::*;
#(
  parameter int QUEUES = 8,
  parameter int LISTS = QUEUES + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // LIST HEADS
  input  logic [LISTS-1:0]        frame_request,
  input  logic [LISTS-1:0]        marker_request,
  input  logic [LISTS-1:0]        head_deep,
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
  input  logic [MSLOTS-1:0]       marker_quiet,

  // FRAME STORE READER
  input  logic [3:0]              bank_free,
  output logic [3:0]              bank_wanted,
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

  // The module is left empty, so that it is read as a black box and the proof cuts its
  // outputs into values that are free in every cycle. The reader may then want, read and
  // release any bank or slot at any time.

endmodule
