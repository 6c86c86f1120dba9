// Dual-port 8GFC receive frame classifier and exchange steering engine.
module fcrx
  import fcrx_pkg::*;
#(
  parameter int QUEUES = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_mac,
  input  logic         rst_mac_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // MAC PORT 0
  input  logic         mac0_valid,
  input  logic [63:0]  mac0_data,
  input  logic [7:0]   mac0_keep,
  input  logic [2:0]   mac0_sof,
  input  logic [2:0]   mac0_eof,
  input  logic         mac0_crc_ok,

  // MAC PORT 1
  input  logic         mac1_valid,
  input  logic [63:0]  mac1_data,
  input  logic [7:0]   mac1_keep,
  input  logic [2:0]   mac1_sof,
  input  logic [2:0]   mac1_eof,
  input  logic         mac1_crc_ok,

  // FABRIC STREAM
  output logic         fab_valid,
  input  logic         fab_ready,
  output logic [127:0] fab_data,
  output logic [15:0]  fab_keep,
  output logic         fab_first,
  output logic         fab_last,
  output logic [3:0]   fab_queue,
  output logic         fab_marker,
  output logic [2:0]   fab_error,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic mac_rst_n;
  logic reg_rst_n;

  fcrx_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fcrx_reset_sync u_mac_reset_sync (
    .clk       (clk_mac),
    .rst_in_n  (rst_mac_n),
    .test_mode (test_mode),
    .rst_out_n (mac_rst_n)
  );

  fcrx_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // UNIT-TO-UNIT SIGNALS
  logic                 sweep_busy;
  logic [1:0]           ring_space;
  logic [1:0][8:0]      ring_slot;
  logic [1:0]           ring_park_held;
  logic [1:0]           beat_valid;
  fcrx_beat_t [1:0]     beat;
  logic [1:0]           hdr_valid;
  fcrx_hdr_t [1:0]      hdr;
  logic [1:0]           hdr_ready;
  logic                 link_valid;
  fcrx_link_t           link;
  logic                 link_ready;
  logic                 retire_valid;
  logic [39:0]          retire_key;
  logic [10:0]          retire_entry;
  logic                 retire_ready;
  logic                 marker_valid;
  logic [1:0]           marker_slot;
  logic                 marker_internal;
  logic [QUEUES-1:0][9:0] queue_load;
  logic                 fw_valid;
  fcrx_fw_req_t         fw_req;
  logic                 fw_ready;
  logic                 fw_done;
  fcrx_fw_rsp_t         fw_rsp;
  logic [1:0][EVENTS-1:0] port_events;
  logic [EVENTS-1:0]    lookup_events;
  logic [7:0]           migration_status;
  logic [EVENTS-1:0]    rob_events;
  logic [EVENTS-1:0]    events;
  logic                 tx_frame_valid;
  logic [3:0]           tx_frame_queue;

  // OWNER TABLE AND FRAME STORE PORTS
  logic [3:0]           owner_enable;
  logic [3:0]           owner_write;
  logic [3:0][8:0]      owner_address;
  logic [3:0][63:0]     owner_write_data;
  logic [3:0][63:0]     owner_write_mask;
  logic [3:0][63:0]     owner_read_data;
  logic [3:0]           bank_enable;
  logic [3:0]           bank_write;
  logic [3:0][8:0]      bank_address;
  logic [3:0][63:0]     bank_write_data;
  logic [3:0][63:0]     bank_write_mask;
  logic [3:0][63:0]     bank_read_data;
  logic                 desc_enable;
  logic                 desc_write;
  logic [8:0]           desc_address;
  logic [31:0]          desc_write_data;
  logic [31:0]          desc_write_mask;
  logic [31:0]          desc_read_data;

  // RECEIVE PORTS
  fcrx_rx_port #(
    .PORT (0)
  ) u_rx_port0 (
    .clk_mac        (clk_mac),
    .rst_mac_n      (mac_rst_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .test_mode      (test_mode),
    .core_ready     (~sweep_busy),
    .mac_valid      (mac0_valid),
    .mac_data       (mac0_data),
    .mac_keep       (mac0_keep),
    .mac_sof        (mac0_sof),
    .mac_eof        (mac0_eof),
    .mac_crc_ok     (mac0_crc_ok),
    .ring_space     (ring_space[0]),
    .ring_slot      (ring_slot[0]),
    .ring_park_held (ring_park_held[0]),
    .beat_valid     (beat_valid[0]),
    .beat           (beat[0]),
    .hdr_valid      (hdr_valid[0]),
    .hdr            (hdr[0]),
    .hdr_ready      (hdr_ready[0]),
    .events         (port_events[0])
  );

  fcrx_rx_port #(
    .PORT (1)
  ) u_rx_port1 (
    .clk_mac        (clk_mac),
    .rst_mac_n      (mac_rst_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .test_mode      (test_mode),
    .core_ready     (~sweep_busy),
    .mac_valid      (mac1_valid),
    .mac_data       (mac1_data),
    .mac_keep       (mac1_keep),
    .mac_sof        (mac1_sof),
    .mac_eof        (mac1_eof),
    .mac_crc_ok     (mac1_crc_ok),
    .ring_space     (ring_space[1]),
    .ring_slot      (ring_slot[1]),
    .ring_park_held (ring_park_held[1]),
    .beat_valid     (beat_valid[1]),
    .beat           (beat[1]),
    .hdr_valid      (hdr_valid[1]),
    .hdr            (hdr[1]),
    .hdr_ready      (hdr_ready[1]),
    .events         (port_events[1])
  );

  // EXCHANGE LOOKUP AND MIGRATION
  fcrx_xlookup #(
    .QUEUES (QUEUES)
  ) u_xlookup (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .sweep_busy       (sweep_busy),
    .hdr_valid        (hdr_valid),
    .hdr              (hdr),
    .hdr_ready        (hdr_ready),
    .fw_valid         (fw_valid),
    .fw_req           (fw_req),
    .fw_ready         (fw_ready),
    .fw_done          (fw_done),
    .fw_rsp           (fw_rsp),
    .retire_valid     (retire_valid),
    .retire_key       (retire_key),
    .retire_entry     (retire_entry),
    .retire_ready     (retire_ready),
    .marker_valid     (marker_valid),
    .marker_slot      (marker_slot),
    .marker_internal  (marker_internal),
    .queue_load       (queue_load),
    .link_valid       (link_valid),
    .link             (link),
    .link_ready       (link_ready),
    .owner_enable     (owner_enable),
    .owner_write      (owner_write),
    .owner_address    (owner_address),
    .owner_write_data (owner_write_data),
    .owner_write_mask (owner_write_mask),
    .owner_read_data  (owner_read_data),
    .events           (lookup_events),
    .migration_status (migration_status)
  );

  // REORDER BUFFER AND OUTPUT SCHEDULER
  fcrx_rob #(
    .QUEUES (QUEUES)
  ) u_rob (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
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
    .events          (rob_events)
  );

  // REGISTER PORT AND STATISTICS
  assign events = port_events[0] | port_events[1] | lookup_events | rob_events;

  fcrx_regs #(
    .QUEUES (QUEUES)
  ) u_regs (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_rst_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .fw_valid       (fw_valid),
    .fw_req         (fw_req),
    .fw_ready       (fw_ready),
    .fw_done        (fw_done),
    .fw_rsp         (fw_rsp),
    .sweep_busy     (sweep_busy),
    .migration_status (migration_status),
    .events         (events),
    .tx_frame_valid (tx_frame_valid),
    .tx_frame_queue (tx_frame_queue)
  );

  // OWNER TABLE, ONE MACRO PER WAY
  for (genvar way = 0; way < WAYS; way++) begin : g_owner
    fcrx_sram_512x64 u_way (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .enable     (owner_enable[way]),
      .write      (owner_write[way]),
      .address    (owner_address[way]),
      .write_data (owner_write_data[way]),
      .write_mask (owner_write_mask[way]),
      .read_data  (owner_read_data[way])
    );
  end

  // FRAME STORE BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_frame
    fcrx_sram_512x64 u_bank (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .write_mask (bank_write_mask[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // DESCRIPTORS AND LIST LINKS
  fcrx_sram_512x32 u_desc (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .enable     (desc_enable),
    .write      (desc_write),
    .address    (desc_address),
    .write_data (desc_write_data),
    .write_mask (desc_write_mask),
    .read_data  (desc_read_data)
  );

  // Chains are stitched after placement, so the RTL drives the outputs low.
  assign scan_out = '0;

endmodule
