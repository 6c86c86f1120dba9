// The descriptor memory and the reorder buffer, wired as the top level wires them, for the
// proof of the descriptor read register. Every other input of the reorder buffer is free.
// The descriptor port's outputs stay outputs, so that the proof compares every access to
// the memory, whose read data is then the same free value for both copies.
module fcrx_desc_rob
  import fcrx_pkg::*;
#(
  parameter int QUEUES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [1:0]             beat_valid,
  input  fcrx_beat_t [1:0]       beat,
  output logic [1:0]             ring_space,
  output logic [1:0][8:0]        ring_slot,
  output logic [1:0]             ring_park_held,
  input  logic                   link_valid,
  input  fcrx_link_t             link,
  output logic                   link_ready,
  output logic                   retire_valid,
  output logic [39:0]            retire_key,
  output logic [10:0]            retire_entry,
  input  logic                   retire_ready,
  output logic                   marker_valid,
  output logic [1:0]             marker_slot,
  output logic                   marker_internal,
  output logic [QUEUES-1:0][9:0] queue_load,
  output logic                   fab_valid,
  input  logic                   fab_ready,
  output logic [127:0]           fab_data,
  output logic [15:0]            fab_keep,
  output logic                   fab_first,
  output logic                   fab_last,
  output logic [3:0]             fab_queue,
  output logic                   fab_marker,
  output logic [2:0]             fab_error,
  output logic [3:0]             bank_enable,
  output logic [3:0]             bank_write,
  output logic [3:0][8:0]        bank_address,
  output logic [3:0][63:0]       bank_write_data,
  output logic [3:0][63:0]       bank_write_mask,
  input  logic [3:0][63:0]       bank_read_data,
  output logic                   desc_enable,
  output logic                   desc_write,
  output logic [8:0]             desc_address,
  output logic [31:0]            desc_write_data,
  output logic [31:0]            desc_write_mask,
  output logic                   tx_frame_valid,
  output logic [3:0]             tx_frame_queue,
  output logic [EVENTS-1:0]      events
);

  logic [31:0] desc_read_data;

  fcrx_rob #(
    .QUEUES (QUEUES)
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

  fcrx_sram_512x32 u_desc (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (desc_enable),
    .write      (desc_write),
    .address    (desc_address),
    .write_data (desc_write_data),
    .write_mask (desc_write_mask),
    .read_data  (desc_read_data)
  );

endmodule
