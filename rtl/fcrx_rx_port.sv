// Receive port: MAC word capture, clock crossing and header parser.
module fcrx_rx_port
  import fcrx_pkg::*;
#(
  parameter int PORT = 0
) (
  // CLOCKS AND RESETS
  input  logic              clk_mac,
  input  logic              rst_mac_n,
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              test_mode,
  input  logic              core_ready,

  // MAC
  input  logic              mac_valid,
  input  logic [63:0]       mac_data,
  input  logic [7:0]        mac_keep,
  input  logic [2:0]        mac_sof,
  input  logic [2:0]        mac_eof,
  input  logic              mac_crc_ok,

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

  localparam logic [3:0] IDLE_LIMIT = 4'd15;

  // RESETS OF THE WRITE SIDE
  // The core reset is carried into the MAC clock. Either reset clears the
  // write side, but the copy of core_ready follows the core reset only, so a
  // frame can start at the first MAC edge after a MAC reset.
  logic fifo_write_rst_n;
  logic writer_rst_n;
  logic ready_sync;

  fcrx_reset_sync u_core_reset_sync (
    .clk       (clk_mac),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_write_rst_n)
  );

  assign writer_rst_n = rst_mac_n & fifo_write_rst_n;

  fcrx_sync u_ready_sync (
    .clk      (clk_mac),
    .rst_n    (fifo_write_rst_n),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // WRITE DECISION
  logic           sof_seen;
  logic           eof_seen;
  logic           frame_open;
  logic [3:0]     idle_count;
  logic           take;
  logic           idle_timeout;
  logic           fifo_write;
  fcrx_mac_word_t write_word;

  assign sof_seen = |mac_sof;
  assign eof_seen = |mac_eof;
  assign take = mac_valid && (sof_seen ? ready_sync : frame_open);
  assign idle_timeout = frame_open && !mac_valid && idle_count == IDLE_LIMIT;
  assign fifo_write = take || idle_timeout;

  always_ff @(posedge clk_mac or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      frame_open <= 1'b0;
    end else if (take) begin
      frame_open <= !eof_seen;
    end else if (idle_timeout) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_mac or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      idle_count <= '0;
    end else if (mac_valid || !frame_open) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 4'd1;
    end
  end

  // The time-out writes a word with mac_valid low, which marks it.
  assign write_word.idle_abort = !mac_valid;
  assign write_word.crc_ok = mac_crc_ok;
  assign write_word.eof = mac_eof;
  assign write_word.sof = mac_sof;
  assign write_word.keep = mac_keep;
  assign write_word.data = mac_data;

  // CLOCK CROSSING
  logic           fifo_empty;
  logic           fifo_read;
  logic           fifo_behind;
  logic           writer_up;
  fcrx_mac_word_t read_word;

  fcrx_cdc_fifo #(
    .WIDTH ($bits(fcrx_mac_word_t))
  ) u_fifo (
    .clk_write   (clk_mac),
    .rst_write_n (writer_rst_n),
    .test_mode   (test_mode),
    .write       (fifo_write),
    .write_data  (write_word),
    .clk_read    (clk_core),
    .rst_read_n  (rst_core_n),
    .read        (fifo_read),
    .empty       (fifo_empty),
    .read_data   (read_word),
    .word_behind (fifo_behind),
    .writer_up   (writer_up)
  );

  // HEADER PARSER
  fcrx_hdr_parser #(
    .PORT (PORT)
  ) u_parser (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .writer_up      (writer_up),
    .word_valid     (!fifo_empty),
    .word           (read_word),
    .word_behind    (fifo_behind),
    .word_read      (fifo_read),
    .ring_space     (ring_space),
    .ring_slot      (ring_slot),
    .ring_park_held (ring_park_held),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .hdr_valid      (hdr_valid),
    .hdr            (hdr),
    .hdr_ready      (hdr_ready),
    .events         (events)
  );

endmodule
